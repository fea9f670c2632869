# Shelduck-SCL

Shelduck-SCL is the four-output stream scaler and compositor of a docking-splitter DisplayPort MST hub, implemented in IHP SG13G2. It takes the four-lane HBR main link after the receive link layer, separates up to four MST streams, converts each to YCbCr 4:2:2, scales it horizontally (polyphase, `TAPS` = 3 luma taps, 2 chroma taps, 32 phases) and vertically through three line buffers, and places it on the native raster of its monitor with a border colour, two pixels per pixel clock. Outputs are frame-locked to their sources, since there is no frame store. The block has two levels: the top `shelduck_scl` holds the link-side logic in a strip along the west edge, and the partition `scaler_partition` is hardened once and placed four times east of it. Six clocks are mutually asynchronous: lclk (135 MHz), cclk (100 MHz) and pclk0 to pclk3 (up to 80 MHz).

<img src="doc/images/shelduck_scl_routed.png" alt="routed top level with the four partitions" width="195">

The specification is in `doc/` (reStructuredText): `specification.rst` (the plan with its floorplan and clocking), `interface.rst` (ports, registers, word formats, resets), `processing.rst` (the bit-exact processing rules, read-phase loop and frame lock), `design_review.rst`, `verification.rst`, `constraints.rst` and `integration.rst` (clocks, resets and clock stop, power, pins, scan, constraints and views).

## Targets and results

Layout and sign-off figures are from `make signoff` run in a clean checkout of commit `5fe81ec` with an empty `build/` folder (`runs/final_signoff.rst`); the runs named have records in `runs/`. Slow corner is 1.08 V, 125 C with 5% OCV; hold also at the fast corner.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| worst setup slack over every clock and mode, slow corner with OCV | 0 ns | partition +3.363 ns, top +0.243 ns (sign-off, the top timed with the partition views); flat across both levels +2.103 ns (lclk, func, slow) | final sign-off, flat timing |
| worst hold slack, fast corner | 0 ns with 50 ps uncertainty | partition +0.048 ns, top +0.047 ns (sign-off); flat +0.019 ns (cclk, func, fast) | final sign-off, flat timing |
| recovery and removal, both modes, both corners | met | flat: func 3.953 / 0.791 ns slow, 5.851 / 0.286 ns fast; shift 0.408 / 0.528 ns slow, 4.489 / 0.185 ns fast | `make reset-trees` (run record Reset trees) |
| skew within each domain, SRAM clock pins counted | 0.6 ns | lclk 0.156, cclk 0.140, pclk 0.141 ns (slow, flat) | flat clocks |
| insertion from the block port | cclk 5.1, pclk 4.6, lclk 2.7 ns | cclk 3.142, pclk 1.508, lclk 1.834 ns (slow, flat) | flat clocks |
| output pixels per DE cycle, workload | at least 2.0 | 2.0 | top testbench, `+test=workload` |
| pixel errors on running outputs, stop and restart | 0 | 0 | top testbench, restart runs |
| source frames to a correct restarted frame | at most 3 | 1 | top testbench, restart runs |
| DE to east port | at most 12 pclk | 11 pclk, checked every cycle | partition testbench, every run |
| static IR drop, 2.0% partition + 1.0% top | 3% per rail | partition 0.049% (VDD), 0.024% (VSS); top 0.091% (VDD), 0.074% (VSS); fed at every supply pin shape of the level | final sign-off |
| die area at RTL freeze (outline goal) | partition 2,740,000 um2, top 12,210,000 um2 | partition 2,732,989 um2 (met); top 12,954,905 um2 (not met, pending) | final sign-off, strip studies |
| utilization, partition / strip (starting) | 53% / 58% | 52.8% / 30% start (the strip at 58% does not route, see Status) | placement logs of the final run |
| placed cells (estimate) | about 88,000 | 150,949 (4 x 30,943 + 27,177, sign-off placement figures) at TAPS 3 | final sign-off |
| top testbench time, all runs | 40 s | 19.7 s for twelve runs | `runs/testbench.rst` |

## Status

`scaler_partition` is signed off: the whole sign-off run of the final `make signoff` gave SIGNOFF PASS (28 checks passed), and its release run (`--release`) gave SIGNOFF PASS with 29. `shelduck_scl` is not signed off: its run gave SIGNOFF OPEN, with 28 checks passed (the levels check among them, which read the partition's passing run on the same GDS and RTL) and one open item, the die area goal, which stands in `signoff/pending`. The stop-restart figures hold.

Closed in this round:

* The link-side stream reset: `crst_n` alone now clears the active slot table, the ARM handshake, the unpackers and the arbiter, so a copy can no longer take a partly cleared table (review R3-1, covered by `reset_min`, which failed in 41 of 43 steps before the fix). The change was reviewed from the requirements and the changed text alone, and its four findings are settled (R3-5 to R3-8).
* Resets at their minimum length in each cycle of every transfer between clocks, listed in the verification plan (`doc/verification.rst`) and run by `reset_min` and `reset_sweep` (R3-2).
* Designed reset, `scan_en` and `test_mode` trees at both levels, with stages, insertion, release spread and recovery and removal at both corners in both modes measured by `make reset-trees` (R3-3, `runs/reset_trees.rst`).
* The top testbench runs in 19.7 s for its twelve runs, against 30 to 37 s for eleven before (R3-4, `runs/testbench.rst`).
* Hand-off views by `make views`, now with the constraints of each level, mode and corner resolved for tools without the sign-off helpers; they are listed in the integration notes (`doc/integration.rst`).
* The project's own checks, run by `make signoff` on the routed netlists: flat timing, flat clocks, utilization, reset trees, scan shift through all 38 chains, the four-state reset check at both levels, the partition testbench and the floorplan check. All passed in the final run.

Open:

* The top's die area: 12,954,905 um2 against the outline goal of at most 12,210,000 um2, with the strip at 30% in place of the specified 58%. Four studies at 58% (wiring split, datapath by bit, each unpacker whole, units in data-flow order) left 3.2% to 18.8% of the die over routing capacity, because about 700 nets cross the middle of a 156 um strip against about 650 vertical tracks (`runs/strip_studies.rst`). The unpackers now pass their words on a chained word bus, and the partitions' read data returns on one bus ORed beside each partition, both proved equal to the earlier RTL. At 58% they cut the worst crossing to 605 nets and met both clocks at the placement estimate, but 2.6% of the die stays over capacity. The routed layout and the figures of this page predate both buses. The item stands in `signoff/pending`, so the top is not signed off.
* Placed cells: 150,949 (4 x 30,943 + 27,177, sign-off placement figures) against the estimate of about 88,000. `TAPS` is at its smallest accepted value.
* Not run: the kit's extra DRC rules and the density rules, which the configurations leave out for designs of over 10,000 cells.

## RTL freeze and outline

RTL freeze was declared at commit `5ddfcf8`. The link-side stream reset (commit `2a19ed5`) is an RTL change after freeze; it went through the review described above, and the testbench, coverage, mutants and equivalence ran again on it in the final sign-off. The outline of each level, from the final layouts:

| Level | Die (um) | Own core (um) | Utilization of the own core |
|---|---|---|---|
| `scaler_partition` | 2,151.84 x 1,270.08 (2.733 mm2) | 2,136.48 x 1,254.96 (2.681 mm2) | 52.8% at the start, 58.0% routed |
| `shelduck_scl` | 2,508.96 x 5,163.48 (12.955 mm2) | strip 302.88 x 5,148.36 (1.559 mm2) | 30.0% at the start, 35.1% routed |

## Build and test

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's tests, the partition testbench (32 runs), sign-off's lock, design and bench checks at both levels, synthesis of both levels, the partition's flow through placement with its floorplan and scan check, equivalence of the placed partition with the RTL, and sign-off's early checks of both levels. Other targets:

| Target | What it does |
|---|---|
| `make partition-gds`, `make top-gds` | each level from synthesis to GDS (`build/scaler_partition/`, `build/shelduck_scl/`) |
| `make flat-timing flat-clocks utilization` | the project's own flat timing across both levels, skew and insertion with SRAM clock pins, and utilization |
| `make scan-shift-partition scan-shift-top` | scan shift simulation through every chain |
| `make reset-x-partition reset-x-top` | four-state simulation: no control output unknown after reset |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command at each level and the scripts above |
| `make reset-trees` | stages, insertion, spread, recovery and removal of every reset and test tree at both levels |
| `make strip-study STUDY=...` | a placement of the top at 58% judged at global route (`runs/strip_studies.rst`) |
| `make views` | hand-off views under `build/views/`: GDS, LEF, Liberty (slow, typical, fast), netlist, SPEF, SDC of both modes |

`build/` may be a link to a folder elsewhere; everything in it is rebuilt from the committed files.

## Tools

The project needs the sign-off command `signoff` (its configuration is in `signoff/`, with the locked limits of both levels), the synthesis, place-and-route, simulation and equivalence tools listed with their versions and their steps in `tools/README.rst`, and these open tools: OpenROAD (`openroad`, for pictures), KLayout (GDS merge), Verilator, Yosys, Python 3 with NumPy, and GNU make. The IHP SG13G2 kit is read from `$PDK_ROOT/ihp-sg13g2` and the platform files from `$FLOW_HOME/platforms/ihp-sg13g2`; none of their files is copied here.

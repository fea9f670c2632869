# Shelduck-SCL

Shelduck-SCL is the four-output stream scaler and compositor of a docking-splitter DisplayPort MST hub, implemented in IHP SG13G2. It takes the four-lane HBR main link after the receive link layer, separates up to four MST streams, converts each to YCbCr 4:2:2, scales it horizontally (polyphase, `TAPS` = 3 luma taps, 2 chroma taps, 32 phases) and vertically through three line buffers, and places it on the native raster of its monitor with a border colour, two pixels per pixel clock. Outputs are frame-locked to their sources, since there is no frame store. The block has two levels: the top `shelduck_scl` holds the link-side logic in a strip along the west edge, and the partition `scaler_partition` is hardened once and placed four times east of it. Six clocks are mutually asynchronous: lclk (135 MHz), cclk (100 MHz) and pclk0 to pclk3 (up to 80 MHz).

<img src="doc/images/shelduck_scl_routed.png" alt="routed top level with the four partitions" width="195">

The specification is in `doc/` (reStructuredText): `specification.rst` (the plan with its floorplan and clocking), `interface.rst` (ports, registers, word formats, resets), `processing.rst` (the bit-exact processing rules, read-phase loop and frame lock), `design_review.rst`, `verification.rst`, `constraints.rst` and `integration.rst` (clocks, resets and clock stop, power, pins, scan, constraints and views).

## Release 1.0

Release 1.0 holds the RTL of both levels at `TAPS` = 3, with the chained unpacker word bus and the read return bus of the last strip studies, the layouts of both levels to GDS, the hand-off views (`make views`, listed in the integration notes, section Views), the specification, interface, processing rules, constraints, design review, verification plan and integration notes in `doc/`, and the run records in `runs/`.

Its figures come from `make signoff` run in a clean clone of commit `74a9998` with an empty `build/` folder and an empty HOME (28 min 42 s, exit status 0; run record Final sign-off). The commits after it change documents, records and the strict antenna target only, so they build the same layouts.

* `scaler_partition` is signed off: SIGNOFF PASS with 28 checks, and SIGNOFF PASS with 29 checks with `--release`.
* `shelduck_scl` is not signed off: SIGNOFF OPEN with 28 checks passed (the levels check among them) and one open item, the die-area goal, which stands in `signoff/pending`. Its `--release` run gave SIGNOFF FAIL (29 checks passed, failed: goals), since a release run counts the open row as a failure.
* The top GDS passed the strict antenna deck (`make antenna-strict`, 0 markers in 31 rules).
* The project's own checks all passed in that run: flat timing, flat clocks, utilization, reset trees, scan shift through all 38 chains and the four-state reset check on the routed netlists, the partition testbench and the floorplan check.

## Targets and results

Slow corner is 1.08 V, 125 C with 5% OCV; hold also at the fast corner. The runs named have records in `runs/`.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| worst setup slack over every clock and mode, slow corner with OCV | 0 ns | partition +3.363 ns, top +0.245 ns (sign-off, the top timed with the partition views); flat across both levels +1.734 ns (lclk, func, slow) | final sign-off, flat timing |
| worst hold slack, fast corner | 0 ns with 50 ps uncertainty | partition +0.048 ns, top +0.062 ns (sign-off); flat +0.020 ns (cclk, func and shift, fast) | final sign-off, flat timing |
| recovery and removal, both modes, both corners | met | flat: at least 0.545 ns recovery (shift, slow) and 0.151 ns removal (shift, fast) | flat timing |
| skew within each domain, SRAM clock pins counted | 0.6 ns | lclk 0.179, cclk 0.205, pclk 0.141 ns (slow, flat) | flat clocks |
| insertion from the block port | cclk 5.1, pclk 4.6, lclk 2.7 ns | cclk 3.221, pclk 1.507, lclk 1.922 ns (slow, flat) | flat clocks |
| output pixels per DE cycle, workload | at least 2.0 | 2.0 | top testbench, `+test=workload` |
| pixel errors on running outputs, stop and restart | 0 | 0 | top testbench, restart runs |
| source frames to a correct restarted frame | at most 3 | 1 | top testbench, restart runs |
| DE to east port | at most 12 pclk | 11 pclk, checked every cycle | partition testbench, every run |
| static IR drop, 2.0% partition + 1.0% top | 3% per rail | partition 0.049% (VDD), 0.024% (VSS); top 0.080% (VDD), 0.072% (VSS); fed at every supply pin shape of the level | final sign-off |
| die area at RTL freeze (outline goal) | partition 2,740,000 um2, top 12,210,000 um2 | partition 2,733,009 um2 (met); top 12,967,357 um2 (not met, pending) | final sign-off, strip studies |
| utilization, partition / strip (starting) | 53% / 58% | 52.8% / 30% start, 58.0% / 36.5% routed (the strip at 58% does not route, see Open) | final run, utilization |
| placed cells (estimate) | about 88,000 | 152,811 (4 x 30,943 + 29,039, sign-off placement figures) at TAPS 3 | final sign-off |
| top testbench time, all runs | 40 s | 25.8 s for twelve runs in the top's sign-off bench check, 19.5 s in the partition's | final sign-off |
| mutants caught, all / control | recorded | partition 26 of 30 / 17 of 20, top 28 of 30 / 16 of 20 | final sign-off |

## Status

Closed in this release:

* The link-side stream reset (review R3-1), resets swept across every clock crossing (R3-2), designed reset and test trees at both levels (R3-3), and the shorter top testbench (R3-4), as described in the verification plan and the run records Reset trees and Top testbench times and reset sweeps.
* Register access right after `crst_n`: the interface now states that the first request is taken at the seventh cclk edge after `crst_n` rises, and the testbench checks a top and a partition read held across the release, and `crst_n` at its minimum with lclk at 81 MHz.
* The chained word bus and the read return bus (review rows R4-1 and R4-2), proved equivalent to the RTL before them and run through the testbench, coverage, mutants and every sign-off check.
* Port buffers of the top are held from the tree stage on, and hold is padded to 0.18 ns at global route, so that flat fast-corner hold is met (+0.020 ns).
* Hand-off views from the routed databases, listed in the integration notes with what each holds and leaves out; integration notes for clocks, resets, power, pins, scan and constraints.

Open:

* The top's die area: 12,967,357 um2 against the outline goal of at most 12,210,000 um2, with the strip at 30% in place of the specified 58%. Eleven studies at 58%, four on the earlier RTL and seven with the chained word bus and the read return bus, left 2.4% to 18.8% of the die over routing capacity. In the best of them 580 to 605 nets still cross the unpacker stack against about 650 vertical tracks, part of which the cell pins take (`runs/strip_studies.rst`). The item stands in `signoff/pending`, so the top is not signed off.
* Placed cells: 152,811 against the estimate of about 88,000. `TAPS` is at its smallest accepted value.
* Metal fill: the block carries none. The kit's density deck, run as a probe on the top GDS of the earlier layouts, found every metal under its minimum density, so the chip's fill step must fill inside the outline.
* Not run: the kit's extra DRC rules, which the configurations leave out for designs of over 10,000 cells.

## RTL freeze and outline

RTL freeze was declared at commit `5ddfcf8`. The link-side stream reset, the chained word bus and the read return bus are RTL changes after freeze. The first was reviewed from the requirements and the changed text; the two buses were proved equivalent to the RTL before them and have no review round of their own. The testbench, coverage, mutants and equivalence ran again on the final RTL in the release run. The outline of each level, from the release layouts:

| Level | Die (um) | Own core (um) | Utilization of the own core |
|---|---|---|---|
| `scaler_partition` | 2,151.84 x 1,270.08 (2.733 mm2) | 2,136.48 x 1,254.96 (2.681 mm2) | 52.8% at the start, 58.0% routed |
| `shelduck_scl` | 2,511.36 x 5,163.48 (12.967 mm2) | strip 305.28 x 5,148.36 (1.572 mm2) | 30.0% at the start, 36.5% routed |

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
| `make antenna-strict` | the top GDS against the kit's antenna deck with no credit for diodes that only a higher metal joins |
| `make strip-study STUDY=...` | a placement of the top at 58% judged at global route (`runs/strip_studies.rst`) |
| `make views` | hand-off views under `build/views/`: GDS, LEF, Liberty (slow, typical, fast), netlist, SPEF, SDC of both modes |

`build/` may be a link to a folder elsewhere; everything in it is rebuilt from the committed files.

## Tools

The project needs the sign-off command `signoff` (its configuration is in `signoff/`, with the locked limits of both levels), the synthesis, place-and-route, simulation and equivalence tools listed with their versions and their steps in `tools/README.rst`, and these open tools: OpenROAD (`openroad`, for pictures), KLayout (GDS merge), Verilator, Yosys, Python 3 with NumPy, and GNU make. The IHP SG13G2 kit is read from `$PDK_ROOT/ihp-sg13g2` and the platform files from `$FLOW_HOME/platforms/ihp-sg13g2`; none of their files is copied here.

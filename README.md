# Shelduck-SCL

Shelduck-SCL is the four-output stream scaler and compositor of a docking-splitter DisplayPort MST hub, implemented in IHP SG13G2. It takes the four-lane HBR main link after the receive link layer, separates up to four MST streams, converts each to YCbCr 4:2:2, scales it horizontally (polyphase, `TAPS` = 3 luma taps, 2 chroma taps, 32 phases) and vertically through three line buffers, and places it on the native raster of its monitor with a border colour, two pixels per pixel clock. Outputs are frame-locked to their sources, since there is no frame store. The block has two levels: the top `shelduck_scl` holds the link-side logic in a strip along the west edge, and the partition `scaler_partition` is hardened once and placed four times east of it. Six clocks are mutually asynchronous: lclk (135 MHz), cclk (100 MHz) and pclk0 to pclk3 (up to 80 MHz).

<img src="doc/images/shelduck_scl_routed.png" alt="routed top level with the four partitions" width="195">

The specification is in `doc/` (reStructuredText): `specification.rst` (the plan with its floorplan and clocking), `interface.rst` (ports, registers, word formats, resets), `processing.rst` (the bit-exact processing rules, read-phase loop and frame lock), `design_review.rst`, `constraints.rst` and `integration.rst` (reset and clock-stop scheme, views).

## Targets and results

Layout figures are from the layouts built at commit `94d3f91`, which later commits changed only in the testbench, the records and the sign-off configuration, and testbench figures from the final sign-off runs; the runs named have records in `runs/`. Slow corner is 1.08 V, 125 C with 5% OCV; hold also at the fast corner.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| worst setup slack over every clock and mode, slow corner with OCV | 0 ns | partition +3.393 ns, top +0.376 ns (sign-off, the top timed with the partition views); flat across both levels +2.180 ns | partition and top sign-off, flat timing |
| pixel clocks pclk0 to pclk3 | 12.5 ns | met (sign-off slack check passes at both levels) | partition route |
| link clock lclk | 7.407 ns | met (sign-off), flat setup included above | top route |
| worst hold slack, fast corner | 0 ns with 50 ps uncertainty | partition +0.058 ns, top +0.059 ns (sign-off); flat +0.016 ns | partition and top sign-off, flat timing |
| recovery and removal, both modes, both corners | met | flat: func slow 3.763 / 0.622 ns, shift slow 0.552 / 0.884 ns, fast corners met | flat timing |
| skew within each domain, SRAM clock pins counted | 0.6 ns | cclk 0.176, pclk 0.153, lclk 0.161 ns (slow, flat) | flat clocks |
| insertion from the block port | cclk 5.1, pclk 4.6, lclk 2.7 ns | cclk 2.951, pclk 1.345, lclk 1.767 ns (slow, flat) | flat clocks |
| output pixels per DE cycle, workload | at least 2.0 | 2.0 | top testbench, `+test=workload` |
| pixel errors on running outputs, stop and restart | 0 | 0 | top testbench, restart runs |
| source frames to a correct restarted frame | at most 3 | 1 | top testbench, restart runs |
| DE to east port | at most 12 pclk | 11 pclk, checked every cycle | partition testbench, every run (latency checker, seen to fail when set to 12) |
| static IR drop, 2.0% partition + 1.0% top | 3% per rail | partition 0.031% (VDD), 0.026% (VSS); top 0.124% (VDD), 0.076% (VSS); fed at every supply pin shape of the level (TopMetal1 in the partition, TopMetal2 at the top) | partition and top sign-off |
| utilization, partition / strip (starting) | 53% / 58% | 52.8% start, 57.6% routed / 30% start, 34.8% routed (strip widened for routing) | partition and top placement |
| placed cells (estimate) | about 88,000 | 151,087 (4 x 30,947 + 27,299, sign-off placement figures) at TAPS 3 | partition sign-off, top sign-off |
| locked cell ceilings | 36,000 partition, 32,000 top | 25,153 and 19,100 synthesized | partition sign-off, top sign-off |


## Status

`scaler_partition` is signed off: its whole sign-off run gave SIGNOFF PASS with 29 checks passing (`runs/partition_signoff.rst`). `shelduck_scl` is signed off too: its whole sign-off run gave SIGNOFF PASS with 31 checks passing, the levels check among them, which reads the partition's passing run on the same GDS and RTL (`runs/top_signoff.rst`). Both levels are signed off, and the stop-restart figures hold.

Closed:

* Specification, interface, processing rules and the review table, with both rounds of review cases settled in the specification (`doc/`).
* Bit-exact reference model and thirteen generated test cases (`model/`, `tests/cases/`).
* Full-size RTL of both levels at `TAPS` = 3, the accepted value nearest the cell estimate (`rtl/`), frozen at commit `5ddfcf8`.
* Top testbench, eleven runs under 40 s in Verilator, and the partition testbench with 32 runs for the review cases (line-buffer port monitor, decoded-count assertions, DE-to-port latency). Coverage passes at both levels; the mutant draws catch 26 of 30 and 16 of 20 at the partition and 27 of 30 and 16 of 20 at the top.
* Constraints of both modes at both levels; sign-off's early checks pass on the placed partition and on the top.
* Both levels from synthesis to GDS, with the partition's GDS merged into the top's.
* The project's own checks pass: flat timing across both levels in both modes at both corners (setup, hold, recovery, removal), skew and insertion with SRAM clock pins, utilization, the scan shift simulation through all 38 chains, the four-state reset check at both levels, and the floorplan and scan check. Each was seen to fail on a bad input.

Open:

* Nothing is pending: `signoff/pending` is empty.
* Placed cells: 151,087 against the estimate of about 88,000 (4 x 30,947 in the partitions and 27,299 at the top). `TAPS` at its smallest accepted value is the only lever the specification allows.
* Not run: the kit's extra DRC rules and the density rules, which the configurations leave out for designs of over 10,000 cells.

## RTL freeze and outline

RTL freeze is at commit `5ddfcf8`. The outline of each level, from the routed layouts of commit `94d3f91`:

| Level | Die (um) | Own core (um) | Utilization of the own core |
|---|---|---|---|
| `scaler_partition` | 2,151.84 x 1,270.08 (2.733 mm2) | 2,136.48 x 1,254.96 (2.681 mm2) | 52.8% at the start, 57.6% routed |
| `shelduck_scl` | 2,508.96 x 5,163.48 (12.955 mm2) | strip 302.88 x 5,148.36 (1.559 mm2) | 30.0% at the start, 34.8% routed |

The strip was widened from the planned 58% to 30% because global routing at 58% asked for 174% of Metal2 along it (`runs/top_place.rst`).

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
| `make views` | hand-off views under `build/views/`: GDS, LEF, Liberty (slow, typical, fast), netlist, SPEF, SDC of both modes |

`build/` may be a link to a folder elsewhere; everything in it is rebuilt from the committed files.

## Tools

The project needs the sign-off command `signoff` (its configuration is in `signoff/`, with the locked limits of both levels), the synthesis, place-and-route, simulation and equivalence tools listed with their versions and their steps in `tools/README.rst`, and these open tools: OpenROAD (`openroad`, for pictures), KLayout (GDS merge), Verilator, Yosys, Python 3 with NumPy, and GNU make. The IHP SG13G2 kit is read from `$PDK_ROOT/ihp-sg13g2` and the platform files from `$FLOW_HOME/platforms/ihp-sg13g2`; none of their files is copied here.

# Shelduck-SCL

Shelduck-SCL is the four-output stream scaler and compositor of a docking-splitter DisplayPort MST hub, implemented in IHP SG13G2. It takes the four-lane HBR main link after the receive link layer, separates up to four MST streams, converts each to YCbCr 4:2:2, scales it horizontally (polyphase, `TAPS` = 3 luma taps, 2 chroma taps, 32 phases) and vertically through three line buffers, and places it on the native raster of its monitor with a border colour, two pixels per pixel clock. Outputs are frame-locked to their sources, since there is no frame store. The block has two levels: the top `shelduck_scl` holds the link-side logic in a strip along the west edge, and the partition `scaler_partition` is hardened once and placed four times east of it. Six clocks are mutually asynchronous: lclk (135 MHz), cclk (100 MHz) and pclk0 to pclk3 (up to 80 MHz).

<img src="doc/images/shelduck_scl_routed.png" alt="routed top level with the four partitions" width="195">

The specification is in `doc/` (reStructuredText): `specification.rst` (the plan with its floorplan and clocking), `interface.rst` (ports, registers, word formats, resets), `processing.rst` (the bit-exact processing rules, read-phase loop and frame lock), `design_review.rst`, `constraints.rst` and `integration.rst` (reset and clock-stop scheme, views).

## Targets and results

Figures are from commit STATUS_COMMIT unless a row says otherwise, and from the runs named (records in `runs/`). Slow corner is 1.08 V, 125 C with 5% OCV; hold also at the fast corner.

STATUS_TABLE

## Status

STATUS_TEXT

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

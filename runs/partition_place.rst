Partition placement
===================

The partition was taken from its first synthesis (``TAPS`` 4, 24,693 cells, 5,013 flip-flops) through floorplan, scan swap, power grid, placement and scan stitching by ``make partition-floorplan partition-pdn partition-place partition-picture partition-check``, with 8 threads. Timing is at the slow corner (1.08 V, 125 C) with the functional constraints, their 5% derates, ideal clocks and wires estimated from the placement, so every slack below is an estimate until the clock tree and routing exist. The SRAM figures come from the kit's slow views.

Floorplan
---------

The specification (Floorplan) asks for line buffers flush with the core's west and east edges and about 40 um apart, which fixes the core width at three macros and two gaps, 2,136.48 um on the site grid. The synthesized area at 53% then sets the height. Its table gives 2,260 x 1,125 um, which cannot hold the flush row and the 40 um gaps together, and rests on an area 5% below the synthesized one. The gaps equal the halo, so no cell can stand between two macros.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - This run
   * - standard-cell area, synthesized
     - 360,000 um2
     - 427,478 um2
   * - SRAM area
     - 985,035 um2
     - 985,035 um2
   * - core
     - 2,260 x 1,125 um
     - 2,136.48 x 1,251.18 um (331 rows)
   * - die
     - at least 2,200 um wide
     - 2,151.84 x 1,266.30 um
   * - starting utilization
     - 53%
     - 52.8%
   * - placed utilization
     - 
     - 56.7%

The die is 7.68 um (16 sites) wider and 7.56 um (2 rows) taller than the core on each side. It is narrower than the 2,200 um that the specification (Floorplan) names, because the row needs only 2,137 um and the margins hold nothing but the pins. Four copies with three 20 um channels stand 5,125 um high, against the 4,560 um of the plan, so the top's die grows by about 565 um.

.. list-table::
   :header-rows: 1

   * - Macro
     - Orientation
     - Lower left (um)
     - Upper right (um)
   * - ``u_line_buffer0/u_macro``
     - R0
     - 7.680, 873.370
     - 693.170, 1258.740
   * - ``u_line_buffer1/u_macro``
     - R0
     - 733.175, 873.370
     - 1418.665, 1258.740
   * - ``u_line_buffer2/u_macro``
     - R0
     - 1458.670, 873.370
     - 2144.160, 1258.740
   * - ``u_coefficient_bank/u_ram0/u_macro``
     - MX
     - 7.680, 7.560
     - 710.510, 144.530
   * - ``u_coefficient_bank/u_ram1/u_macro``
     - MX
     - 750.510, 7.560
     - 1453.340, 144.530

The 226 west pins and the 53 east pins stand on Metal3 at 2.52 um (six tracks), centred in the band between the halos, on tracks counted from the die corner. The west pins run from y = 823.62 um (``in_valid``) down to 196.14 um (``scan_out[7]``) with ``cclk`` at 483.42 um, and the east pins from 585.48 um (``pclk``) down to 434.28 um. The die height is a whole number of rows, so the four copies meet the top's tracks at the same offsets. Signals route on Metal2 to Metal5, because Metal1 carries the rails and cell pins.

The grid has Metal1 rails, TopMetal1 stripes of 5 um every 100 um (VDD and VSS 50 um apart), which are the supply pins, and Metal5 straps of 2 um every 12 um over each SRAM, joined to its VDD!, VDDARRAY! and VSS! pins on Metal4 and to the stripes above. ``check_power_grid`` found every shape of VDD and VSS connected after the grid and again after placement.

Scan
----

All 5,013 flip-flops took their scan twins (``sg13g2_dfrbpq_1`` and ``_2`` to ``sg13g2_sdfrbpq_1`` and ``_2``). Tracing each clock pin through the clock gates gave 3,643 cclk and 1,370 pclk flip-flops, so six chains went to cclk (607 or 608 flip-flops) and two to pclk (685 each). The chain list is ``build/scaler_partition/scan_chains.txt``.

Capture flops at the macro pins
-------------------------------

The first placement left two capacitance misses on the read data of ``u_line_buffer0``, with the capture flip-flops placed away from the macro, toward their fanout in the pixel logic::

   u_line_buffer0.u_macro/B_DOUT[15]       0.06    0.08   -0.01 (VIOLATED)
   u_line_buffer0.u_macro/B_DOUT[25]       0.06    0.07   -0.00 (VIOLATED)

A slow read (7.83 ns from the line buffer's clock to its output here, derate included) leaves about 4 ns of the pixel period, so the specification (Memories) puts the capture flops at the pins. Each macro now gets a placement region, a strip of 8 rows along its pin edge just outside the halo, which holds the flip-flops reached from its outputs through at most three gates, and those gates. Holding the flip-flops alone left the synthesized enable multiplexers behind and gave eight capacitance misses on the same pins, so the gates joined the strips. A second repair after legalization cleared a last slew miss of 0.62 ns against 0.60 ns on ``u_line_buffer0.u_macro/B_ADDR[8]``.

.. list-table::
   :header-rows: 1

   * - Run
     - Target density
     - cclk WNS (ns)
     - pclk WNS (ns)
     - TNS (ns)
     - Slew and capacitance misses
   * - first placement
     - 0.6
     - 2.513
     - 3.208
     - 0
     - 2
   * - capture strips, second repair
     - 0.6
     - 2.582
     - 3.421
     - 0
     - 0
   * - final
     - 0.5
     - 2.312
     - 3.324
     - 0
     - 0

At a target density of 0.6 the placer packed the pixel logic north and west of the south-east corner, which the specification (Floorplan) gives to the pclk units, and left the east end of the band empty. At 0.5 the pixel logic fills that corner, the half-perimeter wire length of the first placement grows from 1.23 to 1.31 m, and both clocks keep more than 2.3 ns, so 0.5 was kept for the room that it leaves the clock tree and repairs.

The worst cclk path runs from ``u_horizontal_scaler.step_double[1]`` to ``u_horizontal_scaler.position1[28]``. The worst pclk path runs from the last flip-flop of chain 7 (``u_pixel_side.u_settings.h_total[0]``) to ``scan_out[7]``, and the reads of ``u_line_buffer0`` into ``u_line_reader.capture0`` follow at 3.453 ns. Both global placements ran timing-driven. Placement added 456 buffers in two repairs, and the standard-cell area grew from 427,478 um2 in synthesis to about 530,000 um2 with the scan swap, the timing-driven resizing and the repairs.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - floorplan and scan swap
     - 0.5 s
   * - power grid
     - 0.4 s
   * - placement, stitching and timing
     - 6.9 s
   * - picture
     - 2.0 s
   * - floorplan check
     - 1.1 s

Floorplan check
---------------

``scripts/check_floorplan.py`` passed every check on the placed DEF. On a copy of the DEF with ``u_line_buffer1`` moved 50 um south it exited with 1 and printed::

   FAIL line buffers: u_line_buffer1.u_macro top at 1208.740, core top 1258.740
   FAIL halos: 615 cells within 40 um of a macro, such as ['_28581_ near u_line_buffer1.u_macro', ...]
   2 checks failed

It takes the core from the rows and macros of the DEF, because a DEF holds no core box, so a floorplan whose macros and rows all moved together would pass its position checks.

Not checked
-----------

A global route of the final placement outside the flow, with layer adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above, ended with one track of overflow on one edge and 2.13 m of wire (none and 2.03 m at a density of 0.6), but routing is not part of this flow. A static drop estimate, also outside the flow, at the default switching activity (39 mW, no clock tree) gave 0.45% on VDD and 0.47% on VSS against the 2.0% share, which is no sign-off figure. Hold, the fast corner, the shift mode and clock trees were not examined. The early sign-off run was not made, because the partition's design file that its configuration names did not exist yet. The scan shift simulation through the chains has not run.

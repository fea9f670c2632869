Top placement
=============

The top was taken from its first synthesis (19,269 cells, 5,380 flip-flops, the four partitions as black boxes) through the partition's abstract, floorplan, scan swap, power grid, placement and scan stitching by ``make partition-abstract top-floorplan top-pdn top-place top-picture``, with 8 threads. The partition views were written from the placed partition database of the partition placement run, which has no clock tree, so every partition arc carries ideal clocks. Timing is at the slow corner (1.08 V, 125 C) with the functional constraints, their 5% derates, ideal clocks, wires estimated from the placement and the partition's slow view, so every slack below is an estimate.

Partition abstract
------------------

The LEF abstract blocks Metal1 to TopMetal1 over the whole 2,151.84 x 1,266.30 um outline and keeps the signal pins on Metal3 at the west and east edges and the supply pins on TopMetal1 (5 um stripes every 100 um for each net). TopMetal2 is left free for the top's grid. The Liberty views were written in three sessions, one corner each, from a copy of the partition's functional constraints without the ``set_driving_cell`` line. The corners differ as they should, for example the first entry of the ``cclk`` to ``out_de`` table:

.. list-table::
   :header-rows: 1

   * - View
     - ``out_de`` rise, smallest load
   * - slow
     - 0.334 ns
   * - typical
     - 0.211 ns
   * - fast
     - 0.143 ns

The abstract has no antenna values (ODB-0691 reports the unrouted nets that it leaves out), and the models leave out the partition's exceptions with ``-through`` or ``-to`` (LPN-0006).

Floorplan
---------

The partitions are stacked at a pitch of a whole number of rows, so their Metal3 pins, which lie on 0.42 um tracks counted from the partition's corner, meet the top's tracks. The channels between the partitions are therefore 22.68 um (6 rows) high, and the channel west of them is 20.16 um (42 sites) wide. Every partition is in R0, so the four ``cclk`` pins lie at x = 331.68 um. The rows are cut one channel around each partition, which leaves rows in the strip only.

.. list-table::
   :header-rows: 1

   * - Figure
     - Specification
     - This run
     - Current layout
   * - partition
     - 2,260 x 1,125 um
     - 2,151.84 x 1,266.30 um
     - 2,151.84 x 1,270.08 um (routed)
   * - own cell area, synthesized
     - 
     - 389,178 um2
     - 388,853 um2
   * - own cell area after the scan swap
     - about 370,000 um2
     - 467,431 um2
     - 467,108 um2
   * - strip
     - 140 x 4,620 um at 58%
     - 303.84 x 5,133.24 um at 30.0%
     - 302.88 x 5,148.36 um at 30.0%
   * - die
     - about 2,440 x 4,620 um
     - 2,491.20 x 5,148.36 um (12.83 mm2)
     - 2,508.96 x 5,163.48 um (12.95 mm2)
   * - strip utilization after placement
     - 
     - 32.3%
     - 32.0% (34.8% routed)

The current layout is the one that the clock tree and routing runs use (Top clock trees and routing). It places the routed partition, which is one row taller than the placed one, and has a column of rows for the east port buffers, and the die is 17.76 um wider and 15.12 um taller than in this run. The top was synthesized again before it, because its inputs had changed.

The die is taller than planned because each partition is 141 um taller than planned. It is wider because the strip holds 5,380 flip-flops against the 3,400 of the estimate and was widened for routing, as described below.

Strip width
~~~~~~~~~~~

The first run sized the strip at 58% (157.44 um, die 2,344.80 um wide). Global routing of that placement, with adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above, asked far more vertical capacity than the strip has:

.. code-block:: none

   Metal2          96132        167063          173.79%             0 / 12 / 94076
   Metal4         280416        231692           82.62%             0 /  4 / 30288
   [INFO GRT-9011] Tightest area (187.2, 3196.8) (216.0, 3225.6) um: 211% of what detailed routing can fill; 5.3% of the die is above 100%.

With a flat adjustment of 0.3 on Metal2 and Metal3 the same placement still had 5.3% of the die over capacity, which is most of the strip. Besides the roughly 250 partition wires, the top's own 128-bit buses (four unpacker words into ``word_arbiter``, its write word into 16 FIFO entries, the FIFO read multiplexer into ``stream_demux``) run along the strip, and only the strip's width adds vertical tracks. The specification (Floorplan) widens the strip in this case. Widths were compared with the same placement and routing settings:

.. list-table::
   :header-rows: 1

   * - Strip utilization
     - Width (um)
     - Metal2 use
     - Metal4 use
     - Die over 100%
     - Tightest gcell
     - lclk worst slack
   * - 58%
     - 157.44
     - 173.8%
     - 82.6%
     - 5.3%
     - 211%
     - -0.190 ns
   * - 45%
     - 202.56
     - 142.4%
     - 77.9%
     - 4.1%
     - 125%
     - -0.819 ns
   * - 38%
     - 240.00
     - 93.6%
     - 60.8%
     - 2.0%
     - 120%
     - 0.831 ns
   * - 38%, 40 um west channel
     - 240.00
     - 80.7%
     - 57.4%
     - 0.5%
     - 109%
     - 1.273 ns
   * - 33%
     - 276.00
     - 71.5%
     - 53.3%
     - 0.3%
     - 110%
     - 1.808 ns
   * - 30%
     - 303.84
     - 60.1%
     - 48.0%
     - 0.0%
     - 105%
     - 1.720 ns

The floorplan now sizes the strip at 30%. A second placement seed at 30% gave 60.4% and 47.7% and a tightest gcell of 102%, and lclk +1.960 ns. A lower placement density spreads the logic along the strip and makes things worse (38% at a density of 0.45 took Metal2 to 115%), so the density stays at 0.65 and the logic gathers in the middle of the strip (y 1,170 to 4,330 um), leaving empty rows at both ends. The placement stage now ends with this global route, and ``build/shelduck_scl/place_congestion.rpt`` holds its report. The 7,549 gcell edges that exceed the adjusted capacity (by 12,956 tracks) all still have free tracks (GRT-9010). The wider strip costs 146 um of die width, 6% of the die area.

Pins
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge and layer
     - Place (um)
   * - ``cclk``, ``crst_n``
     - west, Metal3
     - y 2,690.1 to 2,692.6
   * - ``lclk``, ``lrst_n``, ``link_*``
     - west, Metal3
     - y 2,480.9 to 2,667.4 (die middle 2,574.2)
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - west, Metal3
     - y 2,264.2 to 2,458.3
   * - ``reg_*``
     - north, Metal4
     - x 39.8 to 276.0, over the strip
   * - ``outN_*``, ``pclkN``, ``prstN_n``
     - east, Metal3
     - level with the partition pin that each one meets (output 0 at y 4,308.8 to 4,460.0)

West pins stand 2.52 um apart. Each east port is found through the net of a partition pin on the partition's east half, so its order is that of the partition's own east pins and the wire between them is straight.

Power grid
----------

Metal1 rails run along the strip's rows. Six TopMetal1 stripes of 5 um at the partitions' 100 um pitch cover the strip, and at this pitch none fits in the 20 um west channel. TopMetal2 straps of 10 um every 100 um cross the whole die and are the top's supply pins. The partitions are joined by a macro grid that only adds TopMetal1 to TopMetal2 vias at their supply pins. ``check_power_grid`` reports every shape of VDD and VSS connected. With the TopMetal2 offset at 30 um, 22 straps touched the north end of ``u_partition0``'s stripes by 0.9 um and got no via (PDN-0110), so the offset is 40 um, which leaves every strap clear of the stripe ends. The static drop was not analysed.

Scan
----

All 5,380 flip-flops took their scan twins before the strip was sized (``sg13g2_sdfrbpq_1`` and ``_2``), which raised the own cell area by 20%. The own chains use the scan port pairs that reach no partition, found through buffers.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flip-flops
   * - 32
     - cclk
     - 507
   * - 33 to 37
     - lclk
     - 974, 975, 974, 975, 975

No chain ends on a synchronizer's first stage (the last flops are data registers of ``reg_port``, ``slot_map``, ``link_fifo`` and the unpackers), and the chain list is in ``build/shelduck_scl/scan_chains.txt``. ``scan_en`` is buffered although the functional constraints hold it by case analysis: the port drives 4 loads and the largest ``SCE`` net has 9 pins.

Placement
---------

Timing-driven global placement added 44,531 um2 of buffers and resized cells (+9.8%). Registers of each unit, by height:

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Median y (um)
     - 5% to 95% (um)
   * - ``u_reg_port``
     - 348
     - 4,035
     - 3,854 to 4,334
   * - ``u_slot_map``
     - 281
     - 3,922
     - 2,410 to 4,009
   * - ``u_link_framer``
     - 157
     - 2,565
     - 2,175 to 3,752
   * - ``u_stream_unpacker0`` to ``3``
     - 556 each
     - 2,376 to 2,501
     - 1,778 to 3,226
   * - ``u_word_arbiter``
     - 132
     - 2,478
     - 1,726 to 3,268
   * - ``u_link_fifo``
     - 2,120
     - 1,658
     - 1,193 to 3,691
   * - ``u_stream_demux``
     - 130
     - 1,650
     - 1,174 to 3,714

The picture of the placed top (``doc/images/shelduck_scl_placed.png``) shows the logic in the middle three fifths of the strip and the TopMetal2 straps across the partitions, whose supply pin markers line both long edges. The lclk units sit beside the link pins. ``reg_port`` sits 1.1 mm below the north edge, where the four partitions' request buses and the pending table pull it, and ``stream_demux`` sits 900 um below the middle, next to the FIFO that feeds it. The register port has 3.5 ns or more of slack and the broadcast bus 3.5 ns or more to every partition, so no region was set for either.

Regions were tried at 58%, and both made things worse. A band at the height of the link pins for the registers of ``u_link_framer``, ``u_slot_map`` and ``u_stream_demux`` (688 um tall, a third full) was meant to keep the slot map beside the unpackers. It pushed the unpackers out of the band instead (medians 4,632, 4,322, 1,835 and 1,597 um), which suggests that the placer keeps other cells out of a region, and pulled ``reg_port`` south to 3,177 um.

.. list-table::
   :header-rows: 1

   * - Guidance at 58%
     - lclk worst slack, seed 1
     - lclk worst slack, seed 2
   * - none
     - 0.072 ns (-0.190 ns with the later partition views)
     - -0.300 ns
   * - band for framer and slot map
     - -0.540 ns
     - -1.786 ns
   * - band for framer, slot map and demux
     - -1.995 ns
     - 
   * - band for the demux alone
     - -0.579 ns
     - 

Timing
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Worst slack, as reported
     - Worst slack without the partitions' scan ports
     - Worst path without them
   * - lclk
     - 1.720 ns
     - 1.720 ns
     - ``u_stream_unpacker2.queue_count[1]`` to ``u_word_arbiter.write_word[114]``
   * - cclk
     - -2.607 ns
     - 2.484 ns
     - ``u_link_fifo.read_bin[0]`` to ``u_stream_demux.in_data[53]``
   * - pclk0 to pclk3
     - -3.412, -2.737, -2.858, -3.413 ns
     - 5.739 ns
     - ``u_partitionN/out_pixel[15]`` to ``outN_pixel[15]``

The negative slacks all start or end at ``scan_in[31:0]`` and ``scan_out[31:0]``, the ports of the partitions' chains:

.. code-block:: none

   Startpoint: scan_in[24] (input port clocked by pclk3)
   Endpoint: u_partition3 (rising edge-triggered flip-flop clocked by cclk)
   -2.607   slack (VIOLATED)
   Startpoint: u_partition0 (rising edge-triggered flip-flop clocked by cclk)
   Endpoint: scan_out[5] (output port clocked by pclk0)
   -3.412   slack (VIOLATED)

The constraints give every such port one delay for each clock whose registers it reaches, and the partition's timing view counts as a register of both ``cclk`` and ``pclkN``. Each port therefore gets two delays, and the second, which is the pixel clock's, replaces the first (STA-9738 at each port), so chains 0 to 5 of each partition, which are cclk chains, are timed from the pixel clock. The fault lies in the top's constraints, not in the layout, and is left to them. TNS is -116.74 ns, all of it on these ports. They do not explain the 5,187 ``rebuffer`` cells of timing-driven placement: at 58%, with these ports cut out of the timing, placement still added 9.9% of area in place of 10.6%.

``check_setup`` reports 8 unconstrained endpoints, the ``crst_n`` and ``prst_n`` pins of the four partitions. Their views have a setup check to ``cclk`` (and ``pclk``), while the constraints bound these ports only by ``set_max_delay`` from an input without a delay. This too is left to the constraints. ``report_floating_nets`` finds nothing, and the slew, capacitance and fanout report is empty.

Run times
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - partition LEF abstract
     - 0.2 s
   * - partition slow, typical and fast views
     - 1.7, 1.6 and 1.6 s
   * - floorplan with the scan swap
     - 0.7 s
   * - power grid
     - 0.4 s
   * - placement, stitching and the global route check
     - 13.9 s
   * - picture
     - 2.2 s

Not done
--------

``signoff run signoff/shelduck_scl.toml --early build/shelduck_scl/placed.def`` failed before its checks, because the configuration names ``design.json`` and the file does not exist yet. The static IR drop of the top's grid was not run, and the clock trees and routing are recorded in Top clock trees and routing. No script holds the top's floorplan and chains to their targets yet. The strip starts at 30% in place of the specification's 58% for the routing reason above, and ``make utilization`` holds it below 58%.

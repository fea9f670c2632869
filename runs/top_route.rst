Top clock trees and routing
==========================

The placed top was taken through clock trees, timing repair, global and detailed routing, antenna repair, fill and the GDS merge by ``make partition-abstract top-final top-gds top-routed-picture``, with 8 threads for the layout and 4 for the flat measurements (``make flat-timing flat-clocks utilization``). The partition views now come from the partition's final routed database, one corner a session, with extracted wires and propagated clocks, so the top sees the routed partition's clock latency at its pins. The top's own figures below are timed in one session at the slow corner (1.08 V, 125 C) and the fast corner (1.32 V, -40 C) with the functional constraints, the partition's views and the platform's RC rules. The flat figures time both levels as one netlist, with each partition copy's gates and extracted wires (``read_spef -path``). Both use one RC rule set at both corners, where sign-off takes maximum RC at the slow corner and minimum RC at the fast one, so they are estimates.

Partition views and floorplan
-----------------------------

The routed partition is 2,151.84 x 1,270.08 um, 3.78 um taller than the placed database that the placement run used, so the floorplan and placement were run again. Its LEF now carries antenna areas at the pins. At its ``cclk`` pin the slow view of the partition with its SRAM clocks on the register tree gives a clock tree latency of 1.060 ns (``min_clock_tree_path``, the earliest sink) to 1.252 ns (``max_clock_tree_path``, the latest), rising edge at the sharpest slew. The view of the partition before that change gave 0.630 to 1.382 ns by the same measure, because three SRAM clock pins sat on an early branch.

The first sign-off run failed on the east ports, which met the partition pins across the 8 um east margin with no cell between:

.. code-block:: none

   FAIL  electrical   18 of 19 items passed, 64 s
           fail port_buffers: 208 ports meet logic with no buffer or pad between: out0_de, out0_hsync, out0_pixel[0], out0_pixel[10], out0_pixel[11] and 203 more

The floorplan now has a column of rows 15.36 um wide, 2.88 um east of the partitions, row for row beside the strip, with one VDD and one VSS TopMetal1 stripe over it. A placement blockage keeps it empty until the clock tree stage, which places a ``sg13g2_buf_4`` for every east port level with its pin and a ``sg13g2_buf_8`` on each ``pclkN``, so each pixel clock reaches its partition through one buffer a few microns from both pins. The die is now 2,508.96 x 5,163.48 um. pdngen drops 24 row slivers of the column at the channels (PDN-0253), with no cells on them. 366 port buffers were placed in all, on the west, north and east edges.

Clock trees
-----------

cclk enters at the west port through a root buffer, which drives the strip's tree and a trunk up the east side of the strip. The trunk is a binary tree of ``sg13g2_buf_8`` with branch points midway between the ``cclk`` pins that they serve (x 290.4 um, y 2,430.5, 3,723.3 and 1,137.8 um) and repeaters at most 400 um apart (1, 3 and 1 at the three levels), so every partition pin is reached through 9 buffers. On placement estimates the four pins were reached within 1 ps of each other. After routing the south half of the trunk is slower, and the pins are reached at 1.475 ns (``u_partition0`` and ``1``) and 1.524 ns (``u_partition2`` and ``3``) at the slow corner. The strip's 507 registers have a tree of 113 buffers, and 14 ``sg13g2_buf_2`` ahead of it delay them to the partition pins' arrival plus the middle of the view's latency range, at the slow corner (a target of 2.698 ns, 2.555 ns with the earlier view). lclk has 1,090 buffers over 4,873 sinks, the 16 clock gates of ``link_fifo`` included. Leaves drive 8 sinks at most, the tree builder's skew bound is 0.2 ns, and the 431 nets that drive tree buffers alone, with every net of the cclk trunk, carry a rule of double width and spacing. The trunk, the delay chain and the pclk buffers are kept from repair.

The strip was first delayed to the view's latest sink. Flat timing then showed the strip's registers behind the partitions' registers at both corners, and the register port's inputs failed hold at the fast corner, since flat timing takes the port delays from the mean arrival of all cclk registers, which the partitions' 14,700 registers set:

.. code-block:: none

   Startpoint: reg_wdata[12] (input port clocked by cclk)
   Endpoint: u_reg_port.wdata_q[12]$_DFF_PP0_
                        1.061    1.061   clock network delay (propagated)
                        1.354    1.354   clock network delay (propagated)
                                -0.074   slack (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Strip delay aimed at
     - Delay buffers
     - Strip registers, slow (ns)
     - Partition registers, slow (ns)
     - Strip registers, fast (ns)
     - Partition registers, fast (ns)
     - Flat hold cclk, fast
   * - latest sink of the view
     - 16
     - 2.895 to 2.936
     - 2.634 to 2.884
     - 1.236 to 1.250
     - 1.127 to 1.225
     - -0.074 ns
   * - middle of the view's range
     - 12
     - 2.567 to 2.630
     - 2.620 to 2.857
     - 1.096 to 1.122
     - 1.120 to 1.213
     - 0.092 ns
   * - middle of the view's range, SRAM clocks on the register tree (kept)
     - 14
     - 2.726 to 2.782
     - 2.606 to 2.766
     - 1.164 to 1.186
     - 1.111 to 1.175
     - 0.016 ns

Arrivals are the rising edge midway between early and late, from the block port, measured flat.

Flat clock figures
------------------

``scripts/clock_figures.tcl`` counts every register clock pin of both levels and the SRAM clock pins. Skew is the spread of the arrivals above, insertion the latest late arrival.

The first routed top missed the cclk skew at the slow corner. The partitions' registers spanned 2.620 to 2.857 ns and the strip's 2.567 to 2.630 ns, 0.290 ns in all, but the write clock of ``u_line_buffer0`` and both clocks of each coefficient macro arrived at 2.152 to 2.200 ns in the four copies:

.. code-block:: none

   clock slow cclk   15207 registers 28 SRAM pins, arrival 2.152 to 2.921 ns, skew 0.770 ns (limit 0.600) MISSED, insertion 3.093 ns (limit 5.100) met
     earliest u_partition1/u_line_buffer0.u_macro/A_CLK

The partition's final database timed alone showed the same lead, so the three pins sat on an early branch of the partition's tree. The partition's record had said that its SRAM pins arrive just after the mean of its registers, which was measured on an earlier layout and did not hold for the one in use. The partition's clock tree stage now gives each SRAM clock pin a buffer of its own beside a register leaf buffer at the registers' mean latency (Partition clock trees and routing, SRAM clock pins). The partition views, the top from its synthesis to its GDS and the flat checks were then run again. The top was synthesized again because its inputs had changed since its last synthesis, and the floorplan came out the same (die 2,508.96 x 5,163.48 um), since the routed partition kept its size.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Sinks
     - Skew before (ns)
     - Skew after (ns)
     - Insertion before (ns)
     - Insertion after (ns)
     - Limits (ns)
   * - cclk
     - slow
     - 15,207 + 28 SRAM pins
     - 0.770 (missed)
     - 0.176
     - 3.093
     - 2.951
     - 0.6, 5.1
   * - cclk
     - fast
     - 15,207 + 28
     - 0.331
     - 0.076
     - 1.326
     - 1.262
     - 0.6, 5.1
   * - pclk0 to pclk3
     - slow
     - 1,454 + 3 each
     - 0.175
     - 0.153
     - 1.368
     - 1.345
     - 0.6, 4.6
   * - pclk0 to pclk3
     - fast
     - 1,454 + 3 each
     - 0.062
     - 0.054
     - 0.576
     - 0.567
     - 0.6, 4.6
   * - lclk
     - slow
     - 4,873
     - 0.115
     - 0.161
     - 1.974
     - 1.767
     - 0.6, 2.7
   * - lclk
     - fast
     - 4,873
     - 0.054
     - 0.072
     - 0.827
     - 0.746
     - 0.6, 2.7

After the change every cclk SRAM pin lies inside its partition's register range at the slow corner (2.674 to 2.714 ns against 2.644 to 2.766 ns in ``u_partition0``), and every pclk SRAM pin at both corners. At the fast corner the cclk SRAM pins lie at the early edge of their partition's registers: in each copy the write clock of ``u_line_buffer1`` arrives 0.5 ps ahead of the partition's earliest register (1.11078 against 1.11129 ns in ``u_partition2``), which makes it the earliest cclk sink of the die by that margin. The partition's own check, which takes the early arrival at the fast corner rather than the midpoint of early and late, sees that pin 11 ps inside the spread. The strip's registers now arrive at the late side of the partitions' registers, because the middle of the view's range moved up with the earliest sink.

Timing
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup WNS slow (ns)
     - Setup WNS fast (ns)
     - Hold WNS slow (ns)
     - Hold WNS fast (ns)
   * - lclk
     - 2.180
     - 3.342
     - 0.284
     - 0.086
   * - cclk
     - 3.012
     - 4.016
     - 0.241
     - 0.056
   * - pclk0
     - 4.310
     - 5.598
     - 0.302
     - 0.068
   * - pclk1 to pclk3
     - 4.310
     - 5.598
     - 0.343 to 0.522
     - 0.092 to 0.156

These are the top's own figures on extracted wires after routing. TNS is 0 for setup and hold on every clock at both corners. Flat timing across both levels gives:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Recovery (ns)
     - Removal (ns)
     - Result
   * - func, slow
     - 1.900 (lclk); 2.180 (lclk)
     - 0.268 (lclk); 0.169 (cclk)
     - 3.097; 3.763
     - 0.624; 0.622
     - pass; pass
   * - func, fast
     - 3.285 (lclk); 3.358 (lclk)
     - 0.078 (lclk); 0.016 (cclk)
     - 5.513; 5.794
     - 0.219; 0.218
     - pass; pass
   * - shift, slow
     - -3.000 (path delay); 2.487 (path delay)
     - 0.268; 0.169
     - 1.506; 0.552
     - 0.534; 0.884
     - fail; pass
   * - shift, fast
     - -1.255 (path delay); 5.369 (path delay)
     - 0.078; 0.016
     - 4.957; 4.525
     - 0.189; 0.328
     - fail; pass

Each cell gives the first routed top, then the rebuilt one. The shift-mode misses of the first run were four paths, one a partition, from ``prstN_n`` to the synchronizer of the partition's pixel status in cclk (``u_registers.u_status_sync.stage1[5]``):

.. code-block:: none

   Startpoint: prst3_n (input port clocked by pclk3)
   Endpoint: u_partition3/u_registers.u_status_sync.stage1[5]$_DFF_PP0_
                       10.000   11.204 ^ input external delay
                       10.000   10.000   max_delay
                                -2.708   slack (VIOLATED)

The shift constraints gave ``prstN_n`` a 10 ns input delay on its pixel clock, and the partitions' crossing bound from pclkN to cclk, which flat timing adds, is 10 ns including it. The shift constraints have since been corrected for this bound, and the rebuilt top meets it with 2.487 ns at the slow corner. The worst flat hold moved to cclk. At the fast corner it is 0.016 ns on the register port's input ``reg_write`` into ``u_reg_port.write_q``, because port delays count from the mean arrival of all cclk registers and the strip's registers now arrive after that mean. At the slow corner it is 0.169 ns into the coefficient macros (``u_registers.request_wdata[14]`` to ``u_coefficient_bank.u_ram1``), whose clocks had arrived 0.6 ns early before. Flat timing reports no unconstrained endpoint in either mode.

Hold was repaired three times: after the tree at 0.05 ns, on the guides at 0.12 ns and on extracted wires at 0.05 ns. The margin on the guides covers the 0.06 ns that extraction took from hold at the fast corner in the first runs, where the top's own hold ended at -0.014 ns on ``reg_wdata`` and -0.020 ns on ``scan_in[23]``. It cost 1,743 hold buffers in the first run and 1,549 in the rebuilt one.

Routing
-------

Global routing keeps back 0.65 of Metal2, 0.5 of Metal3 and 0.15 of Metal4 and Metal5, and signals stay on Metal1 to Metal5. 1,108 diodes (``sg13g2_antennanp``) stand beside the partitions' input pins and beside the gates that partition outputs drive, and the repair added 6 more on the guides and 1 in detailed routing.

.. code-block:: none

   [INFO GRT-9010] 11494 gcell edges exceed the adjusted capacity by 25441 tracks; all have free tracks.
   Metal2          166668        111287           66.77%             0 /  8 / 21946
   Metal4          408865        207975           50.87%             0 /  2 / 3477
   [INFO GRT-9011] Tightest area (129.6, 2548.8) (158.4, 2577.6) um: 117% of what detailed routing can fill; 0.5% of the die is above 100%.

No gcell edge is short of physical tracks, so the stage counts an overflow of 0 and goes on. Two runs from the same placement gave the same ``final.def`` and ``final.gds`` byte for byte. Detailed routing ended with 0 violations, and ``check_antennas`` found 0 nets. The detailed wires are 3.02 m long (Metal2 26%, Metal3 20%, Metal4 46%, Metal5 5%).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - top cells, fill left out
     - 27,299 (27,704 in the first run, ceiling 32,000)
   * - strip utilization, cells over the strip (302.88 x 5,148.36 um)
     - 34.8% (34.9% in the first run)
   * - partition utilization, cells and SRAMs over its core
     - 57.6% (57.7% in the first run)
   * - global route edges short of tracks
     - 0
   * - router violations
     - 0

``make utilization`` holds each level below a ceiling. The specification gives starting figures (53% in the partition, 58% in the strip), which the floorplans use or, for the strip, replace with a recorded cause. A routed level holds more than it started with, because the clock trees, hold buffers, port buffers and repair add cells, so the starting figure is no upper bound. The partition starts at 53% and routes at 57.6%, and its ceiling is 60%, the upper bound of the floorplan check in CI. The strip was widened to start at 30% (Top placement, Strip width) and routes at 34.8%, and its ceiling is the specification's 58%, which the widened strip must never exceed. Neither ceiling is a target, and a tighter figure on the command line shows the check fail.

The GDS reads the kit's cells and SRAMs and the partition's routed GDS for every copy. The two SRAM layouts share 148 leaf cells by name, which are read again under a new name. Each matches its first copy in outline and shape counts, which the merge script checks. The map already puts every pin on datatype 2 under its label, so no pin shape had to be copied.

Sign-off
--------

``signoff run signoff/shelduck_scl.toml --only slack,electrical,clocks,routing,antenna`` on the first routed layout gave 5 passed groups with ``setup_slack_ns=1.5627 hold_slack_ns=0.086257``. On the rebuilt layout (``--out build/signoff/t_phys2``):

.. code-block:: none

   PASS  antenna      1 of 1 items passed, 37 s
   PASS  electrical   19 of 19 items passed, 66 s
   PASS  slack        48 of 48 items passed, 67 s
           note: timed by the project's Liberty views as given, not flat: scaler_partition
   PASS  clocks       16 of 16 items passed, 140 s
   PASS  routing      6 of 6 items passed, 168 s
   figures: wire_length_um=2.9563e+06 period_ns=10 setup_slack_ns=0.37619 hold_slack_ns=0.058887
   SIGNOFF PARTIAL shelduck_scl (not signed off): 5 passed

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - First routed top
     - Rebuilt top
   * - setup slack, func slow (ns)
     - 1.704
     - 1.832
   * - worst slack, shift slow (ns)
     - 1.563 (recovery)
     - 0.376 (recovery)
   * - hold slack, fast (ns)
     - 0.086
     - 0.059
   * - clock skew at the top's registers (ns)
     - 0.168
     - 0.194
   * - port registers from their mean (ns)
     - 0.109
     - 0.096
   * - largest clock slew, typical (ps)
     - 61
     - 79

Its own extraction takes maximum RC at the slow corner and minimum at the fast one, and these figures time the partitions by their views. The worst figure of the rebuilt top is the shift-mode recovery from ``crst_n`` to ``u_link_fifo.overflow_toggle``, which meets the 17.407 ns bound of the shift constraints by 0.376 ns:

.. code-block:: none

   Endpoint: u_link_fifo.overflow_toggle$_DFFE_PP0P_
                             10.0000   12.9272 ^ input external delay
                                       16.7299   data arrival time
                             17.4070   17.4070   max_delay
                                        0.3762   slack (MET)

The input delay counts from the mean cclk arrival (2.927 ns, 0.155 ns later than in the first run, with the new partition views), while the bound ignores clock latency, and the rest is the reset's buffer chain along the strip, which the new synthesis and placement built anew. The worst hold is ``scan_in[7]`` into ``u_partition0`` at the fast corner. The first run, on the layout without the east column, failed as shown under Partition views and floorplan.

Run times
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - partition views, LEF and three corners
     - 33 s
   * - floorplan, power grid and placement
     - 16 s
   * - clock trees and repair
     - 8 s
   * - global routing and repair
     - 10 s
   * - detailed routing and repair on extracted wires
     - 19 s
   * - fill and final database
     - 3 s
   * - GDS merge
     - 6 s
   * - flat timing, four sessions
     - 28 s
   * - sign-off, five checks
     - about 6 minutes

Checks that fail on a bad input
-------------------------------

Each flat check prints its figures against its limit and exits non-zero on a miss. With tighter limits on the command line, ``make flat-timing FLAT_SLACK_LIMIT=3.0`` failed on every mode and corner (``flat func slow setup cclk WNS 2.969 ns ... limit 3.000 ns MISSED``), ``make flat-clocks SKEW_LIMIT=0.05`` failed at the fast corner as well (``clock fast lclk ... skew 0.054 ns (limit 0.050) MISSED``), and ``make utilization TOP_UTILIZATION_LIMIT=20`` failed on the strip (``utilization top 34.9% (limit 20.0%) MISSED``). On the rebuilt layout ``make flat-clocks SKEW_LIMIT=0.1`` failed at the slow corner (``clock slow cclk ... skew 0.176 ns (limit 0.100) MISSED``), and ``make utilization PARTITION_UTILIZATION_LIMIT=53`` failed on the partition (``utilization partition 57.6% (limit 53.0%) MISSED``), which shows that the starting figure cannot serve as the ceiling of a routed partition.

Not done
--------

Static IR drop, DRC and LVS of the merged GDS, the strict antenna deck and the rest of sign-off were not run. Flat figures use the platform's single RC rule set at both corners. Hold at the fast corner stands 0.06 to 0.16 ns above zero on the top's own figures, and the flat hold on ``reg_write`` is 0.016 ns, because the strip's registers arrive after the mean of all cclk registers. The strip delay aims at the middle of the view's latency range and was not moved to the partitions' register mean. At the fast corner one SRAM write clock per partition arrives 0.5 ps ahead of the partition's earliest register in the flat figures, as described under Flat clock figures.

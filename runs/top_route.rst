Top clock trees and routing
==========================

The placed top was taken through clock trees, timing repair, global and detailed routing, antenna repair, fill and the GDS merge by ``make partition-abstract top-final top-gds top-routed-picture``, with 8 threads for the layout and 4 for the flat measurements (``make flat-timing flat-clocks utilization``). The partition views now come from the partition's final routed database, one corner a session, with extracted wires and propagated clocks, so the top sees the routed partition's clock latency at its pins. The top's own figures below are timed in one session at the slow corner (1.08 V, 125 C) and the fast corner (1.32 V, -40 C) with the functional constraints, the partition's views and the platform's RC rules. The flat figures time both levels as one netlist, with each partition copy's gates and extracted wires (``read_spef -path``). Both use one RC rule set at both corners, where sign-off takes maximum RC at the slow corner and minimum RC at the fast one, so they are estimates.

Partition views and floorplan
-----------------------------

The routed partition is 2,151.84 x 1,270.08 um, 3.78 um taller than the placed database that the placement run used, so the floorplan and placement were run again. Its LEF now carries antenna areas at the pins. At its ``cclk`` pin the slow view gives a clock tree latency of 0.765 ns (``min_clock_tree_path``, the earliest sink) to 1.497 ns (``max_clock_tree_path``, the latest), rising edge at the sharpest slew.

The first sign-off run failed on the east ports, which met the partition pins across the 8 um east margin with no cell between:

.. code-block:: none

   FAIL  electrical   18 of 19 items passed, 64 s
           fail port_buffers: 208 ports meet logic with no buffer or pad between: out0_de, out0_hsync, out0_pixel[0], out0_pixel[10], out0_pixel[11] and 203 more

The floorplan now has a column of rows 15.36 um wide, 2.88 um east of the partitions, row for row beside the strip, with one VDD and one VSS TopMetal1 stripe over it. A placement blockage keeps it empty until the clock tree stage, which places a ``sg13g2_buf_4`` for every east port level with its pin and a ``sg13g2_buf_8`` on each ``pclkN``, so each pixel clock reaches its partition through one buffer a few microns from both pins. The die is now 2,508.96 x 5,163.48 um. pdngen drops 24 row slivers of the column at the channels (PDN-0253), with no cells on them. 366 port buffers were placed in all, on the west, north and east edges.

Clock trees
-----------

cclk enters at the west port through a root buffer, which drives the strip's tree and a trunk up the east side of the strip. The trunk is a binary tree of ``sg13g2_buf_8`` with branch points midway between the ``cclk`` pins that they serve (x 290.4 um, y 2,430.5, 3,723.3 and 1,137.8 um) and repeaters at most 400 um apart (1, 3 and 1 at the three levels), so every partition pin is reached through 9 buffers. On placement estimates the four pins were reached within 1 ps of each other. After routing the south half of the trunk is slower, and the pins are reached at 1.475 ns (``u_partition0`` and ``1``) and 1.524 ns (``u_partition2`` and ``3``) at the slow corner. The strip's 507 registers have a tree of 113 buffers, and 12 ``sg13g2_buf_2`` ahead of it delay them to the partition pins' arrival plus the middle of the view's latency range, at the slow corner. lclk has 1,090 buffers over 4,873 sinks, the 16 clock gates of ``link_fifo`` included. Leaves drive 8 sinks at most, the tree builder's skew bound is 0.2 ns, and the 431 nets that drive tree buffers alone, with every net of the cclk trunk, carry a rule of double width and spacing. The trunk, the delay chain and the pclk buffers are kept from repair.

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
   * - middle of the view's range (kept)
     - 12
     - 2.567 to 2.630
     - 2.620 to 2.857
     - 1.096 to 1.122
     - 1.120 to 1.213
     - 0.092 ns

Arrivals are the rising edge midway between early and late, from the block port, measured flat.

Flat clock figures
------------------

``scripts/clock_figures.tcl`` counts every register clock pin of both levels and the SRAM clock pins. Skew is the spread of the arrivals above, insertion the latest late arrival.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Sinks
     - Skew (ns)
     - Insertion (ns)
     - Limits (ns)
     - Result
   * - cclk
     - slow
     - 15,207 + 28 SRAM pins
     - 0.770
     - 3.093
     - 0.6, 5.1
     - skew missed
   * - cclk
     - fast
     - 15,207 + 28
     - 0.331
     - 1.326
     - 0.6, 5.1
     - met
   * - pclk0 to pclk3
     - slow
     - 1,454 + 3 each
     - 0.175
     - 1.368
     - 0.6, 4.6
     - met
   * - pclk0 to pclk3
     - fast
     - 1,454 + 3 each
     - 0.062
     - 0.576
     - 0.6, 4.6
     - met
   * - lclk
     - slow
     - 4,873
     - 0.115
     - 1.974
     - 0.6, 2.7
     - met
   * - lclk
     - fast
     - 4,873
     - 0.054
     - 0.827
     - 0.6, 2.7
     - met

The cclk miss lies inside the partition. Its registers span 2.620 to 2.857 ns and the strip's 2.567 to 2.630 ns, 0.290 ns in all, but the write clocks of ``u_line_buffer0`` and of both coefficient macros arrive at 2.152 ns, about 0.47 ns ahead of the partition's earliest register. Timed alone, the partition's final database shows the same (``u_line_buffer0.u_macro/A_CLK`` at 0.74 to 0.85 ns against 1.33 to 1.62 ns at ``u_line_buffer1`` and ``u_line_buffer2``), so the three pins sit on an early branch of the partition's tree. Moving the strip cannot close it, because the spread within one partition is already 0.72 ns. The fix belongs to the partition's clock tree stage.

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
     - 1.900
     - 3.282
     - 0.274
     - 0.083
   * - cclk
     - 3.065
     - 4.050
     - 0.360
     - 0.094
   * - pclk0
     - 4.312
     - 5.599
     - 0.358
     - 0.096
   * - pclk1 to pclk3
     - 4.312
     - 5.600
     - 0.346 to 0.450
     - 0.095 to 0.104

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
     - 1.900 (lclk)
     - 0.268 (lclk)
     - 3.097
     - 0.624
     - pass
   * - func, fast
     - 3.285 (lclk)
     - 0.078 (lclk)
     - 5.513
     - 0.219
     - pass
   * - shift, slow
     - -3.000 (path delay)
     - 0.268
     - 1.506
     - 0.534
     - fail
   * - shift, fast
     - -1.255 (path delay)
     - 0.078
     - 4.957
     - 0.189
     - fail

The shift-mode misses are four paths, one a partition, from ``prstN_n`` to the synchronizer of the partition's pixel status in cclk (``u_registers.u_status_sync.stage1[5]``):

.. code-block:: none

   Startpoint: prst3_n (input port clocked by pclk3)
   Endpoint: u_partition3/u_registers.u_status_sync.stage1[5]$_DFF_PP0_
                       10.000   11.204 ^ input external delay
                       10.000   10.000   max_delay
                                -2.708   slack (VIOLATED)

The shift constraints give ``prstN_n`` a 10 ns input delay on its pixel clock, and the partitions' crossing bound from pclkN to cclk, which flat timing adds, is 10 ns including it. ``lrst_n`` and ``crst_n`` have 17.407 ns in the same case (port budget plus crossing bound). The fault is in the shift constraints, not in the layout, and is left to them. Flat timing reports no unconstrained endpoint in either mode.

Hold was repaired three times: after the tree at 0.05 ns, on the guides at 0.12 ns and on extracted wires at 0.05 ns. The margin on the guides covers the 0.06 ns that extraction took from hold at the fast corner in the first runs, where the top's own hold ended at -0.014 ns on ``reg_wdata`` and -0.020 ns on ``scan_in[23]``. It cost 1,743 hold buffers.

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
     - 27,704 (ceiling 32,000)
   * - strip utilization, cells over the strip (302.88 x 5,148.36 um)
     - 34.9%
   * - partition utilization, cells and SRAMs over its core
     - 57.7%
   * - global route edges short of tracks
     - 0
   * - router violations
     - 0

``make utilization`` holds the partition to 60%, the upper bound of the floorplan check, and the strip to the 58% starting figure of the specification, which the widened strip must not exceed.

The GDS reads the kit's cells and SRAMs and the partition's routed GDS for every copy. The two SRAM layouts share 148 leaf cells by name, which are read again under a new name. Each matches its first copy in outline and shape counts, which the merge script checks. The map already puts every pin on datatype 2 under its label, so no pin shape had to be copied.

Sign-off
--------

``signoff run signoff/shelduck_scl.toml --only slack,electrical,clocks,routing,antenna`` on the final layout:

.. code-block:: none

   PASS  antenna      1 of 1 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        48 of 48 items passed
           note: timed by the project's Liberty views as given, not flat: scaler_partition
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   figures: wire_length_um=3.0132e+06 period_ns=10 setup_slack_ns=1.5627 hold_slack_ns=0.086257
   SIGNOFF PARTIAL shelduck_scl (not signed off): 5 passed

Its own extraction (maximum RC at the slow corner, minimum at the fast one) gives a worst setup slack of 1.704 ns in the functional mode and 1.563 ns in shift, at the slow corner, and a worst hold slack of 0.086 ns at the fast corner. It measured 0.168 ns of clock skew at the top's own registers, port registers within 0.109 ns of their mean and a largest clock slew of 61 ps. These figures time the partitions by their views. The first run, on the layout without the east column, failed as shown under Partition views and floorplan.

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

Each flat check prints its figures against its limit and exits non-zero on a miss. With tighter limits on the command line, ``make flat-timing FLAT_SLACK_LIMIT=3.0`` failed on every mode and corner (``flat func slow setup cclk WNS 2.969 ns ... limit 3.000 ns MISSED``), ``make flat-clocks SKEW_LIMIT=0.05`` failed at the fast corner as well (``clock fast lclk ... skew 0.054 ns (limit 0.050) MISSED``), and ``make utilization TOP_UTILIZATION_LIMIT=20`` failed on the strip (``utilization top 34.9% (limit 20.0%) MISSED``).

Not done
--------

The shift-mode reset bound and the partition's early SRAM write clocks fail the flat checks, as described above, and are left to the constraints and to the partition's clock tree. Static IR drop, DRC and LVS of the merged GDS, the strict antenna deck and the rest of sign-off were not run. Flat figures use the platform's single RC rule set at both corners. Hold at the fast corner stands 0.08 to 0.10 ns above zero on the top's own figures, close to the hold margin of the last repair.

Reset and test trees
====================

Every reset of the block is asserted asynchronously and released through a two-stage synchronizer, which drives one reset register for each unit. Each of these registers, and each synchronizer, drives a tree of buffers to the reset pins of its unit's registers. The trees of ``scan_en`` and ``test_mode`` reach every scan flop, clock gate and reset selector. This record covers the rebuild of both levels with these trees designed by script, by ``make partition-gds top-gds`` with 8 threads, and their measurement by ``make reset-trees``. A second rebuild from the committed files gave the same ``final.def`` at both levels byte for byte.

Cause
-----

The synthesized netlist leaves each reset net unbuffered. Timing-driven global placement and the placement repair then buffered them, and repair also cuts every reset net that it judges open to a flip by switching neighbours. That cut wires of about 80 to 100 um at a fanout of 8 and of about 190 um at a fanout of 1, so the nets became chains across the partition. The reset of ``u_registers`` reached its 744 registers through 6 to 15 buffers, and ``scan_en`` reached its 5,139 flops through up to 16. In the first layout the release spread over 3.14 ns among the cclk registers of a partition and 2.55 ns among the pclk ones at the slow corner.

The trees were found by query in the database. A root is any net that reaches a reset pin through buffers and inverters alone, and that is not driven by a tie cell (registers without a reset have their reset pin tied high). The query found 19 reset roots in the partition (the core and pixel synchronizer outputs, seven cclk and eight pclk unit reset registers, the pixel reset request and ``crst_n``), 7 at the top, and the nets of ``scan_en`` and ``test_mode`` at both levels.

Fix
---

The trees are built from the sinks up. Sinks are cut by recursive bisection of their coordinates into clusters of at most eight, and a cluster wider than 250 um is cut again. A buffer stands at each cluster's centroid, snapped to the nearest row. The buffers are clustered again by eights up to a single buffer, and a chain of buffers one every 400 um joins that buffer to the driver, starting beside it. The constraints limit every fanout to 8, clock and data nets alike, so no stage has more. In a reset tree the longest branch of a level sets the repeaters of every branch of that level, so every register of the tree passes the same number of stages. ``scan_en`` and ``test_mode`` are held constant in both timed modes, so their trees get repeaters on long branches only. Each buffer takes the smallest of ``sg13g2_buf_4``, ``_8`` and ``_16`` whose drive resistance times its estimated load stays within 0.15 ns. Loads that the old tree inverted get an inverter beside the driver and a tree of their own.

The trees are built in placement ahead of repair, then taken out and built again after the clock trees, because the tree builder moves clock gates toward their registers. At the top the strip's placement is not this work's, so its trees are built only after the clock trees. The built cells and nets are marked dont_touch and their cells hold their legal places. The clock tree, repair and finishing stages check that every reset tree still gives each register the same number of stages within the fanout limit.

.. list-table:: Partition trees, built after the clock trees
   :header-rows: 1

   * - Tree
     - Sinks
     - Buffers and largest fanout by level, from the sinks up
     - Repeaters on each branch
     - Trunk
     - Stages
   * - ``u_registers.reset_hold_n``
     - 744
     - 95 x 8, 12 x 8, 2 x 6, 1 x 2
     - 1 at level 2, 2 at level 3
     - 2
     - 9
   * - ``u_horizontal_scaler.reset_hold_n``
     - 257
     - 33 x 8, 5 x 7, 1 x 5
     - 
     - 1
     - 4
   * - ``u_line_writer.reset_hold_n``
     - 136
     - 20 x 8, 3 x 7, 1 x 3
     - 1 at levels 2 and 3
     - 2
     - 7
   * - ``u_pixel_gearbox.reset_hold_n``
     - 88
     - 14 x 8, 2 x 7, 1 x 2
     - 1 at level 2
     - 1
     - 5
   * - ``u_rgb_to_ycbcr``, ``u_input_buffer``, ``u_coefficient_bank``
     - 12, 9, 4
     - 2 x 6, 1 x 2 (and alike)
     - 
     - 1
     - 3
   * - ``u_pixel_side.unit_reset[0]`` to ``[7]``
     - 73 to 390
     - 13 to 49 x 8, 2 to 7 x 8, 1 x 2 to 7
     - 1 at levels 2 and 3 for ``[4]``
     - 1, 2 for ``[4]``
     - 4, 7 for ``[4]``
   * - ``u_reset_sync.stage2`` (core synchronizer)
     - 7
     - 1 x 7
     - 
     - 1
     - 2
   * - ``u_pixel_side.u_reset_sync.stage2``
     - 9
     - 2 x 5, 1 x 2
     - 
     - 1
     - 3
   * - pixel reset request (``prst_n`` and STOP)
     - 11, inverted
     - 2 x 6, 1 x 2
     - 
     - 1
     - 4 with the inverter
   * - ``crst_n``
     - 10
     - 2 x 5, 1 x 2
     - 
     - 3
     - 5
   * - ``scan_en``
     - 5,139
     - 643 x 8, 81 x 8, 11 x 8, 2 x 6, 1 x 2
     - up to 1 at levels 4 and 5
     - 4
     - 10 to 11
   * - ``test_mode``
     - 20
     - 2 x 3, 1 x 2 and 5 x 7, 1 x 5 inverted
     - up to 1
     - 4 and 5
     - 7 to 9

.. list-table:: Top trees
   :header-rows: 1

   * - Tree
     - Sinks
     - Buffers and largest fanout by level, from the sinks up
     - Repeaters on each branch
     - Trunk
     - Stages
   * - ``u_reset_sync1.stage2`` (cclk)
     - 358
     - 45 x 8, 6 x 8, 1 x 6
     - 1 at level 2
     - 1
     - 5
   * - ``u_reset_sync0.stage2`` (lclk)
     - 326
     - 42 x 8, 6 x 7, 1 x 6
     - 2 at level 3
     - 1
     - 6
   * - ``u_link_fifo.u_reset_sync0.stage2``, ``u_reset_sync1.stage2``
     - 27, 25
     - 4 x 7, 1 x 4
     - 
     - 1
     - 3
   * - ``crst_n``
     - 8, across 4.6 mm
     - 7 x 2, 1 x 7
     - 6 at level 2
     - 2
     - 10
   * - ``lrst_n``, ``lrst_n`` AND ``crst_n``
     - 4, 6
     - 1 x 4, 1 x 6
     - 
     - 3, 0
     - 4, 1
   * - ``scan_en``
     - 5,400
     - 678 x 8, 85 x 8, 11 x 8, 2 x 6, 1 x 2
     - up to 2 at level 2, up to 1 at levels 4 and 5
     - 1
     - 7 to 10
   * - ``test_mode``
     - 8
     - 6 x 2, 1 x 6
     - up to 6
     - 2
     - 4 to 10

Results
-------

``make reset-trees`` times each level's ``final.odb`` with extracted wires, one corner a session, in both modes, the top with the partition's views. Insertion runs from the source register's output in ``func`` and from the reset port in ``shift``, where ``test_mode`` hands the resets to the ports. Spread is that of the release edge over a tree's reset pins. The first layout was measured by the same script.

.. code-block:: none

   reset u_registers_reset_hold_n func slow: 744 sinks, 9 to 9 stages (limit 12, within), 231 cells, largest fanout 8
     from u_registers.reset_hold_n$_DFF_PP0_/Q: insertion 1.679 to 1.885 ns, release at 3.637 to 3.843 ns, spread 0.206 ns, largest slew 0.119 ns
     recovery 7.089 ns, removal 1.798 ns, unchecked 0 and 0, limit 0.000 ns met
   domain cclk func slow: 1249 unit registers released at 2.575 to 3.843 ns, spread 1.269 ns
   domain pclk func slow: 1445 unit registers released at 2.544 to 3.455 ns, spread 0.911 ns

.. list-table:: Trees before and after, func mode, slow corner
   :header-rows: 1

   * - Level, tree
     - Stages
     - Cells
     - Insertion (ns)
     - Spread (ns)
   * - partition, ``u_registers.reset_hold_n``
     - 6 to 15, then 9
     - 162, then 231
     - 1.235 to 3.403, then 1.679 to 1.885
     - 2.168, then 0.206
   * - partition, ``u_horizontal_scaler.reset_hold_n``
     - 1 to 7, then 4
     - 56, then 40
     - 0.535 to 1.972, then 0.871 to 0.968
     - 1.437, then 0.097
   * - partition, ``u_line_writer.reset_hold_n``
     - 2 to 11, then 7
     - 37, then 49
     - 0.560 to 3.095, then 1.366 to 1.493
     - 2.535, then 0.126
   * - partition, ``u_pixel_side.unit_reset[4]``
     - 2 to 12, then 7
     - 43, then 63
     - 0.544 to 2.908, then 1.379 to 1.533
     - 2.364, then 0.153
   * - partition, ``u_pixel_side.unit_reset[1]``
     - 1 to 8, then 4
     - 84, then 58
     - 0.446 to 2.164, then 0.888 to 0.997
     - 1.718, then 0.109
   * - partition, ``scan_en``
     - 0 to 16, then 10 to 11
     - 872, then 749
     - 0.089 to 4.669, then 1.901 to 2.261
     - 4.580, then 0.360
   * - top, ``u_reset_sync1.stage2``
     - 1 to 9, then 5
     - 81, then 98
     - 0.662 to 2.803, then 1.220 to 1.319
     - 2.142, then 0.099
   * - top, ``u_reset_sync0.stage2``
     - 3 to 12, then 6
     - 72, then 62
     - 0.790 to 2.734, then 1.148 to 1.457
     - 1.944, then 0.309
   * - top, ``crst_n``
     - 5 to 14, then 10
     - 17, then 52
     - 2.245, then 1.963
     - 
   * - top, ``scan_en``
     - 3 to 14, then 7 to 10
     - 928, then 791
     - 0.582 to 5.781, then 1.692 to 2.394
     - 5.199, then 0.702

Every other partition reset tree went from 0 to 8 stages with spreads of 0.28 to 2.10 ns to a single stage count with spreads of 0.001 to 0.151 ns. The largest slew on a reset pin is 0.121 ns at the slow corner.

.. list-table:: Spread of the release over each domain's unit registers, before and after (ns)
   :header-rows: 1

   * - Domain
     - Slow
     - Fast
   * - partition cclk, 1,249 registers
     - 3.142, then 1.269
     - 1.298, then 0.525
   * - partition pclk, 1,445 registers
     - 2.551, then 0.911
     - 1.052, then 0.377
   * - top cclk, 383 registers
     - 2.242, then 0.580
     - 0.922, then 0.246
   * - top lclk, 352 registers
     - 2.303, then 0.717
     - 0.940, then 0.305

Within a tree the spread is now small. Across a domain it follows the trees' stage counts, 3 to 9 in the partition's cclk domain, because insertion was not matched between units. Recovery absorbs it by more than 7 ns at the slow corner.

.. list-table:: Worst recovery and removal slack over all reset trees, before and after (ns)
   :header-rows: 1

   * - Level, mode, corner
     - Recovery
     - Removal
   * - partition, func, slow
     - 5.594, then 7.089
     - 0.622, then 0.791
   * - partition, func, fast
     - 8.016, then 8.618
     - 0.218, then 0.286
   * - partition, shift, slow
     - 13.714, then 15.506
     - 0.755, then 0.784
   * - partition, shift, fast
     - 16.722, then 17.430
     - 0.263, then 0.286
   * - top, func, slow
     - 3.763, then 5.123
     - 0.802, then 0.967
   * - top, func, fast
     - 5.794, then 6.314
     - 0.289, then 0.367
   * - top, shift, slow
     - 0.485, then 1.168
     - 0.949, then 0.750
   * - top, shift, fast
     - 4.499, then 4.789
     - 0.331, then 0.242

The worst top figure is the shift-mode recovery from ``crst_n`` through the link FIFO's reset gate into ``u_link_fifo``, where the old chain along the strip had left 0.485 ns. Removal at the top in shift mode fell by 0.2 ns on ``lrst_n`` into ``u_reset_sync0.stage1``, because the new ``lrst_n`` tree reaches the synchronizer through 4 stages where the chain had 6, and is met. The reset ports into the synchronizers have no removal check in ``func`` by their constraints, so those trees report none there.

Timing and area
---------------

``signoff run signoff/scaler_partition.toml --only slack,electrical`` (``--out`` ``so_slack`` in the build folder) passed, with ``setup_slack_ns=3.3628 hold_slack_ns=0.047789``, against 3.393 and 0.058 ns for the signed-off partition. The same run on the top (``so_slack_top``, 4 jobs) passed with ``setup_slack_ns=1.0523 hold_slack_ns=0.039088``. The top's worst setup figure is now that shift-mode recovery, 1.052 ns, which was 0.376 ns. Its worst hold is ``scan_in[22]`` into ``u_partition2`` at the fast corner, 0.039 ns where it was 0.059 ns, a scan path that the trees do not touch. ``make flat-timing flat-clocks utilization`` passed, with a flat recovery of 5.123 ns and removal of 0.791 ns in ``func`` at the slow corner and 1.169 and 0.726 ns in ``shift``. ``make equiv-partition`` proved the placed partition equal to its RTL, and ``make partition-check`` passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - partition die
     - 2,151.84 x 1,270.08 um
     - unchanged, 2,732,989 um2
   * - partition cells, fill left out
     - 30,947, 558,799 um2
     - 30,943, 570,322 um2
   * - partition utilization
     - 57.6%
     - 58.0%
   * - partition tree cells, reset and test
     - 585 and 877
     - 645 and 773
   * - top cells, fill left out
     - 26,879, 542,518 um2
     - 26,933, 554,541 um2
   * - strip utilization
     - 34.8%
     - 35.6%
   * - top tree cells, reset and test
     - 185 and 936
     - 229 and 817
   * - partition setup and hold WNS, flow's own, routed (ns)
     - cclk 3.379 and 0.076 (fast), pclk 3.572 and 0.085
     - cclk 3.277 and 0.060 (fast), pclk 3.601 and 0.075
   * - top setup and hold WNS, flow's own, routed (ns)
     - lclk 2.180 and 0.086, cclk 3.012 and 0.056
     - lclk 1.787 and 0.090, cclk 2.999 and 0.072

The tree cells take 22,744 um2 in the partition, where they took 10,627 um2, and 16,477 um2 at the top, where they took 8,034 um2, because every tree cell is ``sg13g2_buf_4`` or larger and repair had used ``sg13g2_buf_1`` for 1,122 of the partition's 1,462 tree cells. That is nearly all of the partition's growth of 11,523 um2.

What failed on the way
----------------------

The first trees, with ``sg13g2_buf_2`` leaves, a drive limit of 0.25 ns and trunks driven by the reset gates themselves, left repair warning that switching neighbours could flip 26 of the tree nets, the worst at 0.81 of the supply. A buffer beside every driver, ``sg13g2_buf_4`` at least and a drive limit of 0.15 ns left no such warning. With the dont_touch mark removed on a trial, repair changed 188 of 1,337 tree nets, splitting leaf nets of a fanout of 8 from about 80 um of span and single loads from about 190 um, which is what had built the chains.

The new placement moved the partition's SRAM clock pins. The clock tree stage stopped at its own check, with the write clock of ``u_line_buffer2`` 29 ps after the latest cclk register at the fast corner, its buffer beside the nearest leaf with room 520 um away, and the read clock of ``u_line_buffer1`` 34 ps ahead of the pclk registers at the slow corner. Each SRAM clock buffer now tries the eight nearest register leaves with room, stands beside the leaf or a quarter, half or three quarters of the way to its pin, takes any size from ``sg13g2_buf_1`` to ``_16``, and is sized once more on its legal place.

At the top, global routing stopped with ``ODB-0373 Attempt to connect iterm to dont_touch net tree_crst_n_7`` when it added the partition diodes. The tree nets that reach partition pins are now released at the end of the clock tree stage and held again before detailed routing. Repair added 3 buffers on the released ``scan_en`` nets, which the finishing stage's check allows in a test tree.

Built before the clock trees, the top's ``scan_en`` leaves ended up to 1,643 um from their clock gates, which the tree builder had moved (``u_link_fifo.gen_entry[14].u_clock_gate`` from y = 3,651 to 2,131 um). Rebuilt after it with repeaters on every branch of a level, one partition pin 919 um from its level buffer gave all 678 branches of that level 2 repeaters, 2,147 cells in all. Repeaters on long branches alone gave 788.

``make reset-trees RESET_STAGE_LIMIT=6`` failed on the rebuilt layout (``reset u_registers_reset_hold_n func slow: 744 sinks, 9 to 9 stages (limit 6, OVER)``), as did ``RESET_SLACK_LIMIT=1.0`` (``recovery 8.523 ns, removal 0.791 ns, unchecked 0 and 0, limit 1.000 ns MISSED``). The first layout fails the default limit of 12 at both levels (``reset u_registers_reset_hold_n func slow: 744 sinks, 6 to 15 stages (limit 12, OVER)``).

Not done
--------

Sign-off has no noise check, so the trees' immunity to switching neighbours rests on repair's estimate alone. Insertion was not matched between the units of a domain. The reset figures are per level, with the partitions timed by their views at the top, and only the flat timing check times both levels together. The rest of sign-off (clocks, routing, antennas, grid, IR drop, DRC, LVS and the function checks) was not run on these layouts. The top was built on its present strip floorplan, not on the 58% strip.

Partition clock trees and routing
=================================

The placed partition (``TAPS`` 3, platform technology LEF, chains split six on cclk and two on pclk) was taken through clock trees, timing repair, global and detailed routing, antenna repair, fill and the GDS merge by ``make partition-cts partition-groute partition-route partition-final partition-gds partition-routed-picture``, with 8 threads. Each stage starts from the database of the one before (``cts.odb``, ``groute.odb``, ``routed.odb``, ``final.odb``), and the final DEF is written before anything is extracted. Two repeated runs from the same placement gave the same ``final.def`` byte for byte.

The flow's own figures use the slow corner (cells 1.08 V 125 C, SRAMs slow) and the fast corner (cells 1.32 V -40 C, SRAMs 1.32 V -55 C, since the SRAMs have no -40 C view) in one session, with the functional constraints and their 5% derates. After the tree and at global route the wires are estimated. After routing they are extracted with the platform's rules, one set for both corners, so those slacks are estimates. The sign-off command extracts afresh with maximum RC at the slow corner and minimum RC at the fast one, and its figures are the ones that count.

Clock trees
-----------

The two SRAM clock pins of each coefficient macro and the write clock of each line buffer belong to cclk, and the three line-buffer read clocks to pclk. In a first build with the SRAM pins among the sinks, they got leaf buffers of their own, arrived 0.2 to 0.3 ns before the latest registers and raised the skew of the cclk tree from 57 to 214 ps. They are therefore taken off the clock nets for the tree build and hung on the register tree afterwards. In this run each pin was joined to the register leaf net that passed nearest with room for one more load. That join later put three pins 0.6 ns ahead of the registers and was replaced, as described under SRAM clock pins below.

Leaves drive 8 sinks at most, the skew bound is 0.3 ns, and the 174 trunk nets (122 on cclk, 52 on pclk), which drive tree buffers alone, carry a rule of double width and spacing. The trees hold 898 buffers on cclk and 334 on pclk.

.. list-table::
   :header-rows: 1

   * - Distance between tree buffers
     - cclk insertion, slow (ns)
     - pclk insertion, slow (ns)
     - cclk levels
     - Hold buffers after the tree
     - Sign-off setup, hold (ns)
   * - 150 um
     - 1.80 to 2.36
     - 2.38 to 2.82
     - 25
     - 750
     - not run
   * - 200 um
     - 2.02 to 2.50
     - 1.95 to 2.27
     - 17
     - 376
     - 3.170, 0.070
   * - 400 um (kept)
     - 1.27 to 1.66
     - 1.22 to 1.46
     - 11
     - 314
     - 3.238, 0.075
   * - 800 um
     - 0.76 to 1.68
     - 0.50 to 1.48
     - 8
     - 393
     - not run

Insertion here runs from the earliest early arrival to the latest late one over all sinks, SRAM pins included, so the 5% derates widen it. At 800 um some sinks arrived far ahead of the rest, so 400 um was kept. The table below gives the insertion and skew of the final layout by the same measure. The sign-off command measured 1.404 ns of mean cclk arrival and 1.313 ns on pclk at the slow corner, a clock skew of 0.140 ns, port registers within 0.107 ns of their mean and a largest clock slew of 121 ps at the typical corner. Both clocks stay far below the ceilings of 5.1 ns (cclk) and 4.6 ns (pclk) from the block port, and below the skew limit of 0.6 ns, which leaves the top its trunk to the four ``cclk`` pins.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion after the tree (ns)
     - Skew after the tree (ns)
     - Insertion after routing (ns)
     - Skew after routing (ns)
   * - cclk
     - slow
     - 1.271 to 1.661
     - 0.390
     - 1.236 to 1.555
     - 0.319
   * - cclk
     - fast
     - 0.558 to 0.741
     - 0.183
     - 0.532 to 0.668
     - 0.136
   * - pclk
     - slow
     - 1.223 to 1.460
     - 0.237
     - 1.181 to 1.430
     - 0.249
   * - pclk
     - fast
     - 0.523 to 0.638
     - 0.115
     - 0.496 to 0.602
     - 0.106

``scan_en`` reaches every scan flop through a buffer tree of 20 levels with a largest fanout of 8.

SRAM clock pins
---------------

The flat clock figures of the top missed the cclk skew at the slow corner, 0.770 ns against the limit of 0.6 ns. The write clock of ``u_line_buffer0`` and both clocks of each coefficient macro arrived at 2.152 to 2.200 ns in the four partition copies, against 2.620 to 2.905 ns for the partitions' registers. The partition timed alone showed the same. An earlier version of this record said that every SRAM clock pin arrives 0.03 to 0.09 ns after the mean of its clock's registers. That was measured on the layout of the run above and was not measured again when the partition was synthesized and routed anew. In the new tree the builder had filled 333 of the 336 cclk leaf nets to the fanout limit of 8, so the join found room only on a few nets far from the pins (402 to 1,332 um). Three pins went onto ``clknet_leaf_1_cclk``, which the join took for a leaf because it drives a clock gate, although it also drives a tree buffer and sits high in the tree:

.. code-block:: none

   u_line_buffer0.u_macro/A_CLK net clknet_leaf_1_cclk arrival 0.853436 loads ... sg13g2_buf_8 sg13g2_slgcp_1
   u_line_buffer1.u_macro/A_CLK net clknet_leaf_139_cclk arrival 1.521972 loads ... sg13g2_sdfrbpq_1

The write clock of ``u_line_buffer2`` went onto a leaf 1,332 um away, and that wire also failed the sign-off clock slew (``slew/func/typ_1p20V_25C: 168.94 ps (at most 150)``, 7 registers on ``clknet_leaf_140_cclk``).

Each SRAM clock pin now gets a buffer of its own (``sram_clock_cclk_N``, ``sram_clock_pclk_N``). It copies the buffer of a register leaf, is driven by that leaf's parent net and stands beside it, so the pin sees the same tree down to the last stage. The leaf is the nearest one whose loads are all registers, whose mean arrival lies within a quarter of the registers' spread of their mean, and whose parent drives fewer than 8 loads. The wires to the pins run 111 to 509 um. The buffer then takes the size, from the leaf buffer's own up, that brings its pin nearest the registers' mean, counted in shares of their spread at both corners, whichever is larger. Four buffers became ``sg13g2_buf_8`` or ``sg13g2_buf_16``. The clock tree stage stops if an SRAM clock pin arrives outside the spread of its clock's registers after the tree or after repair, late at the slow corner and early at the fast one, and the finishing stage checks the same on extracted wires.

A first version sized the buffers by the slow corner alone. It met the check there, but in the flat figures the SRAM pins of ``u_partition1`` arrived at 1.135 ns at the fast corner, 5 ps ahead of the earliest cclk register (1.140 ns), so both corners are now counted. The flat figures of the final layout still put one write clock per copy 0.5 ps ahead of the earliest register at the fast corner (Top clock trees and routing, Flat clock figures), because they take the midpoint of early and late arrival where the partition's check takes the early one.

.. list-table::
   :header-rows: 1

   * - Partition alone, routed
     - Before (ns)
     - After (ns)
   * - cclk registers, late at the slow corner
     - 
     - 1.366 to 1.479, mean 1.409
   * - ``u_line_buffer0`` write clock and coefficient A clocks, same
     - 0.853 to 0.871
     - 1.378 to 1.415
   * - other cclk SRAM pins, same
     - 1.514 to 1.616
     - 1.383 to 1.420
   * - cclk registers and SRAM pins, early at the fast corner
     - 
     - 0.501 to 0.556 and 0.512 to 0.530
   * - pclk registers, late at the slow corner
     - 
     - 1.121 to 1.264, mean 1.156
   * - line-buffer read clocks, same
     - 1.219 to 1.288
     - 1.186 to 1.247
   * - pclk registers and SRAM pins, early at the fast corner
     - 
     - 0.411 to 0.470 and 0.443 to 0.465
   * - cclk insertion and skew, slow (earliest early to latest late)
     - 0.744 to 1.616, 0.872
     - 1.151 to 1.479, 0.328
   * - cclk insertion and skew, fast
     - 0.328 to 0.708, 0.380
     - 0.501 to 0.642, 0.141
   * - pclk insertion and skew, slow
     - 0.964 to 1.288, 0.324
     - 0.962 to 1.264, 0.302
   * - pclk insertion and skew, fast
     - 0.412 to 0.540, 0.128
     - 0.411 to 0.530, 0.119
   * - setup and hold WNS, cclk slow
     - 2.992, 0.293
     - 3.379, 0.169
   * - setup and hold WNS, cclk fast
     - 4.140, 0.080
     - 4.263, 0.076
   * - setup and hold WNS, pclk slow
     - 3.489, 0.332
     - 3.572, 0.282
   * - setup and hold WNS, pclk fast
     - 5.223, 0.102
     - 5.266, 0.085
   * - hold buffers, tree and guides
     - 512 and 102
     - 307 and 127

The SRAM clocks of the early branch now arrive about 0.55 ns later, so hold into those macros is harder and setup out of them easier. Hold is still repaired with a margin of 0.1 ns after the tree and on the guides. On the final layout the worst hold into an SRAM is 0.076 ns at the fast corner (both coefficient macros) by the flow's extraction, and 0.064 ns by sign-off, on ``u_registers.request_wdata[19]`` to ``u_coefficient_bank.u_ram0.u_macro/A_DIN[19]``, which is now the partition's worst hold path. Setup out of the macros has at least 3.38 ns. The routed partition keeps its size (2,151.84 x 1,270.08 um) and routes at 57.6% utilization.

Timing
------

After the tree the constraints are read again, so that the port delays count from the new mean arrivals. Setup was then repaired, and hold at both corners with a margin of 0.1 ns (314 hold buffers).

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Setup WNS, tree (ns)
     - Hold WNS, tree (ns)
     - Setup WNS, routed (ns)
     - Hold WNS, routed (ns)
   * - cclk
     - slow
     - 2.994
     - 0.262
     - 2.945
     - 0.223
   * - cclk
     - fast
     - 4.147
     - 0.100
     - 4.250
     - 0.080
   * - pclk
     - slow
     - 3.490
     - 0.139
     - 3.561
     - 0.291
   * - pclk
     - fast
     - 4.939
     - 0.105
     - 5.244
     - 0.088

TNS is 0 for setup and hold on both clocks at both corners, after the tree repair and after routing. The worst setup path after routing runs from ``u_registers.request_addr[3]`` to ``u_registers.cfg_rdata[11]`` (2.945 ns here, 2.659 ns at sign-off), and the coefficient reads into ``u_coefficient_bank.read_data0`` follow at 3.244 ns (3.260 ns at sign-off).

Hold into the SRAMs on the guides
---------------------------------

With the first global routes, hold failed on the register writes into the coefficient macros at the slow corner, where the macro's hold time grows with the input slew that the routes give::

   Startpoint: u_registers.request_wdata[20]$_DFFE_PP0P_
   Endpoint: u_coefficient_bank.u_ram1.u_macro
                               0.938    2.633   library hold time
                                       -0.137   slack (VIOLATED)

Hold is now repaired once more on the guides, inside an incremental global route, before the antennas. In the final run the guides showed a worst hold slack of -0.121 ns on cclk and -0.095 ns on pclk (slow corner), and 99 more buffers brought every end to at least 0.1 ns.

Global and detailed routing
---------------------------

The tracks lie on the cells' grid (0.48 um in x, 0.42 um in y on Metal1 to Metal5, counted from the die corner, as the floorplan makes them). The global router keeps back 0.5 of Metal3 and 0.15 of Metal4 and Metal5. On Metal2 a cut of 0.65 left one gcell edge a track over its cut capacity, in the capture strip under ``u_line_buffer1`` at (1,325, 806) um, with physical tracks still free there. The stage now counts that overflow and stops on it, and Metal2 is cut by 0.5, which leaves no edge over and routes in the same time (2.5 s of detailed routing either way).

.. list-table::
   :header-rows: 1

   * - Figure
     - Metal2 cut 0.65
     - Metal2 cut 0.5 (kept)
   * - global route overflow (tracks)
     - 1
     - 0
   * - global route wire length
     - 2.20 m
     - 2.20 m
   * - detailed route wire length
     - 1.643 m
     - 1.643 m
   * - router markers at the end
     - 0
     - 0
   * - sign-off setup and hold slack (ns)
     - 3.238, 0.075
     - 2.659, 0.074

Antenna repair on the guides, at a margin of 30% below the allowed ratios, placed 1 diode. The detailed router mended 29 more nets by changing layers, and ``check_antennas`` on the final database found no violation. Detailed routing ended with no marker, 1.643 m of signal wire (Metal2 0.387 m, Metal3 0.581 m, Metal4 0.337 m, Metal5 0.339 m) and 231,198 vias. Plain fill cells only (79,917) went into the rows, and the cells and SRAMs then cover 58% of the core.

Sign-off
--------

The first run of the sign-off command on the routed partition read none of it::

   ERROR routing      0 of 1 items passed, 3 s
           error run: openroad exited with 1: [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).

At that time the flow read the kit's technology LEF. Its via rule for the TopMetal1 stripes (``viaTop1Array``) has another name in the platform's LEF, which sign-off reads. A scratch configuration that named the kit's LEF showed the next fault::

   FAIL  electrical   18 of 19 items passed, 108 s
           fail port_buffers: 60 ports meet logic with no buffer or pad between: cfg_addr[10], cfg_addr[11], cfg_addr[4], cfg_addr[6], cfg_addr[7] and 55 more

Every input port now gets a buffer at the start of the clock tree stage, and every output port too while some output lacks one of its own. That also parts ``cfg_rdata[4]`` from ``scan_out[5]``, which shared one net. The flow settings have since moved to the platform's technology LEF, and the partition was rebuilt from synthesis. On the final layout ``signoff run signoff/scaler_partition.toml --only slack,electrical,clocks,routing,antenna --out build/signoff/partition_phys`` gave::

   PASS  antenna      1 of 1 items passed, 20 s
   PASS  electrical   19 of 19 items passed, 102 s
   PASS  slack        42 of 42 items passed, 102 s
   PASS  routing      6 of 6 items passed, 114 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  clocks       16 of 16 items passed, 166 s
   figures: wire_length_um=1.643e+06 period_ns=10 setup_slack_ns=2.659 hold_slack_ns=0.073657
   SIGNOFF PARTIAL scaler_partition (not signed off): 5 passed; ...

.. list-table::
   :header-rows: 1

   * - Run
     - Sign-off
     - Setup slack (ns)
     - Hold slack (ns)
   * - kit LEF, no port buffers
     - DEF unreadable; with the kit's LEF named, electrical fails (60 ports)
     - 3.237
     - 0.092
   * - kit LEF, port buffers
     - 5 groups pass (kit's LEF named)
     - 3.232
     - 0.097
   * - platform LEF, 200 um, Metal2 0.65
     - 5 groups pass
     - 3.170
     - 0.070
   * - platform LEF, 400 um, Metal2 0.65
     - 5 groups pass
     - 3.238
     - 0.075
   * - platform LEF, 400 um, Metal2 0.5 (final)
     - 5 groups pass
     - 2.659
     - 0.074

The worst setup slack fell by 0.58 ns with the Metal2 change, on the register read path named above, and 2.66 ns remain. The shift mode passed too, with at least 6.63 ns of setup slack and 0.074 ns of hold slack, although the flow repairs the functional mode alone.

After the SRAM clock change the same five groups were run on the rebuilt partition (``--out build/signoff/p_phys2``). Before it, the rebuilt partition had failed the clock slew:

.. code-block:: none

   FAIL  clocks       14 of 16 items passed, 106 s
           fail slew/func/typ_1p20V_25C: 168.94 ps (at most 150), u_rgb_to_ycbcr.g_pixel[1].cr_shifted[0]$_DFFE_PP_/CLK; 7 of 5129 pins over
   figures: wire_length_um=1.6501e+06 period_ns=10 setup_slack_ns=2.9748 hold_slack_ns=0.085598

and after it:

.. code-block:: none

   PASS  antenna      1 of 1 items passed, 34 s
   PASS  electrical   19 of 19 items passed, 61 s
   PASS  slack        42 of 42 items passed, 61 s
   PASS  clocks       16 of 16 items passed, 120 s
   PASS  routing      6 of 6 items passed, 120 s
   figures: wire_length_um=1.6445e+06 period_ns=10 setup_slack_ns=3.4036 hold_slack_ns=0.064208

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Before the change
     - After
   * - setup slack, func slow (ns)
     - 2.975
     - 3.404
   * - hold slack, func fast (ns)
     - 0.086
     - 0.064
   * - clock skew (ns)
     - 0.259
     - 0.137
   * - port registers from their mean (ns)
     - 0.214
     - 0.103
   * - largest clock slew, typical (ps)
     - 168.9 (fail)
     - 60.5

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - port buffers, clock trees, repair
     - 13.9 s
   * - global route, hold repair, antennas
     - 1.7 s
   * - detailed route (8 threads)
     - 2.8 s
   * - fill, checks, extraction, reports
     - 1.8 s
   * - GDS merge
     - 4.4 s
   * - picture
     - 2.7 s
   * - sign-off, five groups
     - 168 s

Views
-----

``build/scaler_partition/final.gds`` holds the kit's cell and SRAM layouts under the routed top cell, and all 281 ports (279 signals, VDD and VSS) have their text on datatype 25 and their shape on datatype 2, so no pin shape had to be copied. The abstract script reads the placed database. Run on a copy that reads ``final.odb``, it wrote a LEF with all 281 pins and their antenna figures, and timing views at all three corners. Those views leave the clocks ideal, so the pclk to ``out_de`` arc reads 0.42 ns at the slow corner against 1.66 ns with the built tree. The views of the routed partition need the final database, ``::clock_tree_built`` set before the constraints are read, and extracted wires.

Not checked
-----------

The kit's DRC and LVS decks were not run on ``final.gds``. The trunk rule's double spacing is not checked by sign-off, whose router checker holds those nets to the LEF's own spacing. Power, static IR drop, equivalence of ``final.v`` and the scan shift simulation of the routed netlist were not run. A chain of about 20 buffers that repair built on the reset fanout of ``u_line_writer.reset_hold_n`` meets recovery with 3.76 ns to spare and was left in place. The partition's routed picture is ``doc/images/scaler_partition_routed.png``.

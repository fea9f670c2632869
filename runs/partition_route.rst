Partition clock trees and routing
=================================

The placed partition (``TAPS`` 3, platform technology LEF, chains split six on cclk and two on pclk) was taken through clock trees, timing repair, global and detailed routing, antenna repair, fill and the GDS merge by ``make partition-cts partition-groute partition-route partition-final partition-gds partition-routed-picture``, with 8 threads. Each stage starts from the database of the one before (``cts.odb``, ``groute.odb``, ``routed.odb``, ``final.odb``), and the final DEF is written before anything is extracted. Two repeated runs from the same placement gave the same ``final.def`` byte for byte.

The flow's own figures use the slow corner (cells 1.08 V 125 C, SRAMs slow) and the fast corner (cells 1.32 V -40 C, SRAMs 1.32 V -55 C, since the SRAMs have no -40 C view) in one session, with the functional constraints and their 5% derates. After the tree and at global route the wires are estimated. After routing they are extracted with the platform's rules, one set for both corners, so those slacks are estimates. The sign-off command extracts afresh with maximum RC at the slow corner and minimum RC at the fast one, and its figures are the ones that count.

Clock trees
-----------

The two SRAM clock pins of each coefficient macro and the write clock of each line buffer belong to cclk, and the three line-buffer read clocks to pclk. In a first build with the SRAM pins among the sinks, they got leaf buffers of their own, arrived 0.2 to 0.3 ns before the latest registers and raised the skew of the cclk tree from 57 to 214 ps. They are now taken off the clock nets for the tree build and then joined to the register leaf net that passes nearest, with room for one more load. Nine of the ten pins are 29 to 126 um from that leaf, and the write clock of ``u_line_buffer2`` is 395 um away, because few cclk registers stand under the east line buffer. After routing every SRAM clock pin arrives 0.03 to 0.09 ns after the mean of its clock's registers (slow corner, mean 1.371 ns on cclk and 1.298 ns on pclk).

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

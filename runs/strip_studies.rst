Strip studies
=============

The specification sizes the top's strip at 58% starting utilization and does not allow widening it to relieve congestion. The current layout has the strip at 30% (``runs/top_place.rst``), so its die of 12,955,000 um2 misses the outline goal of 12,210,000 um2. These studies placed the top at 58% (strip 156.48 um wide, die 2,362.56 x 5,163.48 um = 12,198,000 um2, inside the goal) and judged each idea at global route, from the synthesized netlist of the RTL with the link-side stream reset, with the partition views of the routed partition. Each study is one command, ``make strip-study STUDY=name`` with the settings named below, which runs the floorplan, power grid and placement stages in ``build/strip_studies/name`` and ends with the global route of the placement stage. Slacks are the placement stage's estimates at the slow corner with ideal clocks. Studies 2 to 11 routed signals on Metal1 to TopMetal1 (``flow/top/strip_studies/layers.tcl`` and ``layers_metal2.tcl``), where sign-off accepts signals only up to Metal5, since TopMetal1 carries the grid. TopMetal1 gave them about 60 vertical tracks, so their figures overstate what sign-off could accept. Study 12 in the section Release 1.1 repeats study 11 on Metal1 to Metal5 as the baseline for the later studies.

Cause
-----

``scripts/strip_cuts.tcl`` counts the nets whose pins lie on both sides of a horizontal cut through the strip, labelled by the unit that drives them (traced back through logic to a register) and the units that they reach. On the placement at 58% with the current flow, about 700 nets cross the middle of the strip:

.. code-block:: none

   source>sinks                    600  1300  1950  2600  3250  3900  4550
   demux>part                       19   123   124   124   114   108    36
   part>reg_port                    33    21    54    53    65    66     8
   reg_port>part                    46    46    47    47    46    45     0
   unpacker1>unpacker1               0    42    54    59    64     0     0
   unpacker3>unpacker3               0    35    49    52    19     0     0
   unpacker0>unpacker0               0    26    31    45    50     0     0
   link_fifo>link_fifo              19    16    16    16    16    22    16
   unpacker2>unpacker2               0    23    33    31    31     0     0
   total                           295   559   673   703   647   421   249

A strip of 156.5 um has 326 tracks on each of Metal2 and Metal4, about 650 in all before cell pins take their share. The broadcast word bus and the configuration buses (about 230 wires) must run from the south partition's pins to the north one's in any floorplan. The rest comes from the unpackers. At 58% the strip is full, so every unit is stretched along it. ``link_fifo`` follows the partitions' pin order bit by bit over most of the strip, the arbiter and the unpackers' held words follow it, and each unpacker's pixel packing then spans up to 1.4 mm.

Studies
-------

.. list-table::
   :header-rows: 1
   :widths: 28 10 10 10 10 10 10 12

   * - Study (settings)
     - Metal2 use
     - Metal4 use
     - Die over 100%
     - Tightest gcell
     - lclk slack (ns)
     - cclk slack (ns)
     - Most nets across a cut
   * - reference, as the current flow at 58% (``base``)
     - 126.1%
     - 68.8%
     - 3.5%
     - 138%
     - +0.789
     - +1.966
     - 703
   * - 1, wiring split (``STUDY_LAYERS=flow/top/strip_studies/layers.tcl``)
     - 63.2%
     - 62.4%
     - 3.2%
     - 128%
     - +0.789
     - +1.966
     - 703
   * - 2, datapath by bit (``STUDY_PLACE=flow/top/strip_studies/bands_place.tcl`` and the layers of 1)
     - 93.5%
     - 81.9%
     - 7.2%
     - 321%
     - -2.397
     - +1.786
     - 890
   * - 3, each unpacker whole (``STUDY_PLACE=flow/top/strip_studies/unpackers_place.tcl`` and the layers of 1)
     - 95.0%
     - 83.1%
     - 18.8%
     - 1,065%
     - -8.559
     - +1.737
     - 1,633
   * - 4, units in data-flow order (``STUDY_PLACE=flow/top/strip_studies/order_place.tcl STUDY_LINK_HEIGHT=4650`` and the layers of 1)
     - 77.6%
     - 71.5%
     - 4.4%
     - 324%
     - +0.442
     - +1.375
     - 836
   * - for comparison, the current 30% strip with the current settings, netlist before the stream reset
     - 56.9%
     - 45.2%
     - 0.1%
     - 106%
     - 
     - 
     - 

Pictures of each placement at 58% are in ``runs/images/strip58_*.png`` (made by ``scripts/strip_map.py``): the strip is cut into six bands drawn side by side, south on the left, registers coloured by unit and the gcells over capacity in red.

1. Wiring split. The flow gives global routing only 35% of Metal2, which keeps detailed routing fast on this kit but halves the strip's vertical capacity. From the track model, 90,806 signal pins in 861,000 um2 of strip are about 5.5 pins in each 7.2 um gcell, which has 15 Metal2 tracks; pin access takes about a tenth of them, so the study left 70% of Metal2 to global routing, 70% of Metal3 and 85% of Metal4, Metal5 and TopMetal1, and let signals use TopMetal1 between the strip's supply stripes. Metal2 fell to 68% of its larger capacity, but the middle of the strip stayed over (3.2% of the die), because about 700 nets cross it against about 650 tracks, part of which the pins take. On the netlist before the link-side stream reset (two registers fewer), the same settings at 30% and 35% had 0.4% of the die over with a tightest gcell of 112% and 114%, against 0.1% and 106% with the flow's settings, so they are not taken into the flow.
2. Datapath by bit. Bits 24p + c of a word share band c (25 bands along the strip), and every register that holds such a bit in the unpackers, the arbiter, the FIFO and the demux joined its band, with the logic cones that feed one band only (368,610 um2 in all). Regions are closed to other cells here, so the bands took the west 80% of the strip. Crossings rose to about 900 over most of the strip: the unpackers' load, select and push controls and the slot data reach every band, and their buffer trees cross every cut.
3. Each unpacker whole. Each unpacker with its cones was held in a region of 500 um at the link pins. Its internal nets became short, but ``link_fifo`` and the demux still followed the partitions' pins over the strip, so all four words (512 wires) ran from the unpackers to them, and the crossings at the regions' ends rose to 1,633.
4. Units in data-flow order. ``reg_port``, a free band for the framer and the slot map (with the link pins moved beside it), the four unpackers, the arbiter, ``link_fifo`` and the demux were stacked north to south in regions over 85% of the strip's width, the east 15% left for repair and clock buffers, which join no region. Within ``link_fifo`` and below it the crossings fell to 463 to 490. In the unpackers they stayed at 773 to 836, because the words of the unpackers north of a cut pass it on their way to the arbiter (94 to 102 wires for each) on top of the 230 long wires and the slot data.

Result
------

None of the four brings global routing at 58% under capacity, so the top keeps the 30% strip of the current layout and the die area stands in ``signoff/pending`` with its figure. Study 4 shows where the rest of the demand lies: the tree that selects one of four unpacker words. A chained word bus, in which each unpacker passes the word from its neighbour or puts its own, would leave one 128-bit word at every cut of the unpacker stack, about 500 nets in all at the worst cut, still close to the tracks that the cells leave free. It changes the architecture and needs the review, tests and equivalence of such a change. It was made later, and the section Chained word bus gives its checks and studies.

Chained word bus
----------------

The RTL now passes the unpackers' words along a chain in the order of study 4. Each unpacker holds a ``word_bus_stage`` that puts its queue head on the bus when ``word_pop`` grants it and otherwise passes on the word from the unpacker north of it. Unpacker 0 starts the bus and unpacker 3 hands it to ``write_word`` in ``word_arbiter``, which still computes the grant from the four ``word_valid`` bits. The grant is one-hot, so the bus carries the word that the 4:1 select took before, and the registers, the round-robin order and the contents of ``write_word`` are unchanged. The stage keeps its hierarchy in synthesis, and the netlist holds its four instances (``u_stream_unpackerN.u_word_bus_stage``) wired in a chain. Synthesis gave 19,891 cells and 393,049 um2 against 19,183 cells and 388,926 um2 before (19,828 cells and 392,778 um2 with the read return bus of study 11), so the strip at 58% is 157.92 um wide and the die 2,364.00 x 5,163.48 um (12,206,000 um2, inside the goal).

The change was checked as follows.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Check
     - Result
     - Note
   * - equivalence, synthesized netlist of the new RTL against the old RTL, top with the partitions as black boxes
     - equivalent
     - registers free, replace mode
   * - equivalence, the same netlist against the new RTL
     - equivalent
     - as above
   * - equivalence, the four unpackers and the arbiter in one wrapper, new netlist against the old RTL
     - equivalent
     - as above
   * - the wrapper with bits 0 and 1 of the bus swapped between unpackers 1 and 2
     - not equivalent
     - difference found at ``write_word[0]``
   * - sign-off lock, design and bench of the top, and of the partition with the top testbench
     - pass, 20 of 20 and 16 of 16
     - 0 pixel errors, 2 pixels a clock
   * - partition testbench (``make partition-bench``)
     - pass, 32 of 32
     - the partition's RTL is unchanged
   * - early sign-off run on the synthesized top
     - pass, 4 checks
     - placement not applicable to a netlist

The swapped variant checked on the whole top ended without an answer after 10 minutes, with and without a reset in the job, so only the wrapper shows the check fail. Runs that pair registers by name ended without an answer at both scopes, because the reference names some registers by cell, so no figure rests on them.

The studies below ran on this netlist with the partition views of the routed partition, as the studies above. The settings of each row add to those of the row before it unless it says otherwise. Study 11 adds the read return bus below to the RTL and takes the other settings of study 8.

.. list-table::
   :header-rows: 1
   :widths: 28 10 10 10 10 10 10 12

   * - Study (settings)
     - Metal2 use
     - Metal4 use
     - Die over 100%
     - Tightest gcell
     - lclk slack (ns)
     - cclk slack (ns)
     - Most nets across a cut
   * - 5, chained bus with the placement of 4 and the layers of 1 (``chain_order``)
     - 68.5%
     - 67.4%
     - 3.1%
     - 141%
     - -2.371
     - +1.751
     - 673
   * - 6, grant between unpackers 1 and 2, unpackers at 66% (``STUDY_PLACE=flow/top/strip_studies/chain_place.tcl``, ``chain_grant``)
     - 69.7%
     - 68.8%
     - 3.0%
     - 133%
     - -0.977
     - +1.772
     - 714
   * - 7, partition scan ports beside their partitions (``STUDY_SCAN_BESIDE=1``) and ``repair_timing -setup`` after the placement's design repair (``chain_scan``)
     - 64.9%
     - 66.3%
     - 2.4%
     - 124%
     - +0.047
     - -4.251
     - 662
   * - 8, repair by sizing and pin swaps only (``STUDY_REPAIR=flow/top/strip_studies/bus_sizing.tcl``, ``chain``)
     - 65.8%
     - 66.8%
     - 2.5%
     - 125%
     - +0.292
     - +2.815
     - 668
   * - 9, the placement of 8 with 85% of Metal2 for global routing (``STUDY_LAYERS=flow/top/strip_studies/layers_metal2.tcl``, ``chain_m2``)
     - 57.3%
     - 64.9%
     - 2.9%
     - 124%
     - +0.292
     - +2.815
     - 668
   * - 10, the stack of 8 turned over with the link at the south end (``STUDY_PLACE=flow/top/strip_studies/chain_south_place.tcl STUDY_LINK_HEIGHT=300``, ``chain_south``)
     - 71.1%
     - 69.8%
     - 4.2%
     - 132%
     - +0.479
     - +2.327
     - 718
   * - 11, read return bus ORed beside each partition, its stages held there (``STUDY_PLACE=flow/top/strip_studies/chain_return_place.tcl``, ``chain_return``)
     - 66.5%
     - 67.9%
     - 2.6%
     - 122%
     - +0.476
     - +3.163
     - 605

Study 11 is ``make strip-study STUDY=chain_return STUDY_PLACE=flow/top/strip_studies/chain_return_place.tcl STUDY_LINK_HEIGHT=4650 STUDY_LAYERS=flow/top/strip_studies/layers.tcl STUDY_REPAIR=flow/top/strip_studies/bus_sizing.tcl STUDY_SCAN_BESIDE=1``, and its picture is ``runs/images/strip58_chain.png``. Study 8 was ``make strip-study STUDY=chain STUDY_PLACE=flow/top/strip_studies/chain_place.tcl STUDY_LINK_HEIGHT=4650 STUDY_LAYERS=flow/top/strip_studies/layers.tcl STUDY_REPAIR=flow/top/strip_studies/bus_sizing.tcl STUDY_SCAN_BESIDE=1`` on the RTL of the word bus alone.

5. The bus cut the worst crossing from 836 to 673 and the tightest gcell from 324% to 141%, but lclk missed by 2.371 ns. The path ran from ``queue_count`` of unpacker 1 to the arbiter south of the stack, back north as the grant, and down three stages to ``write_word``, so the grant crossed the stack twice. The bus hops of about 600 um were driven by the cells that synthesis chose (``sg13g2_a22oi_1`` into 0.085 pF, 0.94 ns).
6. The arbiter's ``last`` register got a region of its own between unpackers 1 and 2, and its grant logic followed it, so valid bits and grants run half the stack. The unpackers took the 355 um that the 0.75 regions had left free at the south end, because their cuts carry the most nets. The miss fell to 0.977 ns, all of it in the bus hops.
7. The 48 wires of the partitions' scan chains ran along the strip to the pins south of the link. With each partition's scan ports placed level with its own scan pins they cross the strip instead and left the cut counts. Setup repair with buffers met lclk, but its buffers join no region and were legalized up to 3.5 mm from their nets, so a ``sg13g2_buf_1`` drove 0.77 pF into ``u_partition0/in_data[56]`` and cclk missed by 4.251 ns.
8. Repair by sizing and pin swaps alone (displacement at most 137 um) met both clocks at the placement estimate.
9. More Metal2 for global routing lowered its use but not the share of the die that detailed routing can fill, so the setting was not kept.
10. With the unpackers in the south the configuration wires past them fell, but the pending slot table (189 wires from ``reg_port`` to ``slot_map``) then ran the length of the strip, and the north end rose to 718 nets.
11. In study 8 the four partitions' read data (99 nets at the worst cut) ran to ``reg_port``, which ORed them in the north. The RTL now ORs each partition's return into one 32-bit bus in a ``read_return_stage`` beside that partition, from partition 3 to ``reg_port``. The equivalence check proved the new netlist equal to the RTL before both buses and to the new RTL (top with the partitions as black boxes) and a wrapper of ``reg_port`` and the stages equal to the old ``reg_port``, and failed at ``reg_rdata[10]`` with partition 2's stage left out of the chain. Placed freely, the stages joined ``reg_port`` through the cone search and sat in the north, so the cuts did not change (669 nets, 2.9% of the die over). Held in the east column beside their partitions' read data pins (``flow/top/strip_studies/return_regions.tcl``), the stages left one read bus along the strip, and the worst cut fell to 605 nets. The top testbench passed in the sign-off bench check at both levels on this RTL.

The cut counts of study 8:

.. code-block:: none

   source>sinks                    600  1300  1950  2600  3250  3900  4550
   demux>part                       65   137   136   132   130   127    65
   part>reg_port                    33    33    66    66    99    99   132
   reg_port>part                    46    46    47    47    51    50    24
   slot_map>many                     0     0     0    31    80   106     6
   unpacker3>unpacker3               0     0   138     0     0     0     0
   unpacker0>unpacker0               0     0     0     0     1   126     0
   unpacker2>unpacker3               0     0    47    76     0     0     0
   unpacker1>unpacker2               0     0     0    34    76     0     0
   total                           444   433   526   593   668   631   364

The cut counts of study 11, where the read data of study 8 (``part>reg_port``) has become one bus between the stages:

.. code-block:: none

   source>sinks                    600  1300  1950  2600  3250  3900  4550
   demux>part                       52   133   133   130   128   127    65
   reg_port>part                    46    46    47    47    50    50    25
   slot_map>many                     0     0     0    29    79    90     2
   unpacker2>unpacker3               0     0    53    64     0     0     0
   unpacker1>unpacker2               0     0     0    35    70     0     0
   part>read_return2                33    33     0     0     0     0     0
   read_return2>read_return1         0     0    33    33     0     0     0
   read_return1>read_return0         0     0     0     0    33    33     0
   read_return0>reg_port             0     0     0     0     0     0    33
   total                           427   460   503   580   605   541   258

At the worst cut of study 8 (668 nets in unpacker 1) the broadcast bus, the configuration buses and the slot data take about 390 nets, the chained word about 110, and unpacker 1's own logic about 100, against about 650 tracks less the share of the pins. Study 11 took 63 of them away, but the gcells over capacity stay in unpackers 1 to 3, where each cut still carries 580 to 605 nets beside the unpackers' own pins, while unpacker 0 at 541 nets is nearly clear. Global routing at 58% therefore still leaves 2.6% of the die over capacity, with a tightest gcell of 122%, and the rest of the flow was not run on it. The default flow keeps the 30% strip, and the settings of studies 6, 7, 8 and 11 stay study settings. The routed 30% layout of the other records predates the chained bus and was not rebuilt. With the netlist of the word bus its floorplan gave a strip of 305.28 um in place of 302.88 um.

Release 1.1
-----------

These studies start again from study 11 with signals on Metal1 to Metal5 alone (``STUDY_LAYERS=flow/top/strip_studies/layers_metal5.tcl``, the global-route adjustments of ``layers.tcl`` without TopMetal1), on the RTL of release 1.0. Each row was judged at the global route of the placement stage, as above. ``make strip-budget`` (``scripts/strip_budget.tcl``, on ``build/shelduck_scl/placed.odb`` unless ``BUDGET_DB`` names another database) sets the nets that cross twelve horizontal cuts of the strip, by class, against the Metal2 and Metal4 tracks between the strip's west edge and the partitions. A track counts as closed where a supply wire or via on its layer lies within a row of the cut, and the open tracks are then reduced by the global router's adjustments, 30% of Metal2 and 15% of Metal4, which it keeps for cell pins.

.. list-table::
   :header-rows: 1
   :widths: 28 10 10 10 10 10 10 12

   * - Study (settings)
     - Metal2 use
     - Metal4 use
     - Die over 100%
     - Tightest gcell
     - lclk slack (ns)
     - cclk slack (ns)
     - Nets at the worst cut, usable tracks
   * - 12, study 11 on Metal1 to Metal5 (``m5_chain_return``), strip 157.92 x 5,148.36 um, die 2,364.00 x 5,163.48 um
     - 62.8%
     - 64.4%
     - 2.0%
     - 121%
     - +0.476
     - +3.163
     - 606, 525 (115%)
   * - 13, partitions at 2:1 and the strip fed from its channel (``m5_outline``), strip 170.40 x 4,755.24 um, die 2,554.56 x 4,770.36 um
     - 59.9%
     - 63.1%
     - 2.9%
     - 119%
     - +0.767
     - +3.156
     - 600, 598 (100%)
   * - 14, 13 with a 39.84 um channel beside the strip and two-row channels between the partitions (``m5_channel``), strip 172.32 x 4,709.88 um, die 2,576.16 x 4,725.00 um
     - 61.3%
     - 65.3%
     - 2.0%
     - 114%
     - +0.930
     - +2.414
     - 629, 667 (94%)
   * - default flow of release 1.1, 14 with the clock pins at mid-height, in the release run (``make top-place``)
     - 61.2%
     - 65.2%
     - 2.0%
     - 115%
     - +0.380
     - +3.113
     - 638, 667 (96%)

The global router also counts the gcell edges that exceed its adjusted capacity. Study 12 left 5,579 tracks over on 4,525 edges, study 13 1,818, study 14 10 tracks on 10 edges and the default flow 178 tracks on 177 edges, every one with physical tracks still free. The default flow's own global route after the clock trees left 1 edge over, and 10 after repair, with none short of tracks. The column Die over 100% is the router's own estimate of what detailed routing can fill, which did not follow the overflow from study 12 to study 13.

12. The budget of the baseline at its worst cut (y 3,572 um, in unpacker 1):

    .. code-block:: none

       partition words                 127
       register path                    85
       slot table                      129
       word chain                      104
       within a unit                    64
       ports and scan                   24
       other                            73
       nets crossing                   606
       Metal2 tracks, closed, usable   371, 32, 237
       Metal4 tracks, closed, usable   371, 32, 288

    The three TopMetal1 stripes over the strip (5 um every 50 um) close 32 tracks on each layer with their via stacks from Via1 to TopVia1, nearly a tenth of them.

13. The partition's core took 306 rows, from a 2:1 die, and the fewest sites that hold its area at 53% in them (4,822, for a die of 2,329.92 x 1,171.80 um, 1.988:1). The line buffers then stand 129.05 um apart, so the partition's floorplan check now asks for gaps of at least one halo in place of 38 to 42 um. It was seen to fail (``gaps 20.00 and 238.09 um, under one halo``) on a copy of the placed DEF with the middle line buffer moved west. The partition passed its own sign-off at this outline. The stack shortened by 393 um and the strip widened to 170.40 um at 58.14%, since its width is now rounded down to whole sites so that it never starts below 58%. The strip's rails run on into the channel by 14.40 um, where a VDD and a VSS stripe of 2.5 um on TopMetal1 join them to the TopMetal2 straps, and no stripe stands over the strip. The grid builder laid a stripe pair down the middle of the strip of its own accord, so ``flow/top/pdn.tcl`` takes every shape over the strip but the rails and the TopMetal2 straps off again (7,651 shapes). The first run of this study stopped in detailed placement (DPL-0036), because the free band of 500 um under ``reg_port`` no longer left room for the regions in the shorter strip. The band is now given as its area of 67,100 um2, the same as before. The grid then closed 11 tracks of each layer, all in the channel, and the worst cut fell to 100% of the usable tracks, but the overflow gathered in the channel where the two stripes stand (capacity 13 against 22 elsewhere, x 180 to 187 um).
14. The channel beside the strip was widened to 39.84 um, the most that 40 um allows in whole sites, because its tracks serve the buses that run along the strip, and the channels between the partitions were cut to two rows, since they hold no cells and carry few wires. The die stays inside the goal (12,172,356 um2) and the tracks rose to 442 on each layer. Narrower channel stripes were tried: TopMetal1 has a minimum width of 1.64 um, and at that width the grid builder could not repair the short rows of the east column between the partitions (PDN-0179), so the stripes stay at 2.5 um.

The budget of the default flow in the release run, at its worst cut (y 3,268 um, in unpacker 1):

.. code-block:: none

   cut y (um)                 370    732   1094   1457   1819   2181   2544   2906   3268   3631   3993   4355
   partition words            152    142    142    141    135    132    132    130    128    127    127      0
   register path               51     79     79     81     80     80     80     81     81     81     83     83
   slot table                   0      0      0      1      1     69    108    127    141    142    121    131
   word chain                   0      0      0      0     77    128    111    117    121      0      0      0
   within a unit               24     25     24     30    142     14     73     53     59    132      2     33
   ports and scan               8     13     15     16     15      8     16     20     30     30     22      2
   other                      184    192    193    165     66     68     74     87     78     74     15     15
   nets crossing              419    451    453    434    516    499    594    615    638    586    370    264
   usable tracks              667    667    667    667    667    667    667    667    667    667    667    667
   demand / usable            63%    68%    68%    65%    77%    75%    89%    92%    96%    88%    55%    40%

A run of the same flow before the last changes to the trees, whose partition views differed slightly, placed the strip with 616 nets at its worst cut (92%) and 2 edges over the adjusted capacity, so the placement moves these figures by a few percent from one set of partition views to the next.

The register path (about 50 write wires, 33 read return wires) stays in the strip, and no change of architecture was needed. Its picture is ``runs/images/strip58_release.png``.

The studies' settings became the default flow: the strip at 58%, the partitions at 2:1, the grid fed from the channel, the channels of study 14, the unit regions of study 11 (``flow/top/strip_regions.tcl``, with the free band as an area), sizing and pin swaps after the placement's design repair, each partition's scan ports level with its own scan pins, the link pins 513 um below the north edge beside the framer's band, and the global-route adjustments of 30% on Metal2 and Metal3 and 15% on Metal4 and Metal5 for every stage. The full flow then met five faults, each mended at its cause before the next run:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Fault
     - Cause and fix
   * - ``crst_n`` tree unbalanced at the final check, one load at 13 stages against 12
     - The tree nets that reach partition pins were released at the clock-tree stage for the partition diodes, and setup repair at global route buffered one. They are now held again once the diodes are in, through repair.
   * - ``scan_en`` tree over the fanout limit of 8, four nets at 9
     - A leaf of seven flops and a partition pin gets the partition diode as a ninth load. A leaf with a partition pin now keeps a place free for it.
   * - setup at global route -3.112 ns on ``reg_rdata[12]``
     - A hold buffer that joined no unit region was legalized about 3 mm from its net and drove 0.669 pF. The regions now end with the placement stage.
   * - flat shift-mode recovery -1.723 ns from ``crst_n`` to the lclk reset pins
     - With ``cclk`` and ``crst_n`` beside the link pins in the north, the ``crst_n`` tree took 12 stages to reach the partitions in the south. The clock and core-reset pins moved to mid-height, and ``lclk`` with them, whose insertion had risen to 2.736 ns against 2.7. The miss fell to -0.220 ns.
   * - flat shift-mode recovery -0.220 ns on the same path
     - It passes two trees of about nine stages (``crst_n``, then the lclk stream reset). The trees' drive limit went from 0.15 to 0.10 ns, so longer branches take larger buffers, and the path met. Moving ``lrst_n`` to mid-height as well was tried first and broke functional lclk recovery (-0.598 ns), because the stream reset then crossed the strip twice, so it stays with the link pins.
   * - sign-off shift-mode recovery -0.018 ns on the same path, in the first clean run (flat timing +0.339 ns)
     - Sign-off times the top by the partition views, so its port reference is the mean arrival of the strip's registers, 0.19 ns later than the flat one. The extracted loads of the ``crst_n`` branch were larger than the tree builder's estimate, so its ``sg13g2_buf_4`` repeaters took 0.23 to 0.26 ns each. The drive limit went to 0.07 ns. Sign-off's slack check then passed, with +0.964 ns as the worst slack of the shift mode at the slow corner, and flat shift recovery rose to +1.307 ns.
   * - reset-tree check: the top's cclk reset tree at 18 stages, ``scan_en`` at 15 and ``test_mode`` at 13, against the project's limit of 12, in the same run
     - The trees of the top reach from mid-height to both ends of the 4.7 mm strip and had a repeater every 400 um on every balanced branch. With the larger buffers of the new drive limit, repeaters now stand every 800 um, and the trees came to 10, 10 and 8 stages (the partition's deepest, ``scan_en``, from 11 to 7). Recovery, removal and the flat timing stayed met.

The flow then routed with no overflow short of tracks at global route and no violation after detailed routing, and the project's flat timing, clock and utilization checks passed. The sign-off record of the release run gives the final figures.

Strip studies
=============

The specification sizes the top's strip at 58% starting utilization and does not allow widening it to relieve congestion. The current layout has the strip at 30% (``runs/top_place.rst``), so its die of 12,955,000 um2 misses the outline goal of 12,210,000 um2. These studies placed the top at 58% (strip 156.48 um wide, die 2,362.56 x 5,163.48 um = 12,198,000 um2, inside the goal) and judged each idea at global route, from the synthesized netlist of the RTL with the link-side stream reset, with the partition views of the routed partition. Each study is one command, ``make strip-study STUDY=name`` with the settings named below, which runs the floorplan, power grid and placement stages in ``build/strip_studies/name`` and ends with the global route of the placement stage. Slacks are the placement stage's estimates at the slow corner with ideal clocks.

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

None of the four brings global routing at 58% under capacity, so the top keeps the 30% strip of the current layout and the die area stands in ``signoff/pending`` with its figure. Study 4 shows where the rest of the demand lies: the tree that selects one of four unpacker words. A chained word bus, in which each unpacker passes the word from its neighbour or puts its own, would leave one 128-bit word at every cut of the unpacker stack, about 500 nets in all at the worst cut, still close to the tracks that the cells leave free. It changes the architecture and needs the review, tests and equivalence of such a change, and it was not made.

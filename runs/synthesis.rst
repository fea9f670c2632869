First synthesis
===============

Both levels were synthesized at the slow corner (1.08 V, 125 C) with the functional constraints, by ``make synth-partition synth-top``, and the partition again at ``TAPS`` 3 and 5 from the same sources. The RTL was not yet committed, so the run used a copy of the working tree's ``rtl/`` whose files hash to ``cf8cc30f5f8c`` (SHA-256 of the sorted per-file sums). The top was built with ``scaler_partition`` as a black box. Slacks are those of synthesis, with wires estimated from the technology LEF and ideal clocks, and are estimates until layout.

Cell counts
-----------

Counts include the SRAM macros, the clock gates and the tie cells. The top's count leaves out its four partition instances.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Without buffers
     - Flip-flops
     - Area (um2)
     - Standard-cell area (um2)
   * - partition, TAPS 3
     - 23,011
     - 21,923
     - 4,921
     - 1,393,201
     - 408,166
   * - partition, TAPS 4
     - 24,693
     - 23,386
     - 5,013
     - 1,412,334
     - 427,299
   * - partition, TAPS 5
     - 26,123
     - 24,854
     - 5,105
     - 1,429,229
     - 444,194
   * - top
     - 19,265
     - 17,943
     - 5,380
     - 389,178
     - 389,178

With four partitions and the top the block holds 111,309 cells at TAPS 3, 118,037 at TAPS 4 and 123,757 at TAPS 5. Each step of ``TAPS`` moves the block by 5,700 to 6,700 cells. TAPS 3 comes nearest the 88,000 placed cells of the specification, and still lies 26% over it before layout adds its buffers, so ``TAPS`` alone cannot reach the figure. Against the plan's estimates the partition is 37% larger (18,000 planned, 24,693 at TAPS 4) and the top 20% larger (16,000 planned). Every level lies under its locked cell ceiling (36,000 for the partition, 32,000 for the top). The partition's standard-cell area at TAPS 4 is 427,299 um2 against the plan's 360,000 um2, and the top's 389,178 um2 against the 370,000 um2 that the plan expected after the scan swap. Both figures are from before the scan swap, which adds about 14.5 um2 to each flip-flop (about 73,000 um2 in a partition and 78,000 um2 at the top).

Slack
-----

Synthesis spends spare time on area, so the slack that it reports stays near zero by design. Its own layout estimate met every clock, at TAPS 4 by 0.04 ns on cclk of the partition and by 0.009 ns on lclk of the top. The timing report below, with wire loads by fanout, is stricter.

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Worst setup slack (ns)
     - Endpoint
     - Startpoint
   * - partition, TAPS 4
     - cclk
     - -0.563
     - ``u_horizontal_scaler.position0[28]``
     - ``u_horizontal_scaler.step_double[0]``
   * - partition, TAPS 4
     - pclk
     - 1.623
     - ``u_pixel_side.u_read_phase_loop.stage1_buffer[0]``
     - ``u_pixel_side.u_settings.src_height[0]``
   * - partition, TAPS 3
     - cclk
     - -1.079
     - ``u_horizontal_scaler.position0[28]``
     - ``u_horizontal_scaler.step_double[1]``
   * - partition, TAPS 5
     - cclk
     - -0.681
     - ``u_horizontal_scaler.position0[28]``
     - ``u_horizontal_scaler.step_double[0]``
   * - top
     - lclk
     - 0.379
     - ``u_slot_map.active_table[97]``
     - ``u_link_framer.frame_index[3]``
   * - top
     - cclk
     - 3.145
     - ``u_reg_port.pending_table[121]``
     - ``u_reg_port.addr_q[2]``

The pixel clocks have no path of their own at the top.

Longest paths
-------------

In the partition the ten worst cclk endpoints all lie in ``horizontal_scaler``. The position accumulators ``position0`` and ``position1`` add ``step_double`` in one cycle through a carry chain about 45 gates deep, which takes the whole cycle, and the next paths run from ``fifo_read_pointer`` into ``position1`` and from ``input_buffer.read_pointer`` into ``pixel_gearbox.queue``. Registering the step sum in two halves, or carrying the upper bits a cycle later, would give the accumulator most of a cycle back. The pclk paths end in the read-phase loop's first stage (``stage1_next_step``, ``stage1_buffer``) and in ``source_progress``, with 1.6 ns to spare.

At the top the worst lclk path runs from ``link_framer.frame_index`` through a decoder of the slot index and a chain of inverters, each with a fanout of eight, that carries the decode to the enables of ``slot_map.active_table``. A registered one-hot decode of the slot index would take the chain off this path. Every cclk path of the top has more than 3 ns to spare.

Not checked
-----------

The counts leave out what layout adds (repair, hold and clock tree buffers). Hold is not timed by synthesis. The reset nets are left unbuffered for layout, so recovery paths from the reset synchronizers show several nanoseconds of negative slack in a timing run on the synthesized netlist, which says nothing yet. The equivalence of the synthesized partition with its RTL was proved by the job that the equivalence target writes (scan outputs removed, ``scan_en`` held at 0), in 7 s; the placed netlist was not yet available.

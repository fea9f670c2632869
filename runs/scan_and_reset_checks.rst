Scan shift and reset checks
===========================

The sign-off command does not trace scan chains and does not look for unknown values after reset, so two short simulations of the project's own cover them. Both run in the simulator with the kit's cell and SRAM models. The kit's cell models drive their internal clock and data nets only through their timing checks, so the netlists run with timing checks and path delays off, at zero delay. The recipes are in ``tools/checks.mk``, with the targets ``scan-shift-partition``, ``scan-shift-top``, ``reset-x-partition`` and ``reset-x-top``. The runs in the first tables below were started as ``make -f tools/checks.mk TARGET`` on the placed netlists, before the Makefile included that file. ``make signoff`` now runs all four on the routed netlists (``final.v``), and the section Final run gives their results there.

Scan shift
----------

``scripts/scan_shift_bench.py`` reads a level's scan-inserted netlist and its chain list and writes a testbench into ``build/checks/``. Before it writes anything, it holds the chain list against the netlist: every listed flop must be a scan flop of the netlist, no flop may stand in two chains, every scan flop must stand in a chain, the lengths must match the lists, and the chains must cover every ``scan_in`` bit. At the top, chains 0 to 31 are taken from the partition's list, as chain 8N + k for chain k of ``u_partitionN`` (Interface, Top ports), with ``pclk`` renamed to ``pclkN``. A later netlist of either level is given by ``SCAN_PARTITION_NETLIST``, ``SCAN_TOP_NETLIST`` and the two ``*_CHAINS`` variables.

The bench holds ``test_mode`` and ``scan_en`` at 1 and the resets at 1, drives every clock port with one 40 ns clock and ties every other input low. It shifts three patterns through all chains at once, each for the longest chain's length plus 16 clocks: 0101, then 0011, then independent random bits for each chain. The random bits are then flushed by as many clocks as the longest chain has flops. From clock ``length`` on, every chain's ``scan_out`` must equal the bit shifted in exactly ``length`` clocks earlier, and an unknown value counts as wrong. At the end of each of the three patterns the bench also reads every flop of the list and compares it with the bit expected at its position. The flop check is what finds a chain list out of order, which ``scan_out`` alone cannot show, and it names the first wrong position.

.. list-table::
   :header-rows: 1

   * - Level
     - Netlist
     - Chains
     - Flops
     - Longest
     - Shift clocks
     - Result
     - Wall time
   * - ``scaler_partition``
     - ``build/scaler_partition/placed.v``
     - 8
     - 5,013
     - 685
     - 2,788
     - 8 passed, 0 failed
     - 1 s
   * - ``shelduck_scl``
     - ``build/shelduck_scl/placed.v`` with four copies of the partition's ``placed.v``
     - 38
     - 25,432
     - 975
     - 3,948
     - 38 passed, 0 failed
     - 52 s

The partition's chains hold 607 or 608 cclk flops (chains 0 to 5) and 685 pclk flops (chains 6 and 7). The top adds chain 32 on cclk (507 flops) and chains 33 to 37 on lclk (974 or 975 flops).

Reset from an unknown state
---------------------------

``tb/checks/reset_x_partition_tb.sv`` and ``tb/checks/reset_x_top_tb.sv`` start the level with every register unknown and every reset unknown, assert all resets together 1 ns in, hold each for its minimum length of four cycles of its own clock (Interface, Resets), and release each a quarter period after an edge. All clocks run throughout: cclk at 10 ns, pclk at 12.5 ns in the partition, and at the top lclk at 7.407 ns and pclk0 to pclk3 at 12.5, 20, 40 and 80 ns, each with its own offset. Every other input, ``test_mode`` and ``scan_en`` included, is low. From the release of the resets behind an output, each output is sampled on the falling edge of its own clock for 4 us. A check passes only if it took samples and none was wrong.

.. list-table::
   :header-rows: 1

   * - Output
     - Checks
   * - ``cfg_ack``, ``reg_ack``
     - known, and low since no request is made
   * - ``cfg_rdata``, ``reg_rdata``
     - zero
   * - ``out_de``, ``out_hsync``, ``out_vsync`` and ``outN_*`` alike
     - each known, and all low, since STOP is 1 after ``crst_n`` and holds the output in reset
   * - ``out_pixel``, ``outN_pixel``
     - known, and zero

.. list-table::
   :header-rows: 1

   * - Level
     - Design
     - Result
   * - ``scaler_partition``
     - RTL
     - 9 passed, 0 failed
   * - ``scaler_partition``
     - ``build/scaler_partition/synth.v``
     - 9 passed, 0 failed
   * - ``scaler_partition``
     - ``build/scaler_partition/placed.v``
     - 9 passed, 0 failed
   * - ``shelduck_scl``
     - RTL
     - 27 passed, 0 failed
   * - ``shelduck_scl``
     - ``build/shelduck_scl/synth.v`` with the partition's ``synth.v``
     - 27 passed, 0 failed
   * - ``shelduck_scl``
     - ``build/shelduck_scl/placed.v`` with the partition's ``placed.v``
     - 27 passed, 0 failed

The placed netlists were run by setting ``RESET_PARTITION_NETLIST`` and ``RESET_TOP_NETLIST``. Each run takes under a second.

Faulty inputs
-------------

Each check was shown to fail on a faulty copy made in ``build/checks/faults/`` and run through the same targets with the variables set to the copy. Every run below ended with a non-zero exit from make.

.. list-table::
   :header-rows: 1

   * - Fault
     - Target
     - Lines from the run
   * - partition chain list with flops 100 and 101 of chain 3 swapped
     - ``scan-shift-partition``
     - ``chain 3 cclk length 607 FAIL``, ``flops: 2 wrong in 3 checks, first at position 100 from scan_in``, ``7 passed, 1 failed``
   * - ``SCD`` of flop 1 of chain 0 tied to 0 in the partition's ``placed.v``
     - ``scan-shift-partition``
     - ``scan_out: 1093 of 2182 bits wrong, first after 608 clocks``, ``flops: 915 wrong in 3 checks, first at position 1 from scan_in``, ``7 passed, 1 failed``
   * - DR-3 put back: the ``test_mode`` input of the gate that forms the pixel reset request from ``prst_n``, STOP and ``test_mode`` tied to 0 in the partition's ``placed.v``
     - ``scan-shift-partition``
     - chains 6 and 7 (pclk) ``FAIL``, ``scan_out: 1049 of 2104 bits wrong``, ``6 passed, 2 failed``
   * - reset of ``out_hsync`` removed from ``picture_placer``
     - ``reset-x-partition``, ``reset-x-top``
     - ``FAIL out_hsync known: 320 of 320 samples wrong, first at 53 ns``, ``7 passed, 2 failed``; at the top ``19 passed, 8 failed``
   * - reset of ``cfg_ack`` removed from ``partition_registers``
     - ``reset-x-partition``
     - ``FAIL cfg_ack known: 4 of 401 samples wrong, first at 40 ns``, ``7 passed, 2 failed``
   * - reset of ``reg_ack`` removed from ``reg_port``
     - ``reset-x-top``
     - ``FAIL reg_ack known: 3 of 427 samples wrong, first at 40 ns``, ``25 passed, 2 failed``

The first version of the scan bench read the flops only after the random pattern, and it passed the swapped list, because the two flops happened to hold equal bits. The flops are now also read after the 0101 pattern, in which neighbours always differ. The first version of the reset benches started sampling every output only once the last reset had been released, which at the top is pclk3's, 28 cclk cycles after ``crst_n``. It passed the missing ``reg_ack`` reset, whose unknown value lasts only until the core synchronizer lets go. Each output is now sampled from the release of its own resets.

With the ``cfg_ack`` reset removed in the partition, ``reset-x-top`` still passed. This is correct, because ``reg_port`` takes a partition's acknowledge only while it waits for one, so the unknown value never reaches ``reg_ack``.

Not covered
-----------

* The netlists so far have no clock tree. With one, a zero-delay simulation can let a flop behind more clock buffers capture its neighbour's new value, and a chain would then fail that works in silicon. That has not been tried, because no netlist with a tree exists yet.
* Every clock port gets the same tester clock in phase, as in shift mode. Shift timing between domains and the lockup latches are left to static timing.
* The reset benches assert all resets together. A reset alone, a random start state and a reset in mid-traffic are left to the partition and top testbenches.
* The reset benches never clear STOP, so the pixel pipeline is checked only while it is held in reset.
* The top's scan run used the placement of the top that existed at the time of the run. The top's final netlist has not been checked yet.

Final run
---------

The final ``make signoff`` in a clean clone (run record Final sign-off) ran the four targets on the routed netlists of both levels, ``build/scaler_partition/final.v`` and ``build/shelduck_scl/final.v`` with four copies of the partition's. Scan shift traced every chain at its routed length, and the four-state reset check passed at both levels on the RTL and on the routed netlists.

.. list-table::
   :header-rows: 1

   * - Check
     - Level
     - Chains or outputs
     - Result
   * - scan shift
     - ``scaler_partition``
     - chains 0 to 5 on cclk with 612 or 613 flops, chains 6 and 7 on pclk with 727
     - 8 passed, 0 failed
   * - scan shift
     - ``shelduck_scl``
     - the partition's chains for each copy, chain 32 on cclk with 507 flops, chains 33 to 37 on lclk with 975 each
     - 38 passed, 0 failed
   * - reset from an unknown state
     - ``scaler_partition``, RTL and routed netlist
     - as listed above
     - 9 passed, 0 failed each
   * - reset from an unknown state
     - ``shelduck_scl``, RTL and routed netlists
     - as listed above
     - 27 passed, 0 failed each

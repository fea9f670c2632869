Top testbench times and reset sweeps
====================================

Sign-off allows the top testbench 40 s of simulation for all runs together (``bench.seconds`` in the design description). It measures the sum of the runs' CPU times as Verilator reports them, and the figure was 26.4 to 42.0 s at the top with eleven runs, depending on the load, so a loaded machine could fail sign-off on a time-out. This record covers the work that brought it to 16.6 s with a twelfth run added, the reset sweeps across the clock crossings, and the case for the link-side stream reset.

Every CPU time below is from ``signoff run CONFIG -j 4 --only bench``, each run with its own ``--out`` folder. The "before" runs used an export of the commit before this work, taken back to back with the "after" runs.

Where the time went
-------------------

A profile of ``reset_min`` (``perf record`` on a build of the bench) put about 45% of the time in Verilator's trigger evaluation and active region, 21% in its coroutine scheduler and under 3% in the bench's own processes. The runs are long in simulated time rather than costly per cycle: the simulation runs at 380 to 500 us of simulated time a second, and the reset runs spend most of it waiting for frames of ``restart_80m``, whose source frame lasts 40.8 us.

The causes, in the order they were fixed:

* Waits on an output's clock, vsync or DE were written with the output's number as an index. Verilator inlines every task into the process, and each inlined copy of such a wait became a trigger of its own, 83 in all, each evaluated at every time step. Waits on fixed signals, chosen by a case on the output's number, leave 25. This took about a fifth off every run (``reset_min`` 4.9 s to 3.9 s on one build).
* The reset, ACT, link-loss and bank-swap runs waited for 40.8 us frames. A new case, ``short_frame``, gives a four-line picture from a 4.4 us source frame (32 by 4 pixels, scaled by two to 64, at 80 MHz, over 15 spread slots, lock margin 13 words), and those five runs use it. Bring-up now gives each output the case's own slots moved up by its number, so every stream keeps the slot spacing its window was derived for.
* Six clock processes woke the scheduler once for each edge, four of them together for outputs of equal period. One process now makes every edge (``reset_sweep`` 3.9 s to 3.5 s).
* A register access that follows another at once keeps ``reg_req`` high and starts in the cycle after ``reg_ack``, which saves a cycle of each access (``settings`` 1,455 us to 1,320 us of simulated time).

Sign-off builds the bench's one long process without optimisation. The bench before this work, compiled wholly at ``-O1``, ran ``reset_min`` in 4.87 s against 5.00 s in sign-off's build, so that was left alone.

Shorter frames exposed two races in the bench. After a link outage an output can show a whole frame from before the outage and then a broken one, so the checkers now hold off locking until two source frames have started after the table is armed again. And a frame that starts after V_TOTAL.max lines, without a lock, can show a correct picture by chance while the raster is still converging, so the checkers no longer lock on such a frame. Bring-up also writes every partition before the table is armed: with faster register accesses a source frame of ``restart_80m`` started while partition 3 was being written, and its output needed 17 source frames to converge (first restart at 917 us instead of 225 us).

.. list-table::
   :header-rows: 1

   * - Run
     - CPU before (s)
     - CPU after (s)
     - Simulated before (us)
     - Simulated after (us)
   * - ``workload``
     - 0.762
     - 0.579
     - 279
     - 274
   * - ``restart`` outputs 0 and 2
     - 1.878
     - 1.517
     - 673
     - 642
   * - ``restart`` outputs 1 and 3, with the cut line after
     - 1.822
     - 1.702
     - 672
     - 766
   * - ``resets``
     - 2.408
     - 0.317
     - 919
     - 155
   * - ``reset_min``
     - 5.226
     - 2.848
     - 1,939
     - 1,310
   * - ``reset_sweep`` (new)
     -
     - 3.102
     -
     - 1,501
   * - ``act_change``
     - 1.077
     - 0.153
     - 307
     - 66
   * - ``link_loss``
     - 3.950
     - 0.361
     - 1,517
     - 150
   * - ``bank_swap``
     - 1.661
     - 0.260
     - 592
     - 128
   * - ``collisions``
     - 3.736
     - 2.731
     - 1,445
     - 1,455
   * - ``slot_map``
     - 1.536
     - 1.058
     - 525
     - 535
   * - ``settings``
     - 2.986
     - 1.935
     - 1,455
     - 1,320
   * - all runs
     - 27.042
     - 16.563
     - 10,323
     - 8,302

The table is one pair of top-level runs, ``so_before_1`` and ``so_after_1``, taken back to back on a quiet machine (``rtl_simulation_s`` in the report is the CPU sum). The CPU times move by up to 60% with the load of the host: over four such pairs, the first without the cut line, the top gave 26.4 to 42.0 s before and 16.3 to 23.0 s after, the after-state between 0.49 and 0.62 of the before-state of its pair, and one of the before runs exceeded the 40 s limit. The partition level gave 39.8 s before and 18.6 s after in one pair under load, and 26.9 s and 16.3 s in a quiet pair without the cut line. Simulated time does not depend on the load. ``reset_min`` and ``reset_sweep`` hold 5.9 s of the 16.6 s.

Link-side stream reset
----------------------

``reset_min`` asserts ``crst_n`` for 4 cclk cycles starting in each cclk cycle of the ARM and apply handshake. The bench writes ARM ten lclk cycles ahead of the MTP header that carries ACT, so the request has crossed to lclk when ACT arrives and the copy follows at the end of that MTP. It measures the handshake first, arming once and reading ARM until it clears (42 cclk cycles in the run above), and sweeps from the return of the ARM write to that point. After each step ACT_COUNT and ACT_CONTROL must read 0, the partitions are written again with their coefficient bank swap requested, the slot table is written, and after more than a source frame every swap must still be pending, so no source frame has reached a partition. Then the table is armed, ACT_COUNT must read 1 and every output must show the next frame.

On the RTL before the fix (``rtl/shelduck_scl.sv`` and ``rtl/slot_map.sv`` of the commit before it, in a scratch copy of the tree) the run fails 164 checks:

.. code-block:: none

   538620000 check failed: partition 0 got a source frame before the table was armed: address 1004 read 00000105, expected 00000008 under mask 0000000c
   546520000 reset in cycle 0 of the ARM handshake: 4 checks failed
   ...
   1044090000 reset in cycle 28 of the ARM handshake: 4 checks failed
   1097730000 reset in cycle 31 of the ARM handshake: 4 checks failed
   ...
   1293180000 reset in cycle 42 of the ARM handshake: 4 checks failed
   BENCH FAIL 164 checks failed, first: partition 0 got a source frame before the table was armed

Steps 0 to 28 and 31 to 42 fail on every partition: the link keeps the table that was active before ``crst_n``, or the one being armed, and every partition swaps its bank at the next source frame. Steps 29 and 30 pass, because there the copy took the cleared pending table. After the merge of the fix all 43 steps pass.

Reset sweeps
------------

The sweeps, their windows and the checks after each step are listed in the Shelduck-SCL verification plan, section Resets across clock crossings. The windows around a frame's first word come from a scratch copy of the bench that printed the internal events for stream 0 on ``short_frame``: the word is written into the FIFO 40 ns after its last symbol leaves the link, read 68 ns after, the writer flips its frame toggle at 218 ns, the toggle reaches pclk at 232 to 246 ns and the pixel side takes the frame start at 270 to 275 ns. An UPDATE written at a frame's first word reads as loaded 86 pclk cycles later. ACT_COUNT counted the ACT for link resets from lclk cycle 42 to 44 of the 59-cycle handshake on, depending on the run.

.. list-table::
   :header-rows: 1

   * - Sweep
     - Steps
     - Simulated (us)
   * - ``reset_min``: ``prst1_n`` across the update toggle and across its load
     - 9 and 12
     - 244
   * - ``reset_min``: ``lrst_n`` across the ARM handshake
     - 59
     - 89
   * - ``reset_min``: ``crst_n`` across the ARM handshake
     - 43
     - 764
   * - ``reset_sweep``: ``lrst_n`` across a FIFO word, and across the FIFO start
     - 10 and 11
     - 204 and 196
   * - ``reset_sweep``: ``crst_n`` across a FIFO word, and across the FIFO start
     - 8 and 9
     - 178 and 160
   * - ``reset_sweep``: every reset across a FIFO word
     - 8
     - 178
   * - ``reset_sweep``: ``crst_n`` and every reset across the frame start, partition 2
     - 12 and 12
     - 160 and 178
   * - ``reset_sweep``: ``prst2_n`` across the frame start, ``prst3_n`` across a release
     - 10 and 9
     - 133 and 80

Each new kind of check was seen to fail once, on a scratch copy that was not committed:

.. list-table::
   :header-rows: 1

   * - Check
     - Change
     - Report
   * - no source frame before the table is armed again
     - the RTL before the link-side stream reset
     - ``partition 0 got a source frame before the table was armed``, 41 of 43 steps
   * - ACT_COUNT over a link reset in the ARM handshake
     - ``apply_event`` without ``running_sync`` in ``reg_port``
     - ``ACT_COUNT went from 3 to 4 over a link reset 1 lclk cycles into the ARM handshake``. The first form of this check, which accepted a rise of one at any step, passed this change, and was tightened.
   * - UPDATE not refused in the load window
     - the bench told that no refusal is allowed in the toggle window
     - ``output 1 refused UPDATE with a pixel reset 0 cycles after the frame's first word``
   * - PIXEL_RESET after a pixel reset
     - the bench expecting PIXEL_RESET 1
     - ``PIXEL_RESET after the pixel reset ended: address 4004 read 00000004, expected 00000100``

Both levels pass ``--only bench`` after the changes, and again after the last merge of the main branch (``so_bench_merged``, 16.3 s at the top, and ``so_bench_partition_merged2``, 16.2 s at the partition level; a partition run a minute earlier took 27.9 s, every run about twice as long). The top also passed ``--only bench,coverage,mutants`` (``so_top_bcm_final``): lines 98.6%, branches 95.3%, 27 of 30 mutants caught over all modules and 16 of 20 in control logic, the same as the bench before this work on the same RTL. A first run of that check without the cut line caught 15 of 20 in control logic. The mutant it missed, ``'~frame_complete' stuck at 1`` in the read-phase loop's ``above_window``, had been caught by the cut line of ``link_loss`` on ``restart_80m``. On ``short_frame`` every pair of the last three lines is decided before a cut frame is complete, so the cut line moved into the second restart run, which fails with that mutant on a scratch copy:

.. code-block:: none

   806420000 check failed: output 0: the last line of source frame 16 was cut, and the first correct frame after it shows source frame 18

The survivors are the same as before: over all modules a bit of a luma product, a bit of the constant that clears ``source_progress`` and ``test_mode`` stuck at 1 in the scaler's local reset, and in control logic ``u_stream_unpacker1.active`` never reset and three mutants of the horizontal scaler's stall.

Register port after crst_n and the lower link rate
--------------------------------------------------

The interface document (section Register port) now states when the port takes its first request after ``crst_n``. The bench holds the RTL to it, and covers ``crst_n`` at its minimum with lclk at 81 MHz, which no run did before. The checks are listed in the Shelduck-SCL verification plan, sections Register port after crst_n and Lower link rate. No run was added, because sign-off allows twelve: the reads are part of every ``crst_n`` of ``resets`` and ``reset_min``, and the 81 MHz step ends ``reset_min`` when ``+low_lclk_ns=12.346`` is given, as it is in the bench list of both levels.

The RTL gives the documented figures in both runs:

.. code-block:: none

   123720000 reads across crst_n of 4 cycles: CONTROL at edge 10, 5 in steady state
   124020000 reads across crst_n of 4 cycles: COEF[1][0] at edge 12, 7 in steady state
   1322209000 crst_n for 4 cclk cycles at lclk 12.346 ns, over 3 lclk edges

ID is answered at edge 7 after the release and at edge 2 in steady state. The coefficient read waits 13 cycles as the monitor counts them, which is its bound after the release exactly (8 plus 5), and the longest wait of both runs.

The register monitor used to allow 3 cycles more after ``crst_n``, falling by one each cycle. It now allows the 5 cycles that the document gives, falling by one each cycle until the seventh edge. The old allowance is narrower than the 4 cycles of the scratch run below, which already fails the coefficient read, and a partition read raised in the first cycles after the release failed it too, as noted below under Observations on the design.

The first form of the 81 MHz step wrote ARM before LINK_RESET had cleared on cclk, so the write was dropped and the link carried no stream when ``crst_n`` fell. A scratch RTL that ignores a ``crst_n`` shorter than four lclk edges on the link side passed it. The step now waits for LINK_RESET to read 0 and requires ACT_COUNT to count the ACT, and the same scratch RTL fails it.

Every run passes at both levels on commit 1e6449e. The table gives the top level from ``signoff run signoff/shelduck_scl.toml -j 4 --only bench``, ``so_tb2_top2`` for this commit and, right before it, a run of an export of commit 14a39a1, the commit before this work. The host was loaded during both, so the CPU times are higher than the 16.6 s above and move by up to half between runs: the top gave 17.8 s before the coefficient read was added, 21.6 s on commit fff87ad, and 25.1 s and 24.6 s on commit 1e6449e. The partition level gave 18.6 s (``so_tb2_partition``, every run ``BENCH PASS``). Simulated time does not depend on the load. The reads and the 81 MHz step add 42 us to ``reset_min`` (1,310 us before), and ``resets`` stays at 155 us.

.. list-table::
   :header-rows: 1

   * - Run
     - CPU before (s)
     - CPU after (s)
     - Simulated after (us)
   * - ``workload``
     - 0.754
     - 1.129
     - 274.3
   * - ``restart`` outputs 0 and 2
     - 2.252
     - 2.983
     - 642.0
   * - ``restart`` outputs 1 and 3, with the cut line
     - 2.947
     - 2.364
     - 765.9
   * - ``resets``
     - 0.578
     - 0.563
     - 155.1
   * - ``reset_min``, with the 81 MHz step after
     - 3.755
     - 3.683
     - 1,351.6
   * - ``reset_sweep``
     - 4.522
     - 4.658
     - 1,501.2
   * - ``act_change``
     - 0.145
     - 0.194
     - 66.1
   * - ``link_loss``
     - 0.570
     - 0.593
     - 150.5
   * - ``bank_swap``
     - 0.395
     - 0.436
     - 128.4
   * - ``collisions``
     - 3.742
     - 3.742
     - 1,455.0
   * - ``slot_map``
     - 2.082
     - 1.911
     - 535.2
   * - ``settings``
     - 2.271
     - 2.378
     - 1,319.9
   * - all runs
     - 24.013
     - 24.634
     - 8,345.2

Each new check was seen to fail once on a scratch copy that was not committed (bench of commit fff87ad for the first two rows, 1e6449e for the third; ``resets`` and ``reset_min`` only):

.. list-table::
   :header-rows: 1

   * - Check
     - Change
     - Report
   * - ID held across the release, and in steady state
     - the bench expecting edge 6 and edge 1
     - ``ID read held across crst_n answered at edge 7 after the release, expected 7`` (the message names the documented edge) and ``ID read in steady state answered at edge 2 after the request, expected 2``
   * - CONTROL and COEF[1][0] held across the release, their data, and the 81 MHz recovery
     - the bench expecting 4 cycles late instead of 5, CONTROL 0, the coefficient word with bit 0 inverted, ACTIVE_BANK 0 after recovery, and LINK_STATUS 0 and 3
     - ``CONTROL read held across crst_n answered at edge 10 after the release, 5 in steady state``, ``coefficient read held across crst_n answered at edge 12 after the release, 7 in steady state``, ``partition 0 CONTROL read 00000001 across the release of crst_n``, ``partition 0 COEF[1][0] read 00004000 across the release of crst_n, 00004000 in steady state``, ``partition 0 got no source frame at the lower link rate`` (each partition), ``LINK_STATUS at the lower link rate`` and ``LINK_STATUS after crst_n at the lower link rate``
   * - the monitor's allowance after ``crst_n``
     - the monitor allowing 4 cycles more instead of 5
     - ``register port: no reg_ack within 12 cycles at address 1880`` in both runs
   * - the link side cleared by ``crst_n`` at 81 MHz
     - RTL with the lclk side of ``crst_n`` asserted only after four lclk edges low
     - ``partition 0 got a source frame before the table was armed: address 1004 read 00000105, expected 00000008 under mask 0000000c`` for every partition, at 81 MHz only. ``resets`` and the rest of ``reset_min`` pass with this RTL.

The ACT_COUNT check after the table is armed at 81 MHz was added after these runs and has not been seen to fail.

Not checked
-----------

The FIFO overflow toggle and its echo are not exercised by any run: a word meets a full FIFO only when the core side reads slower than the link writes, which the stated clock periods exclude. Coverage lists the overflow lines of ``link_fifo`` and ``reg_port`` as not reached. Every reset together is swept only across the FIFO word and the frame start, and ``crst_n`` is not swept across the update and status transfers, whose two ends it clears at once. The rise of ALIGNED at SR is not swept. All twelve runs of the final state also passed in the four-state simulator, ``reset_min`` there from unknown values instead of random ones. The reads across ``crst_n`` and the 81 MHz step were run in Verilator only. At 81 MHz only ``crst_n`` is applied, once, at one phase to lclk, and no picture is compared, because the source frame of ``short_frame`` is then longer than V_TOTAL.max lines.

``reset_min`` starts from random register values with Verilator seed 8, and passed with seeds 1 to 3, 5 to 7, 9 and 10. With seed 4 the write-progress assertion in ``pixel_side`` fails on the first pclk edge, before the pixel reset, low from time 0, has reached the unit reset registers through the synchronizer. The same happens with the bench before this work.

Observations on the design
--------------------------

These were seen while the bench was changed. None is fixed here.

* A partition register read requested in the first cycle after ``crst_n`` rises took four cycles longer than in steady state, and the register monitor reported ``no reg_ack within 9 cycles at address 1004`` (scratch run of a probe on ``short_frame``). ``reg_port`` takes no request until four cycles after its two-stage synchronizer has released, and the partition's answer takes five more. The interface document has since given this delay, and the bench checks it (section Register port after crst_n and the lower link rate).
* A source frame that starts while a partition's core-side settings are being written takes some of them and not others. On ``restart_80m`` the output then ran border frames with RATE_MISMATCH for 17 source frames before its lock converged. This follows the specification (core-side settings are taken at the next source frame start, and a late lock is made up by the difference between the source frame and V_TOTAL.min lines in each frame), so the bench now writes the partitions before it arms the table. The integration notes do not yet state that order.
* The write-progress assertion in ``pixel_side`` fires from some random starts (Verilator seed 4) on the first pclk edge, as noted above. Hardware resets the unit registers by level, so this concerns simulation only.

Release 1.2
-----------

The test work of release 1.2 appended phases to seven runs and kept the count at twelve. The table gives each run's simulated time and the Verilator wall time that the top's sign-off bench check reported, in the release 1.1 run (commit ``45208d6``) and the release 1.2 run (commit ``766e8ea``). The release 1.2 run shared the machine with the partition's sign-off checks, so its wall times are inflated: ``settings``, which did not change, took 2.15 s before and 4.44 s after. The phase of ``link_loss`` that checks the padding of a line cut by ``lrst_n`` came after that run and adds 26 us of simulated time (0.05 to 0.12 s).

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated, 1.1
     - Simulated, 1.2
     - Wall, 1.1 (s)
     - Wall, 1.2 (s)
   * - ``workload``
     - 274us
     - 274us
     - 0.982
     - 1.168
   * - ``restart (outputs 0 and 2)``
     - 642us
     - 848us
     - 1.513
     - 3.786
   * - ``restart (outputs 1 and 3, cut line)``
     - 766us
     - 929us
     - 1.761
     - 3.249
   * - ``resets``
     - 155us
     - 226us
     - 0.427
     - 0.800
   * - ``reset_min``
     - 1ms
     - 1ms
     - 5.622
     - 4.698
   * - ``reset_sweep``
     - 2ms
     - 2ms
     - 3.540
     - 5.474
   * - ``act_change``
     - 66us
     - 111us
     - 0.247
     - 0.545
   * - ``link_loss``
     - 150us
     - 222us
     - 0.383
     - 1.161
   * - ``bank_swap``
     - 128us
     - 475us
     - 0.291
     - 1.935
   * - ``collisions``
     - 1ms
     - 1ms
     - 3.665
     - 6.431
   * - ``slot_map``
     - 535us
     - 1ms
     - 1.349
     - 2.310
   * - ``settings``
     - 1ms
     - 1ms
     - 2.153
     - 4.442

Verilator prints simulated time in whole units, so the entries in milliseconds are coarse. Sign-off's ``rtl_simulation_s`` was 21.9 s and 34.2 s for the top and 24.2 s and 30.0 s for the partition level, against the 40 s allowed. The ``slot_map`` phase holds the 1,024-line source and cannot be much shorter, because the read line must pass 1023.

Release 1.3
-----------

The clock gating of release 1.3 left the bench and its simulated times unchanged, but the sum of the runs' CPU times rose over the 40 s allowed: 41.5 s in the top's sign-off bench check and 42.6 s in the partition's, in the release run of ``de03875``, which shared the machine with the other checks. On an otherwise idle machine, ``signoff run signoff/shelduck_scl.toml --only bench`` on commit ``42645e1`` (the same RTL and bench) gave 45.0 s with its default job count and 47 s at ``-j 4``, and the partition's configuration gave 49 s. From these single runs the earlier text concluded that the miss was not an effect of load. The repeats in section `Repeats of the same builds`_ qualify that: on the same machine, idle, repeats of one build differ by up to a fifth in their sum and by up to 60% in a single run, and the sum of the least times of the gated RTL is 33.0 s.

To separate the RTL from the bench, the locked bench was built with the sign-off build command against the RTL of release 1.2 (``f0e8baf``) and against the gated RTL (``42645e1``), and each run was executed with both builds in turn on the same machine. Every run passed with both. CPU times as Verilator reports them:

.. list-table::
   :header-rows: 1

   * - Run
     - RTL of release 1.2 (s)
     - Gated RTL (s)
   * - ``workload``
     - 0.857
     - 1.473
   * - ``restart`` outputs 0 and 2
     - 2.264
     - 4.740
   * - ``restart`` outputs 1 and 3, cut line
     - 2.405
     - 3.712
   * - ``resets``
     - 0.543
     - 0.865
   * - ``reset_min``
     - 4.020
     - 5.126
   * - ``reset_sweep``
     - 3.517
     - 5.501
   * - ``act_change``
     - 0.353
     - 0.638
   * - ``link_loss``
     - 1.137
     - 1.348
   * - ``bank_swap``
     - 1.784
     - 2.955
   * - ``collisions``
     - 3.794
     - 8.312
   * - ``slot_map``
     - 3.619
     - 5.990
   * - ``settings``
     - 2.465
     - 4.712
   * - all twelve
     - 26.8
     - 45.4

The gated RTL takes 1.70 times the CPU of the ungated one for the same simulated time. A profile of ``reset_min`` on the gated build spends its time in the simulator's trigger evaluation and active region, spread over many generated functions, and the active region's trigger vector grew from 5 to 9 words of 64 triggers, because every gated clock is a trigger of its own (151 gates in the block, 56 before). No build option of the sign-off bench is the project's, the locked bench cannot be shortened, and removing gates would undo the power target of this release, so the miss stays open with these figures. The README's earlier figure of about 14% more instructions on the workload run was not measured again here. In CPU time that run takes 1.72 times as long.

Repeats of the same builds
~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench check's figure is the sum of the CPU times that Verilator prints at the end of the twelve runs, each run once. ``scripts/bench_repeat.py`` repeats every run of a sign-off bench folder from the ``.cmd`` file beside its log, one run at a time, and gives each run's least and greatest CPU time over the repeats. It exits 1 when a run fails or its time cannot be read; it was seen to do so on an empty folder and on a command whose binary is missing. ``scripts/bench_gate_variants.sh`` copies the project outside the repository, holds groups of the partition's clock gates open in the copy (a gate then passes its clock unchanged), builds and runs the locked bench there with ``signoff run signoff/shelduck_scl.toml --only bench -j 4``, and repeats the runs five times with ``bench_repeat.py``. Both were run on 2026-12-25 on the RTL of ``c5ac6e3``, which is that of release 1.3, on an otherwise idle machine. The release 1.2 row comes from the same two steps in a scratch worktree that held the ``rtl/`` folder and ``design.json`` of ``f0e8baf``.

.. list-table::
   :header-rows: 1

   * - RTL
     - Sum of least times (s)
     - Sum of greatest times (s)
     - Sign-off's figure for the same build (s)
     - Runs that fail
   * - release 1.2 (``f0e8baf``)
     - 22.2
     - 27.2
     - 29.7
     - none
   * - release 1.3, as it is
     - 33.0
     - 38.7
     - 36.5
     - none
   * - core clock gate held open
     - 32.3
     - 41.8
     - 38.3
     - none
   * - unit gates held open: access, scaler input and pipeline, gearbox queue, converter product, settings load and derive, picture, candidate
     - 28.9
     - 32.9
     - 37.4
     - ``restart`` outputs 0 and 2, ``settings``
   * - SRAM port gates held open (the macros keep their own enables)
     - 29.9
     - 34.0
     - 31.8
     - none
   * - unit and SRAM port gates held open
     - 26.8
     - 30.2
     - 27.8
     - ``restart`` outputs 0 and 2, ``settings``

A single ``signoff run signoff/shelduck_scl.toml --only bench -j 1`` of the release 1.3 RTL on the same day reported 42.4 s, and five repeats of its build gave 32.9 s as the sum of the least times and 40.0 s as the sum of the greatest; one of its runs, ``workload``, took 0.97 to 1.56 s in five repeats outside those. On the least times, the gated RTL takes 1.49 times the CPU of release 1.2 (the 1.70 above came from single runs). The sign-off figure has been above and below 40 s for the same RTL: 36.5 s and 42.4 s on 2026-12-25, 39.8 s in the third release run, 41.5 s in the second.

Of the 10.8 s that the gating added to the least times, the core clock gate accounts for under 1 s, the unit gates for 4.1 s and the SRAM port gates for 3.1 s, 6.2 s together; the top's gates could not be measured this way, since registers there rely on them as their only enable and every run then fails. Holding a gate open in the RTL is not a design change that this release can make: the unit gates carry the enables of their registers, so two runs fail without them, and the SRAM port gates are what keeps the SRAM clock pins still in a stopped partition, whose line buffer write ports and coefficient RAMs are clocked by the ungated cclk. Without them those pins would take every cclk edge while the output is stopped, and the tightest copy's bound of 10% leaves 0.04 mW (1.073 mW against 1.112 mW), which they would very likely use up; that was reasoned from the figures and not measured. The change that would keep both the function and the power is to write the unit banks with register enables on the plain clock and let synthesis insert their clock gates (the synthesis tool's clock gating, listed in ``tools/``). By the unit row that saves at most about 4 s of the least times. It changes ten RTL files of the partition, the synthesis, scan and equivalence steps and both layouts, and draws the mutants of both levels again, so it was not made in release 1.3, and the testbench time stays open.

Release 1.4
-----------

Sign-off's bench check sums the CPU times of the twelve runs, each run once, against the 40 s of the design description. For the release 1.3 bench (commit ``510f80c``) it reported 32.5 s on an idle machine, and three repeats of that build gave 32.5 s as the sum of the least times (``scripts/bench_repeat.py``). The mutants check of the release 1.3 sign-off run counted a run that exceeded its CPU limit as hung, which counts as caught, and four partition mutants were caught only by a time-out or by the watchdog, then at 4 ms for every run:

* draw 30 (``raster_timing.sv:123``, a bit of ``v_count`` stuck at 0 while the raster is stopped), run ``slot_map``: hung.
* draw 5 (``line_reader.sv:46``, ``buffer_b_stage0[0]`` stuck at 0), run ``workload``: hung in the release draw, and in the normal draw caught at 2 ms after 18.9 s by the wait for the last source frame. Outputs 1 to 3 are never correct.
* draw 100 of the control draw (``line_writer.sv:106``, the frame start condition of the line count inverted), run ``slot_map``: the watchdog after 31.3 s, against a limit of 32 s.
* draw 2 (``read_phase_loop.sv:205``, bit 3 of the window sum inverted), run ``collisions``: the watchdog after 35.1 s, because the bring-up wait allowed 72 source frames of ``long_frame`` (11.4 ms) for a lock.

A profile of the twelve runs (the simulated time of each phase and of each wait, from a build with a timestamp at the end of every wait task) showed that nearly all of the simulated time goes to what a check requires: locks and the frames after them, the steps of the sweeps and the restarts. The only wait longer than its check needs was the border window of ``settings``. A ``perf`` profile of ``settings`` spends its time in the simulator's trigger evaluation and active region, spread over many generated functions, so the cost follows the number of clock edges rather than the bench's own processes.

Changes
~~~~~~~

* A failed check ends the run with its BENCH FAIL line. Raster and pixel errors, register protocol errors and link lines started late fail the run at the first cclk edge after they are counted, instead of at its end.
* The wait for the workload's last source frame ends a source frame after the recording ended (308 us from the start of the wait, against 250 us on the design). The bring-up wait of the generated runs allows five source frames instead of the convergence bound. The UPDATE steps of ``collisions`` are bounded by six source frames instead of 2 ms.
* Each run's watchdog is 1.5 times its simulated time on the design, instead of 4 ms for every run.
* The crst_n and every-reset sweeps of ``reset_min`` and ``reset_sweep`` stop the pclk of each stopped output until STOP is cleared. When all four pclks stop, about a fifth of the time steps of ``short_frame`` go (lclk gives 270 edges a microsecond, cclk 200 and the four pclks together 160, of which 40 fall on cclk edges).
* The border-only check of the invalid H_TOTAL in ``settings`` covers 600 pclk cycles instead of 3,000. On the design the invalid raster started 47 frames in the 3,000 cycles (a frame of about 64 cycles, from lines of 3 cycles), so the window still holds nine. The check of LOCK.next keeps 3,000 cycles, which is less than one frame of ``restart_80m``.

Holding the clocks during bring-up as well was tried and dropped. It moved the later timing of ``reset_min`` so that after every reset together output 0 locked on a frame and showed the next one with 192 pixel errors (``1318555000 check failed: output 0: 192 pixel errors after frame lock``). That step arms the table again without holding the outputs for two source frames, as ``link_back`` does after a link outage, so a frame from before the outage can give a false lock. The step was left as it is.

Times
~~~~~

CPU times are the least of three repeats by ``scripts/bench_repeat.py``, taken back to back on the same loaded machine, of the top's sign-off bench folders of ``510f80c`` (before) and ``b6ff0bc`` (after). Simulated times are from the logs of the same folders. Both levels pass ``--only bench`` on ``b6ff0bc``.

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated before (us)
     - Simulated after (us)
     - CPU before (s)
     - CPU after (s)
   * - ``workload``
     - 274
     - 274
     - 0.98
     - 1.00
   * - ``restart`` outputs 0 and 2
     - 848
     - 848
     - 3.42
     - 3.31
   * - ``restart`` outputs 1 and 3, cut line
     - 929
     - 929
     - 3.51
     - 3.41
   * - ``resets``
     - 226
     - 226
     - 0.79
     - 0.77
   * - ``reset_min``
     - 1,352
     - 1,352
     - 4.68
     - 4.28
   * - ``reset_sweep``
     - 1,501
     - 1,501
     - 5.60
     - 4.78
   * - ``act_change``
     - 111
     - 111
     - 0.40
     - 0.40
   * - ``link_loss``
     - 248
     - 248
     - 0.93
     - 0.83
   * - ``bank_swap``
     - 475
     - 475
     - 1.74
     - 1.70
   * - ``collisions``
     - 1,488
     - 1,488
     - 4.74
     - 4.59
   * - ``slot_map``
     - 1,080
     - 1,080
     - 3.30
     - 3.72
   * - ``settings``
     - 1,320
     - 1,128
     - 3.55
     - 3.00
   * - all runs
     - 9,852
     - 9,660
     - 33.6
     - 31.8

The same builds gave 32.5 s before on an idle machine and 31.3 s after on the loaded one (``062161e``, which differs from ``b6ff0bc`` only in the watchdog of ``settings``). ``slot_map`` took 3.23 s in that set, so its 3.72 s above is load. The saving is 1.2 to 1.8 s, from ``settings`` (0.5 s) and the held clocks of ``reset_min`` (0.3 to 0.4 s) and ``reset_sweep`` (0.4 to 0.8 s). Sign-off's own figure for the after folder was 40.1 s on the loaded machine, so the bench still exceeds the 40 s of the design description under load, and the 28 s aimed for is not reached. What remains is time that checks need: each shorter wait that was found would have dropped compared frames (the two frames after the restart of output 3 in ``collisions``, the frame after each bring-up lock) or changed a stimulus that a figure or a mutant rests on (the stopped time of the restarts, the four input overflow episodes of ``bank_swap``, the ``long_frame`` raster of ``collisions``).

Mutants
~~~~~~~

``signoff run signoff/shelduck_scl.toml --only mutants -j 4`` and the same for ``signoff/scaler_partition.toml`` were run on ``b6ff0bc``. ``--release`` cannot be combined with ``--only`` (``SIGNOFF ERROR: a release runs every check: drop --only``), so the release draw was not run. Its ``mutated.v`` is identical to the normal draw's, and its ``mutants.csv`` lists the same mutants with the same run commands, so the partition run covers it.

At the top every mutant has the verdict and the catching run of release 1.3 (25 of 30 and 17 of 20 caught, the same survivors), no run hung and none was caught by the watchdog. At the partition one verdict changed (draw 30), and three catches moved from a late wait or the watchdog to an earlier check. No other verdict or catching run changed at either level.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Release 1.3
     - Release 1.4
   * - 30, ``slot_map``
     - hung
     - caught: ``462805000 check failed: output 0: 3 raster errors``, 3.3 s
   * - 5, ``workload`` (hung in the release draw)
     - caught at 2 ms, 18.9 s
     - caught: ``output 1 did not reach source frame 4``, at 332 us, 4.7 s on a machine running at 70 us/s
   * - 2, ``collisions``
     - watchdog at 4 ms, 35.1 s
     - caught: ``output 0 did not show 2 correct frames within 855360 ns``, at 880 us, 7.6 s
   * - 100, ``slot_map``
     - watchdog at 4 ms, 31.3 s
     - watchdog at 1.635 ms, 9.9 s

The partition check passes with 27 of 30 and 15 of 20 caught, as before when the hung run counted, and no run hung. Draw 100 is the one mutant still caught by the watchdog. It stops the lock of ``tall_frame``, whose source frame lasts 539 us, and the specification gives a restarted output three source frames to a correct frame, so a bound from it would end the wait at about 2.7 ms, after the watchdog of ``slot_map`` (1.635 ms).

Not checked
~~~~~~~~~~~

The bound of the UPDATE steps of ``collisions`` has not been seen to fail. When this section's changes were made, the bring-up bound of five source frames and the shorter watchdogs had been seen to hold on the RTL only, with the random start of ``reset_min``. The release 1.4 sign-off run (``make signoff`` on ``16cd526``, with the port checks and the HINIT sweep merged) then passed the gate-level runs of both levels (24 of 24 each, on the synthesized and final netlists from random starts), and ``make power-stopped-rtl`` and ``make power-stopped`` passed there. The stimulus of ``workload`` is unchanged: its run ends at 274,270 ns as before, and the power table of that run equals the one of release 1.3.

Port checks
~~~~~~~~~~~

The register value model, the blank cycle check, the read-back points and the compared lines after the cut line 0 (verification plan, sections Register values, Blank cycles and Frames around the error injections) lengthen the runs by their reads and, in ``link_loss``, by the three compared lines. The simulated end times come from the same builds, ``510f80c`` before and ``a0062e0`` after, with every run passing in both.

.. list-table::
   :header-rows: 1

   * - Run
     - End before (us)
     - End after (us)
     - Added (us)
   * - ``workload``
     - 274.3
     - 274.3
     - 0
   * - ``bank_swap``, ``collisions`` (coefficient words read back)
     - 475.1, 1488.0
     - 504.9, 1517.7
     - 29.7 each
   * - ``link_loss``
     - 248.3
     - 263.9
     - 15.7
   * - the other eight runs
     - 110.9 to 1501.2
     - 120.2 to 1510.4
     - 9.2 each

That is 149 us in all, or about 0.5 s at the runs' rate of 270 to 300 us of simulated time a second. The CPU times could not resolve it. Three repeats of each build with ``scripts/bench_repeat.py``, on a machine shared with other jobs (load about 4.7), gave these sums:

.. list-table::
   :header-rows: 1

   * - Bench
     - Sum of least times (s)
     - Sum of greatest times (s)
     - Sign-off's figure for the same build (s)
   * - ``510f80c``
     - 36.2
     - 44.8
     - 40.3
   * - ``a0062e0``
     - 35.7
     - 40.9
     - 35.3

The repeats of one build differ by more than the added time, as in section `Repeats of the same builds`_, so the cost stays the estimate from the simulated time.

Release 1.5
-----------

The interrupt line ``reg_irq`` was added as a functional change on the release 1.4 databases, and the top testbench now judges it in every cclk cycle of every run (verification plan, section Interrupt line). The stimulus for it was added to eleven of the twelve runs, and the bench keeps its twelve runs. The workload writes no interrupt register. Its end time, 274.27 us, and its 473 register accesses are those of release 1.4, so the power figures that rest on it still hold.

Simulated time
~~~~~~~~~~~~~~

Both builds run the same RTL (commit ``03f443c``, with the interrupt). The bench before the change leaves ``reg_irq`` unconnected. End times and register accesses are from the logs of the sign-off bench folders, and every run passed in both.

.. list-table::
   :header-rows: 1

   * - Run
     - End before (us)
     - End after (us)
     - Accesses before
     - Accesses after
   * - ``workload``
     - 274.27
     - 274.27
     - 473
     - 473
   * - ``restart`` outputs 0 and 2
     - 857.12
     - 858.79
     - 1,084
     - 1,186
   * - ``restart`` outputs 1 and 3, cut line
     - 1,019.60
     - 1,021.36
     - 1,008
     - 1,102
   * - ``resets``
     - 235.11
     - 241.32
     - 1,440
     - 1,552
   * - ``reset_min``
     - 1,360.82
     - 1,362.59
     - 8,781
     - 8,893
   * - ``reset_sweep``
     - 1,510.41
     - 1,507.74
     - 5,751
     - 5,799
   * - ``act_change``
     - 120.17
     - 122.13
     - 972
     - 1,012
   * - ``link_loss``
     - 263.94
     - 270.51
     - 904
     - 985
   * - ``bank_swap``
     - 504.85
     - 511.00
     - 6,248
     - 6,286
   * - ``collisions``
     - 1,517.72
     - 1,519.46
     - 1,135
     - 1,205
   * - ``slot_map``
     - 1,089.65
     - 1,092.58
     - 755
     - 801
   * - ``settings``
     - 1,136.85
     - 1,139.13
     - 3,387
     - 3,276
   * - all runs
     - 9,890.5
     - 9,920.9
     - 31,938
     - 32,570

The 30 us added are 0.31% of the bench. The longest additions are the second link FIFO overflow of ``link_loss`` (3 us of slowed cclk and its recovery), the output restarted in ``slot_map`` and the swap of ``bank_swap`` that now waits for a frame's first word before it is written. ``settings`` makes fewer accesses because the border UPDATE waits for ``reg_irq`` instead of polling STATUS, and ``reset_sweep`` ends earlier because the reads before each link reset move the sweep against the frames.

Processor time
~~~~~~~~~~~~~~

``scripts/bench_repeat.py`` was run on both folders, and then each run of both builds was repeated three times alternately, on a machine that other jobs kept at a load of 4 to 11. Sign-off's own figure is its single pass over the folder, and the two passes ran an hour and a half apart under different loads.

.. list-table::
   :header-rows: 1

   * - Measure
     - Before (s)
     - After (s)
   * - sign-off's figure (``--only bench``)
     - 48.1
     - 38.3
   * - least of three, ``bench_repeat.py``, before then after
     - 35.3
     - 36.8
   * - least of three, alternating
     - 36.7
     - 38.8

The repeats move by more than the change, as in release 1.4, so the cost was also counted in instructions with ``valgrind --tool=callgrind``, which gives the same count for the same binary and inputs whatever the load:

.. list-table::
   :header-rows: 1

   * - Run
     - Instructions before
     - Instructions after
     - Change
   * - ``workload``
     - 5.946 G
     - 5.981 G
     - +0.58%
   * - ``resets``
     - 4.847 G
     - 5.001 G
     - +3.2%
   * - ``restart`` outputs 0 and 2
     - 18.668 G
     - 19.932 G
     - +6.8%

The workload has the same stimulus in both builds, so its 0.58% is the judging of ``reg_irq`` in each of its 27,419 cclk cycles. ``resets`` grew with its simulated time (2.6%) and its 112 more accesses. In ``restart`` the register monitor's process grew by 60 M instructions (about 700 a cclk cycle) of the 1,264 M added, and the rest is spread over the simulator's trigger evaluation and event regions in the same shares as before. The simulated time grew by 0.2% only. The reads and writes before each stop move the stops and restarts against the output frames, and with them how long each output runs at 12.5, 40 and 80 MHz, but the cause was not isolated. The bench stays within the 40 s of the design description on these figures, with as little margin as before.

Mutants
~~~~~~~

``signoff run signoff/shelduck_scl.toml --only mutants -j 4`` on ``e9e1354`` drew 54 mutants and gave the verdicts of release 1.4: 25 of 30 caught over all modules (4 proved equivalent) and 17 of 20 in control logic, in 927 s. One mutant fell in the new interrupt logic, control 95 (``reg_port.sv:343``, the condition of the IRQ_ENABLE write inverted), and ``act_change`` caught it. The survivors are those of release 1.4 under new numbers: all 0, 8, 13, 23 and 28, control 93, 98 and 106, and the open row of ``tb/pending`` stands as it is.

Not checked
~~~~~~~~~~~

The gate-level runs of the bench, the four-state runs and the partition level were not run with this change. PICTURE_LOST raised by a second status bit while another is high, and an event in the edge of its clearing write, are made by no run of this bench.

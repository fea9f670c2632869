Long run of the write count
===========================

Review row R7-1 found that no run had taken the line writer's write count past 2\ :sup:`21` words, so no run had crossed its wrap at 2\ :sup:`22` or restarted an output with the count in its upper half, and that the progress assertion behind the argument for top draw 9 would fail at the first such restart. ``make long-run`` was added to run the partition testbench in the four-state simulator on ``downscale_half`` for 5,467 source frames, which wraps the count twice, with four restarts of the output and ``lock_assertions`` bound. The verification plan, section Long run of the write count, describes the run and its checks.

First run
---------

The first run was made with the long run of commit ``5781637`` and with the write count checker and the progress assertion as they stood before it. It ended with ``RUN FAILED`` and simulator exit 1. Every output frame matched its expected frame, and every restart showed a correct frame from the first source frame after its release. Two checks failed at the releases of restarts 2 and 4, whose counts lay in the upper half:

.. code-block:: none

   72836205000: long run: restart 2: STOP cleared with the write count at 2516620 (upper half), pclk stopped meanwhile, next source frame 1639
   ERROR: tb/partition/write_count_checker.sv:51: decoded write count 0 exceeds the 2516626 words written
   ERROR: tb/partition/write_count_checker.sv:43: decoded write count fell from 0 to 2516630
   ERROR: tb/checks/lock_assertions.sv:22: partition_tb.dut.u_pixel_side.u_lock_assertions: source progress 1677672 words below the frame origin
   source progress partition_tb.dut.u_pixel_side.u_lock_assertions: 6070073 pclk cycles checked, 1487 failures

Both are faults of the checks. After a pixel reset the pixel domain's frame origin is 0 until it sees a source frame start, so the assertion's difference is the count itself, and with the count in its upper half its top bit is set until the first frame start. The testbench's write count checker started judging as soon as the pixel reset ended, while the decoded count still held its reset value of 0, and an upper-half count then looked 2\ :sup:`21` words or more ahead of it. In the lower half both conditions hold by accident, which is why no earlier run saw them.

Fix
---

The assertion now judges the count against the origin only once an origin has been taken after the crossing's reset, and requires before that origin that no output frame counts as locked. The checker waits six pclk edges after a reset, the synchronizer's refill with one edge to spare. The design was not changed.

.. list-table::
   :header-rows: 1

   * - Check
     - Old conditions
     - Corrected
   * - progress assertion, long run
     - 1,487 failures
     - 0 failures, 6,066,230 cycles checked after an origin, 1,487 clamped cycles before one
   * - write count checker, long run
     - 12 failures
     - 0 failures
   * - progress assertion, the twelve runs of ``make bench-assertions``
     - 0 failures
     - 0 failures, 1,991,095 cycles checked, no clamped cycle
   * - long run
     - ``RUN FAILED``
     - pass, 50 s

The run through ``make long-run``, from commit ``a1d57b0`` on:

.. code-block:: none

   words written 8397312, source frames 5467, highest write count 4194303, wraps 2, decoded in the pixel domain 2
   wrap 1 in source frame 2730: compared exactly with the output running
   wrap 2 in source frame 5461: compared exactly as the first correct frame of restart 4
   restart 1: write count 838860 (lower half), first correct frame of source frame 547, source frames to it 1
   restart 2: write count 2516620 (upper half), first correct frame of source frame 1639, source frames to it 1
   restart 3: write count 65548 (lower half), first correct frame of source frame 2774, source frames to it 1
   restart 4: write count 4192870 (upper half), first correct frame of source frame 5461, source frames to it 1
   progress assertion: 6066230 pclk cycles checked, 0 failures, 5463 frame origins, least progress at one 4 words, 3843 cycles before the first origin after a reset, 1487 of them clamped
   simulated 243.0 ms, 5451 output frames checked, 8 settling, 50 s
   pass build/long_run/long_run.log

Top draw 9, applied to a scratch copy of the RTL, passed the same run with every frame exact, although its clamp gave 2\ :sup:`19` on the 1,487 clamped cycles.

Not checked
-----------

The run uses one case (``downscale_half``, LOCK.next 0, pclk 25 MHz), one seed and the partition testbench alone, so the link, the FIFO and the other outputs are not in it. Its restarts keep the case's pclk rate, where the top testbench's restart runs change it. No restart met a frame toggle inside the crossing's settling window, and no output frame started without a lock while the clamp acted. The run was made in the four-state simulator only.

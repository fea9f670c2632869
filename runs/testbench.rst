Top testbench times and reset sweeps
====================================

The top testbench runs at both levels, and sign-off allows 40 s for all of its runs together. Before this work its eleven runs took 30 to 37 s, depending on the load of the machine, so a loaded machine could fail sign-off on a time-out.

Cause and fix
-------------

The reset, link and bank runs now start from the four-line ``short_frame`` case (a 4.4 us source frame, from the reference model) in place of full-size pictures, waits are made on the edges of fixed signals instead of cycle by cycle, the cases' slots are spaced as each stream's window was derived for, and one process makes every clock edge. The per-run times before the change were not kept, so only the total is compared. No check and no case was removed. The twelfth run, ``reset_sweep``, was added for the reset sweeps below.

Times of each run in Verilator, from sign-off's bench check at the top (``signoff run signoff/shelduck_scl.toml --only bench``) on commit ``5fe81ec``, with no other large job on the machine:

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated
     - Wall time (s)
   * - ``workload``
     - 274 us
     - 0.944
   * - ``restart +outputs=5``
     - 642 us
     - 1.784
   * - ``restart +outputs=a``
     - 641 us
     - 1.485
   * - ``resets +base=short_frame``
     - 155 us
     - 0.499
   * - ``reset_min +base=short_frame``
     - 1 ms
     - 3.062
   * - ``reset_sweep +base=short_frame``
     - 2 ms
     - 3.485
   * - ``act_change +base=short_frame``
     - 66 us
     - 0.276
   * - ``link_loss +base=short_frame``
     - 150 us
     - 0.387
   * - ``bank_swap +base=short_frame``
     - 128 us
     - 0.358
   * - ``collisions +base=long_frame``
     - 1 ms
     - 3.700
   * - ``slot_map``
     - 535 us
     - 1.592
   * - ``settings +base=ratio_1080to720``
     - 1 ms
     - 2.139
   * - all twelve runs
     - 
     - 19.7

The bench check itself took 88 s, most of it the Verilator build, which the 40 s allowance does not count.

Reset sweeps
------------

``reset_min`` asserts ``crst_n`` for four cclk cycles in each of the 43 cycles of the ARM and apply handshake, from the ARM write until ARM reads 0. After each step ACT_COUNT and ARM must read 0, no source frame may reach a partition before a table is armed again, and every output must show the next frame. On the RTL before the link-side stream reset, 41 of the 43 steps failed: every partition received source frames with no table armed. ``lrst_n`` sweeps each lclk cycle of the same handshake, and ``prst1_n`` each pclk cycle of the update toggle's crossing and of the load and acknowledge at the frame start. ``reset_sweep`` asserts ``lrst_n``, ``crst_n`` and all resets together in each cycle of the link FIFO's crossing of a frame's first word and of the FIFO's start after a reset, and the pixel resets across the frame start's crossing into pclk. The Shelduck-SCL verification plan, section Resets across clock crossings, lists every transfer and the run that covers it.

Not run here: the bench in the four-state simulator after the last change. Coverage and mutants at both levels are in the final sign-off runs.

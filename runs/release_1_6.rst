Release 1.6
===========

Release 1.6 mends four faults of the RTL of release 1.5 and lays both levels out again by a new run of the flow, with the interrupt of release 1.5 now in ``rtl/``. Each fault has a test in the top testbench that fails on the RTL of release 1.5 (commit ``365a11b``, which is release 1.5's function in ``rtl/``) and passes on the mended RTL. The figures of the release run are in the run record Final sign-off, section Release 1.6.

Restart from any phase of the source frame
------------------------------------------

The raster waited for its first lock after a pixel reset for V_TOTAL.max lines and then ran free, and a lock that came later ended a frame only after V_TOTAL.min lines, so a late first lock was made up by F - V_TOTAL.min lines a frame. V_TOTAL.max is one source frame and a line, but the first lock after a release comes up to a source frame plus the lock point later, two frames with LOCK.next 1. The restart runs of release 1.5 released STOP at one phase of the source frame, so they always gave 1.

``raster_timing`` now waives V_TOTAL.min until a frame has started at a lock (one flop, ``lock_taken``), so the first lock after a pixel reset ends the frame in progress in the cycle that the lock condition gives, in any line. Without a source the raster still runs free after V_TOTAL.max lines. The processing rules, sections Frame lock and Window and lock settings, give the rule.

The restart runs now clear STOP at six phases of the source frame for LOCK.next 0 and six for LOCK.next 1 (cases ``restart_12m5_lock_next`` and ``restart_40m_lock_next`` are new), the first 40 cclk cycles after a source frame's first word, and measure the time from the clear to the end of the first correct frame. On ``365a11b`` both runs fail:

.. code-block:: none

   check failed: output 2 at 12.5 MHz with LOCK.next 1, STOP cleared 0.33 source frames after a first word: no correct frame within 3 source frames

On the mended RTL both pass, and the worst restart is

.. code-block:: none

   worst restart: output 3 at 40.0 MHz with LOCK.next 1, STOP cleared 0.83 source frames after a first word, first correct frame ended 2.96 source frames after STOP was cleared

After a STOP clear or a pixel reset release the output checker takes no raster error until a frame ends short of V_TOTAL.max lines, which the first lock does, because that lock may cut a frame in any line. The raster of the cut frame is therefore not judged, and a cut inside the active area is seen as a frame start only where vsync precedes the active lines, as in every restart case.

The first lock cut the free-running frame in line 2 in ``link_loss`` and four cycles after a V_TOTAL.max end in ``reset_min``, which the checker of release 1.5 refused as a short frame. Both runs pass with the checker above.

The frame's own syncs to its end
--------------------------------

``pixel_settings`` loads the shadow set three cycles before the old frame's last cycle, so that the next frame's derived settings are ready, and the raster took DE, hsync and vsync from the loaded set in every cycle. The last two cycles of the old frame therefore showed the new set's syncs. H_ACTIVE, H_SYNC, V_SYNC, the picture's first cycle and width, SETTING_INVALID for the border and the border colour now take their new values at the end of the old frame's last cycle, behind a clock gate of their own (65 flops in each partition). The bounds, the read-phase loop and the derived settings still use the set loaded three cycles ahead.

The output checker now judges DE, hsync and vsync of every cycle against the frame's own setting, and the ``settings`` run writes three UPDATEs to a running output in mid-frame (V_SYNC over the whole front porch, H_SYNC around the cycle in which the lock ends frames with H_ACTIVE two cycles wider, and its own raster again). The run requires each of the three frame ends to fall where the old and new settings differ in the last three cycles. With items 1 and 3 mended and this one not (``67516d4``) it fails with

.. code-block:: none

   output 1: DE 0 hsync 0 vsync 1, expected 0 0 0, 2 cycles before line 0 of the next frame

SETTING_INVALID with the load
-----------------------------

The acknowledge toggle left on the edge of the load, and SETTING_INVALID of the loaded set was registered one pclk later, so the status synchronizer could show UPDATE_PENDING 0 with the previous set's SETTING_INVALID, for eight cclk cycles at 12.5 MHz. The acknowledge and LOADED now leave one pclk after SETTING_INVALID of the loaded set. The partition's constraints bound the pixel-to-core crossing to 10 ns, less than the shortest pclk period, so any cclk edge that samples the new acknowledge also samples the new SETTING_INVALID. UPDATE_PENDING and UPDATE_DONE now follow the load by two pclk cycles more than in release 1.5.

The register monitor now requires SETTING_INVALID of the loaded set from the first STATUS read that shows UPDATE_PENDING 0, and the ``settings`` run alternates VSTEP 0x3FFF and a valid VSTEP on output 0 at 12.5 MHz, reading STATUS back to back. On ``365a11b`` it fails at the first load, in the simulator and in sign-off's bench at both levels:

.. code-block:: none

   register port: read of 1004 returned 00000004, expected 00000020 under mask 00000020 (SETTING_INVALID of the loaded set with UPDATE_PENDING clear)

The link FIFO's read side on lrst_n
-----------------------------------

``lrst_n`` AND ``crst_n`` drove the cclk reset synchronizer of ``link_fifo``, whose output cleared the read pointers, the write pointer's read-side synchronizer stage and the overflow detector asynchronously, while ``stream_demux`` and the register port, reset by ``crst_n`` alone, sampled ``read_valid``, ``read_word`` and ``overflow`` on every cclk edge. A fall of ``lrst_n`` shortly before a cclk edge could load a delivered or torn word, or set FIFO_OVERFLOW with no overflow.

The read side is now reset by ``crst_n`` alone. ``lrst_n`` reaches it through a two-stage cclk synchronizer, whose output holds ``read_valid`` and ``overflow`` low and clears the read pointers and the overflow detector on cclk edges. The write pointer and the overflow toggle, which ``lrst_n`` clears asynchronously on the write side, pass a third cclk stage, so that the hold is in place before a pointer torn by that clear can be seen. The cost is 8 flops and one cclk of latency through the FIFO. Words that the FIFO already held can still be delivered at the cclk edges before the hold takes effect, the first two edges after ``lrst_n`` falls, or three where the synchronizer's first stage resolves late. They are whole words. The top's sign-off configuration lists the new synchronizer with its reason.

A zero-delay simulation cannot show this fault, since every register clears in the same instant, so no test in the testbench fails before the mend. The crossings report of sign-off (``signoff run signoff/shelduck_scl.toml --only crossings``) shows the change. On ``365a11b`` ``lrst_n`` reaches the cclk reset synchronizer of the read side:

.. code-block:: none

   func	lrst_n	asynchronous	u_link_fifo.u_reset_sync1.stage1	cclk	reset/lrst_n
   func	lrst_n	asynchronous	u_link_fifo.u_reset_sync1.stage2	cclk	reset/lrst_n

After the mend it reaches no cclk reset pin, and the read side's reset synchronizer takes ``crst_n``:

.. code-block:: none

   func	lrst_n	asynchronous	u_link_fifo.u_sync_2ff6.stage1	cclk	synchroniser/lrst_n
   func	crst_n	asynchronous	u_link_fifo.u_reset_sync1.stage1	cclk	reset/crst_n

The check passed in both runs (8 and 9 items), since it judges the structure of each crossing and leaves reset-domain crossings into running logic to the bench, as its notes say. No other register of a running domain samples logic that a reset of another domain clears asynchronously: the signals from ``lrst_n``-reset logic to the register port and from the pixel domains to the partition registers are single bits through two-stage synchronizers. The write side still clears asynchronously on ``lrst_n``, as it must while lclk is stopped, so a metastable ``write_bin`` at that instant could open an entry's clock gate. The words that the read side can still take after the fall are already stored, and this case is not covered by a test.

After the release run, the interface's section Resets still gave ``lrst_n`` as clearing ``link_fifo`` on both sides under the sentence that every reset is asserted asynchronously, while the specification (Resets, stop and restart) and the integration notes (Resets) already described the synchronous clear of the read side. Commit ``e52f661`` adds to the interface that ``lrst_n`` reaches the read side through a two-stage cclk synchronizer and clears it on cclk edges, so words already in the FIFO can still reach the partitions for up to three cclk edges after ``lrst_n`` falls: two edges, or three where the synchronizer's first stage resolves late. Only that document changed; the RTL, constraints and layout are those of the release run.

Layout by a new run
-------------------

Both levels were laid out from ``rtl/`` by the flow of release 1.4 with the two pins of release 1.5 (``cfg_irq`` at the end of the partition's register group on the west edge, ``reg_irq`` at the end of the top's register group on the north edge). The scripts, patch and configurations of the release 1.5 ECO stay in the tree (``flow/eco.mk``, ``flow/eco/``, ``eco/``, ``scripts/eco_patch.py``, ``scripts/eco_picture.py``, ``signoff/*_eco.toml``, ``designs/*_eco.json``) outside the build and CI, and run at commit ``6c60512``. Two stages changed on the way.

The partition's SRAM clock stage failed on the first run with the interrupt RTL:

.. code-block:: none

   eco cclk slow u_line_buffer1.u_macro/A_CLK: arrival 2.476 ns, +0.059 ns from the mean, OUTSIDE the registers' spread
   eco cclk fast u_line_buffer1.u_macro/A_CLK: arrival 0.921 ns, +0.024 ns from the mean, OUTSIDE the registers' spread
   Error: eco.tcl, 77 2 SRAM clock arrivals, pin and corner, outside the registers' spread after the new routes

The sizing had put that pin at +0.019 ns, but legalizing a resized buffer moved it by 25.9 um and its nets were routed again. The stage now sizes twice: a first pass on the routed wires, and a second on the wires that the first pass left, which resized 16 cells and left every SRAM clock pin within its registers' spread at both corners. Only the second pass must leave no miss.

The top's routed strip came to 75.1% against the project's ceiling of 75% (``make utilization``), 605,888 um2 of cells against 590,467 um2 in release 1.4, with 3,375 hold buffers. 2,007 of them stood on scan inputs of ``link_fifo``, nearly one on each, because hold was repaired on the guides with a margin of 0.18 ns on every path. That margin covers the 0.06 ns that extraction takes at the fast corner and, for the register port only, the offset of flat timing's port reference. Hold is now repaired at 0.12 ns, with the register port's minimum port delays lowered by 0.06 ns for that repair alone.

.. list-table::
   :header-rows: 1

   * - Figure (top)
     - Hold margin 0.18 ns
     - 0.12 ns, register port 0.18 ns
   * - hold buffers at global route
     - 3,231
     - 1,238
   * - strip utilization, routed
     - 75.1% (ceiling 75%, missed)
     - 71.5%
   * - flat hold, cclk, fast corner
     - 
     - +0.083 ns
   * - worst hold after the flow, fast corner
     - 
     - +0.100 ns (lclk), +0.112 ns (cclk)

The partition grew with the mends. Its core is sized at 53% from the synthesized area, so the die came to 2,335.68 x 1,168.02 um (2,328.48 in release 1.5) and the top's to 2,581.44 x 4,709.88 um, both within the outline goals of 2,740,000 and 12,210,000 um2.

A first form of the lclk clock tree with sink clusters of up to 80 um in diameter, tried against the strip's 75.1%, gave 1,545 lclk buffers against 999 and 76.3%, and was dropped.

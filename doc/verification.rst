Verification plan
=================

The block is verified at the top by one self-checking testbench, ``shelduck_scl_tb``, written from the Shelduck-SCL specification, the Shelduck-SCL interface document and the Shelduck-SCL processing rules. Sign-off builds it in Verilator and runs it once for each entry of the bench list in the design description, at both levels: the partition is tested where it stands in the top. Every run must end with ``BENCH PASS``. The bench also runs in the four-state simulator, and the run record Top testbench times and reset sweeps says which runs were tried there. The partition also has a testbench of its own, run outside sign-off, which this document does not cover.

Testbench
---------

.. list-table::
   :header-rows: 1

   * - Module
     - Role
   * - ``shelduck_scl_tb``
     - clocks at the stated periods, the four resets, the register driver, bring-up and the runs
   * - ``link_source``
     - the main link: either a recorded link of a case, or MST streams generated from a case's source pictures with the four-lane pixel mapping, fill, SR and ACT headers, line timers and cut lines
   * - ``register_monitor``
     - the register port protocol: one acknowledge for each request, a request held until it is answered, ``reg_rdata`` zero outside ``reg_ack``, no ``reg_ack`` during ``crst_n`` and an answer within 8 cycles, with up to 5 more for a request raised before the port takes requests after ``crst_n`` (see `Register port after crst_n`_)
   * - ``output_checker``, one for each output
     - raster timing against the loaded setting and every active pixel against the reference model's expected frames
   * - ``shelduck_scl_tb_pkg``
     - register map, reset values and sizes

The reference model writes every case (source pictures, link, register writes and expected frames) into the case folders, and the bench reads them with ``$readmemh``. A generated run gives all four outputs stream 0 of one case. Each output takes the case's own slots moved up by the output's number, so every stream keeps the slot spacing that its window was derived for.

An output checker compares each output frame with every source frame of the case and locks on the first one that matches exactly. From then on each frame must show the next source frame, and every pixel that differs counts as an error. A checker does not lock on a frame that started after V_TOTAL.max lines, because such a frame starts without a lock and its picture is not expected to be correct. While the bench holds an output it does not lock at all. A link outage holds every output until two source frames have started after the table is armed again, since a frame shown in the meantime may be a whole one from before the outage. Raster timing is checked in every frame, locked or not.

Every run ends by requiring no raster error and no pixel error after lock on any output, no register protocol error, no line that the link source could not start in time and at least one compared frame. Between resets the bench checks that an output in reset drives its pixels, DE and syncs low.

Runs
----

Generated runs bring the block up in the same order. Every reset is applied, the register map is read back against its reset values, each partition is written with STOP still set, the slot table is written and armed, ACT is sent, the outputs are started and every output must show two correct frames.

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - Content
   * - ``workload``
     - ``workload``
     - the recorded link of four streams at four scales, sustained, with the throughput figure
   * - ``restart`` (outputs 0 and 2, then 1 and 3)
     - ``restart_80m``
     - each output stopped mid-frame in three orders and restarted at 12.5, 40 and 80 MHz, while the others stay exact, and in the second run a last source line cut short, so that the pairs of the last three lines are decided after the frame is complete
   * - ``resets``
     - ``short_frame``
     - each reset alone in mid-traffic at 8 cycles, and three reads held from inside ``crst_n`` across its release
   * - ``reset_min``
     - ``short_frame``, random start
     - each reset alone at its minimum, the update, ARM and apply handshakes swept, every reset together, and ``crst_n`` at its minimum with lclk at 81 MHz (``+low_lclk_ns=12.346``)
   * - ``reset_sweep``
     - ``short_frame``
     - resets swept across the link FIFO, its start and the frame start's crossing into pclk
   * - ``act_change``
     - ``short_frame``
     - the table rearranged by ACT, ACT with nothing armed, ACT without K on one lane, gaps in ``link_valid``
   * - ``link_loss``
     - ``short_frame``
     - ``lclk`` stopped in ``lrst_n``, border frames, SR without K on one lane, ARM while ``lclk`` is stopped, a last line cut short
   * - ``bank_swap``
     - ``short_frame``
     - coefficient banks read back, swapped, written while active or pending
   * - ``collisions``
     - ``long_frame``
     - UPDATE while pending, a coefficient write to the active bank, a table write while armed, UPDATE while stopped, back-to-back requests
   * - ``slot_map``
     - ``restart_80m``
     - four streams that finish words in the same two link cycles
   * - ``settings``
     - ``ratio_1080to720``
     - every setting bit written both ways, staging without UPDATE, UPDATE of the border, an invalid H_TOTAL

``short_frame`` is a four-line picture from a source frame of 4.4 us, a ninth of ``restart_80m``'s, so that a step of a reset sweep recovers in a few microseconds. Sign-off allows the runs 40 s of simulation together. The run record Top testbench times and reset sweeps gives the time of each run.

Register port after crst_n
--------------------------

The interface document (section Register port) gives the port's first request after ``crst_n`` as taken at the seventh rising cclk edge, so a request raised before then is answered up to 5 cycles later than in steady state. The register monitor allows exactly that: a request first seen at edge k after the release (k = 1 for one raised during ``crst_n``) gets 8 cycles plus 6 - k, and none more from edge 6 on.

Each ``crst_n`` of ``resets`` and of ``reset_min`` is three pulses, each with one read raised inside it and held across its release. The same read is then repeated in steady state.

.. list-table::
   :header-rows: 1

   * - Read held across the release
     - Answer required (rising cclk edges after the release)
   * - ID
     - exactly 7, and ID_VALUE. The steady-state read must be answered at the second edge.
   * - CONTROL of partition 0
     - exactly 5 later than the steady-state read (the take at edge 7 is 5 cycles late, which is also the most allowed), and its reset value 1
   * - COEF[1][0] of partition 0
     - exactly 5 later than the steady-state read, with the same data. This is the slowest access, so it meets the monitor's bound exactly.

Lower link rate
---------------

At 81 MHz the minimum ``crst_n`` of 4 cclk cycles spans about 3.2 lclk cycles, and only the asynchronous assertion of the lclk-side synchronizer (``u_reset_sync2``) clears the stream side of the link. At the end of ``reset_min`` the link retrains: ``lrst_n`` is asserted, lclk is stopped, restarted at 12.346 ns and released, the table is armed once LINK_RESET reads 0 and ACT_COUNT must count it. After the next first word of stream 0, ``crst_n`` is held for exactly 40 ns from 0.5 ns after an lclk edge, so it spans 3 lclk edges. The link side must then be cleared and recover, judged as in the table below for ``crst_n``: ACT_COUNT and ACT_CONTROL read 0, no partition receives a source frame while no table is armed, and after the table is armed ACT_COUNT reads 1 and every partition takes its coefficient bank swap at a source frame within two source frames. LINK_STATUS must read aligned, out of reset and without FIFO_OVERFLOW before and after. The source frame of ``short_frame`` at 81 MHz (7.4 us) is longer than V_TOTAL.max lines (5.9 us), so the outputs stay stopped in this step and no picture is compared at 81 MHz.

Resets across clock crossings
-----------------------------

Each reset is asserted at its minimum length (4 cycles of its clock) in each cycle of every transfer between clocks. A sweep starts from an event that the bench sees at the ports and steps the assertion by one cycle of the reset's own clock. The reference events are the ARM write and the last symbol on the link of the first word of a frame. The ARM handshake is measured in each run by arming once and reading ARM until it clears (42 to 44 cclk cycles, 59 to 61 lclk cycles), and every step of those sweeps comes after an ARM write that is issued ten lclk cycles ahead of the MTP header that carries ACT. The update sweep measures when an UPDATE written at a frame's first word reads as loaded, and covers the 12 cycles before that. The windows around a frame's first word cover the cycles from its write into the FIFO until the read pointer is back, and from the writer's frame toggle until the pixel side has taken the origin, as measured on the RTL.

.. list-table::
   :header-rows: 1

   * - Transfer (synchronizer)
     - ``lrst_n``
     - ``crst_n``
     - ``prstN_n``
     - all together
   * - link FIFO entries and write pointer, lclk to cclk (``u_sync_2ff3``), and read pointer, cclk to lclk (``u_sync_2ff2``)
     - ``reset_sweep``, lclk 4 to 13 after the word
     - ``reset_sweep``, cclk 3 to 10 after the word
     - no end in pclk
     - ``reset_sweep``, cclk 3 to 10 after the word
   * - link FIFO start: ``write_alive`` to cclk and back (``u_sync_2ff0``, ``u_sync_2ff1``), and the FIFO's reset synchronizers
     - ``reset_sweep``, a second pulse lclk 0 to 10 after the first ends
     - ``reset_sweep``, a second pulse cclk 0 to 8 after the first ends
     - no end in pclk
     - not swept
   * - FIFO overflow toggle to cclk and its echo (``u_sync_2ff4``, ``u_sync_2ff5``)
     - not swept
     - not swept
     - no end in pclk
     - not swept
   * - ARM request to lclk (``u_slot_map.u_sync_2ff``), pending table copied at ACT, apply toggle and ARM echo to cclk (``u_reg_port.u_sync_2ff``)
     - ``reset_min``, every lclk cycle of the handshake
     - ``reset_min``, every cclk cycle of the handshake
     - no end in pclk
     - not swept
   * - LINK_RESET and ALIGNED to cclk (``u_reg_port.u_sync_2ff``), and the stream and framer reset synchronizers
     - ``reset_sweep``, the FIFO start sweep, whose second pulse meets the first one's release on its way to cclk (the rise of ALIGNED at SR is not swept)
     - ``reset_sweep``, the FIFO start sweep
     - no end in pclk
     - not swept
   * - frame toggle, frame origin and the first word's step of the Gray write count, cclk to pclk (``u_frame_toggle_sync``, ``u_write_count_sync``)
     - no end in lclk
     - ``reset_sweep``, cclk 18 to 29 after the word, partition 2
     - ``reset_sweep``, pclk 15 to 24 after the word, output 2
     - ``reset_sweep``, cclk 18 to 29 after the word, partition 2
   * - update toggle to pclk (``u_update_toggle_sync``) and shadow set, loaded at the frame start
     - no end in lclk
     - not swept
     - ``reset_min``, pclk 0 to 8 after the word at which UPDATE is written, and the 12 cycles before the load reads back, output 1
     - not swept
   * - acknowledge toggle, loaded, PIXEL_RESET and the status levels to cclk (``u_status_sync``), and the pixel reset synchronizer
     - no end in lclk
     - not swept
     - ``reset_min``, the load window above, and ``reset_sweep``, a second pulse pclk 0 to 8 after the first ends, output 3
     - not swept

Each step is judged as follows.

.. list-table::
   :header-rows: 1

   * - Reset
     - Checked after each step
   * - ``lrst_n``
     - ARM reads 0. In the ARM handshake, ACT_COUNT does not move for a reset in its first half, counts the ACT for a reset after ARM has cleared, and rises by one at most in between. The next ARM is applied and counted once. Outside the handshake sweep, every output shows the next frame once the table is armed again, and LINK_STATUS reads aligned and without FIFO_OVERFLOW at the end.
   * - ``crst_n``, all together
     - ACT_COUNT and ACT_CONTROL read 0. The partitions are set up again with their coefficient bank swap requested, the slot table is written, and after more than a source frame every swap must still be pending, so no source frame has reached a partition with no table armed. The table is armed, ACT_COUNT reads 1 and every output shows the next frame. In the frame start sweeps only partition 2 is set up again and checked.
   * - ``prstN_n``
     - UPDATE_PENDING clears, an UPDATE written before the reset has been taken (in the window after the UPDATE write a reset that reaches cclk first may refuse it), PIXEL_RESET reads 0, and the output shows the next frame. The other outputs are checked throughout.

Cells marked not swept are open. The overflow toggle moves only when a word meets a full FIFO, which the link's word rate cannot cause at the stated clock periods, so no run exercises it. Every reset together clears both ends of every transfer in the same instant, and ``crst_n`` clears both ends of the update and status transfers at once, the pixel end through STOP, so the cycle in which they fall leaves no state behind. These cells are asserted in mid-traffic by ``reset_min`` and ``resets`` but not swept. The four partitions are copies of one block, so each pixel sweep runs on one output. ``reset_min`` starts from random register values with Verilator seed 8. Of seeds 1 to 10, seed 4 makes the write-progress assertion in ``pixel_side`` fire on the first pclk edge, because a reset that is low from time 0 reaches the unit reset registers only through clock edges in simulation.

Bus probes
----------

``make bus-probe`` runs the top testbench in the four-state simulator with two probes bound into ``shelduck_scl``, for the runs ``+test=workload`` and ``+test=collisions +base=long_frame``. The word bus probe checks on every lclk cycle out of reset that ``word_pop`` is one-hot or zero, that it grants only an unpacker whose ``word_valid`` is high, that ``write_valid`` follows a grant by one cycle, and that ``write_word`` takes the granted unpacker's own word. The read return probe checks on every cclk cycle that a partition's ``cfg_rdata`` is zero outside its acknowledge, that ``reg_port`` has at most one partition request outstanding, and that the data and acknowledge at ``reg_port`` are those of the one partition that answers. A run fails on any probe failure, a missing count, a bench failure or a time-out, and the check was seen to fail with a grant moved to the next unpacker, with one stage's acknowledge tied low and with one stage left out of the chain. The counts that it prints show grants to different unpackers on successive cycles (6,750 in ``workload``, 161 in ``collisions``) and reads of one partition directly after an access to another (7 and 31, the closest 4 cclk cycles after the earlier acknowledge).

Mutants and error cases
-----------------------

The mutants check of the release 1.1 run left survivors at both levels, and its coverage left error paths that no run reached. Each survivor below is answered by a stimulus or a check in a named run, or by an equivalence argument. Each new check was applied to a scratch copy of the RTL with its mutant in place, where it failed with the message given, and passed on the design.

Error and status cases
~~~~~~~~~~~~~~~~~~~~~~

Every status and error bit of the interface document is set, read and cleared by some run. The table names the run that does each, and whether the outputs that the bit does not concern are compared meanwhile.

.. list-table::
   :header-rows: 1

   * - Bit
     - Set, read and cleared in
     - Other outputs compared
   * - LINK_STATUS.LINK_RESET
     - ``link_loss`` (1 while the link is lost, 0 after it returned), ``resets``
     - no, every output depends on the link
   * - LINK_STATUS.ALIGNED
     - ``link_loss`` (0 while lost and after SR without K, 1 after the return), ``resets``
     - no, every output depends on the link
   * - LINK_STATUS.FIFO_OVERFLOW
     - ``link_loss``, with cclk slowed (error injection)
     - no, every output loses words
   * - ACT_CONTROL.WRITE_REFUSED
     - ``collisions``
     - yes, all four
   * - STATUS.UPDATE_PENDING, UPDATE_REFUSED
     - ``collisions``
     - yes
   * - STATUS.ACTIVE_BANK, SWAP_PENDING, COEF_DROPPED
     - ``bank_swap``, ``collisions``
     - yes
   * - STATUS.SETTING_INVALID
     - ``settings`` on all outputs, ``bank_swap`` on output 3 alone (H_TOTAL 3)
     - yes in ``bank_swap``
   * - STATUS.RATE_MISMATCH
     - ``bank_swap`` on output 2 alone (WINDOW 0)
     - yes
   * - STATUS.SOURCE_MISSING
     - ``link_loss`` on all outputs, and on output 1 alone with stream 1 paused in its vertical blanking
     - yes for the pause
   * - STATUS.PIXEL_RESET
     - every run at bring-up, ``restart`` (1 while stopped), ``reset_sweep`` (0 after the reset)
     - yes in ``restart``
   * - STATUS.INPUT_OVERFLOW
     - ``bank_swap`` on partition 0, with OUT_WIDTH 1920 (misconfiguration)
     - yes

Both overflows are out of reach within the specification, so their runs inject the error, as follows.

* Link FIFO overflow (``link_loss``). The cclk period is set to 50 ns, five times the specified period, for 4 us while every output is held. The FIFO is then read at 20 M words/s against the link's 38 M words/s of ``short_frame``, so it fills and drops words. FIFO_OVERFLOW must read 1 while cclk is slow and after it is back at 10 ns, must stay 1 after a write of 0x3, and must read 0 after a write of 0x4. Each partition's INPUT_OVERFLOW is then cleared by a write of bit 9, because the draining FIFO can deliver a burst of one stream's words. Every output must show the next frame, and LINK_STATUS must read aligned, out of reset and without overflow.
* Input overflow (``bank_swap``). OUT_WIDTH of partition 0 is written with 1920 for one source frame, against a source width of 32 pixels and so far beyond the scale factor of 4. Every scaled line then ends after 32 words and the writer pads it for 928 cclk cycles, in which the front end stops while the source keeps sending. The buffer fills and drops words until a frame start with the restored OUT_WIDTH is kept, about 46 us. STATUS is read and bit 9 cleared in a loop. The flag must be seen, must never stay clear for more than 6 us between two sightings (on the design the widest gap is 2.58 us, a vertical blanking and the refill after a line), must stay set after a write of 0x1FF and must read 0 after the overflow has ended. This is done four times, and outputs 1 to 3 are compared throughout.

The mutants check drew one survivor in this group.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Run
     - Failing message
   * - partition, all-draw 8, ``rtl/input_buffer.sv:45``, ``write_pointer[2]`` stuck at 0 in ``write_pointer[2:0] == read_pointer[2:0]`` (the logic of ``full``)
     - ``+test=bank_swap +base=short_frame``
     - ``check failed: INPUT_OVERFLOW never set with OUT_WIDTH 1920, episode 0``

The mutant changes ``full`` only when the buffer holds eight words, and then only when bit 2 of the read pointer is 1. Within the bounds of the specification the buffer holds about four words at most, so no run filled it and no run ever set INPUT_OVERFLOW. With the misconfiguration the buffer stays full through each padded line. The read pointer is the count of words taken modulo 16, and on this run the first three episodes find bit 2 at 1 in their padded lines, so the mutant writes over the stored words instead of dropping and never sets the flag. The fourth episode finds it at 0 and behaves as the design does.

The overflow paths that coverage left open are reached by these runs: ``link_fifo`` lines 168 to 171 (the overflow toggle and the pending drop) and ``reg_port`` lines 239 to 241 (FIFO_OVERFLOW set and cleared) by ``link_loss``, and ``partition_registers`` lines 364 to 367 (INPUT_OVERFLOW set and cleared) by ``bank_swap`` and ``link_loss``.

Resets and test mode
~~~~~~~~~~~~~~~~~~~~

Horizontal scaler stall and products
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Read-phase loop branches
~~~~~~~~~~~~~~~~~~~~~~~~

Frame lock and settings
~~~~~~~~~~~~~~~~~~~~~~~

Design review
=============

The plan was reviewed before design work by working concrete cases through it: ordinary operation, limits, errors and mode changes, and the area, timing and power budgets. Each finding below was shown with a failing case, and the plan was fixed where a fix is listed. A second round of cases on the plan (R2 rows) was taken into the specification before the units concerned were written. A third round (R3-1 to R3-4) was taken on the signed-off design, and the specification change that R3-1 needed was reviewed on its own from the requirements and the changed text (R3-5 to R3-8). The last column names the test or run that covers the finding, or says that none exists yet. Rows R4-1 and R4-2 record the chained word bus and the read return bus, changes of the architecture made after the third round, with the cases that called for them and their checks. Rows R5-1 to R5-4 are findings on release 1.0. A fourth round (R5-5 to R5-12) was taken on the two buses and on the floorplan of release 1.1, from the requirements and the changed specification alone. Rows R6-1 to R6-3 are findings on release 1.1, and R6-4 to R6-7 came from the test work of release 1.2. Rows R7-1 to R7-3 are findings on release 1.2. The clock gating of release 1.3 changed the implementation of every unit but not its function. A fifth round (R8-1 and R8-2) was taken on it from the requirements and the release 1.3 documents and RTL, working every gate's enable against the registers behind it through reset releases, register accesses, STOP and the stopped core clock, pixel clock stops, slot table changes, link loss and scan, and comparing both levels cycle by cycle in simulation with the ungated RTL of release 1.2. Rows R9-1 to R9-6 are findings on release 1.3, answered by the test work of release 1.4. Rows R10-1 to R10-4 are findings on release 1.4, and R10-5 to R10-9 came from a reading of the plan of the interrupt change of release 1.5. That change was then reviewed on its own from the requirements, the interface document, the specification and the RTL, working each cause cycle by cycle through reset releases, the settle window, clearing writes that meet an event, enable writes while a cause is pending, a stopped core clock, a stopped lclk and STOP changes, in small simulations of the register blocks (R10-10 to R10-14).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-1
     - 720p60 to 1080p60: the reader is faster than the writer, and one output line in three started outside the old start window and read an unwritten line. 1080p60 to 720p60 could not lock at a quarter of its start phases, and 1080p60 to 1920x1200 RB failed on 71% of lines.
     - high
     - A start on (s, s+1) is legal only if the reader stays behind the writer in line s+1 and ahead of the writer of line s+3 for the whole read, judged from the synchronized word count, both rates and a synchronizer margin. A late reader steps forward.
     - partition testbench, runs ``dr1_720to1080_*``, ``dr1_1080to720_*`` and ``dr1_1080to1200rb_*`` (four start phases each) with the line-buffer port monitor
   * - DR-2
     - 1080p60 unscaled on 1920x1200 RB: the reader gains 95 lines a frame, so a full-height picture cannot stay within three buffers.
     - high
     - The line-period rule binds the picture height. A setting outside it is flagged and shows the border only.
     - partition testbench, runs ``dr2_mismatch_*``; the matched cases of every other run
   * - DR-3
     - The stop bit, shifted through a cclk chain, cleared the pclk flops on every second shift clock through the pixel reset.
     - high
     - Pixel reset = ``prst_n`` AND (NOT stop OR ``test_mode``).
     - scan shift simulation through every chain (``make scan-shift-partition``, seen to fail with the old reset term put back); the sign-off crossings check searches the functional mode only, so shift mode rests on the scan shift simulation
   * - DR-4
     - Two register writes that move the picture straddle a frame start, and a frame shows offset 320 with width 1920; a write near the pclk edge loads a torn setting.
     - high
     - Staging and shadow sets, an update toggle through a synchronizer, a load at the next pixel frame start and an acknowledge toggle; a second update while pending is refused and flagged.
     - partition testbench, runs ``dr4_settings_*``, with the pixel clock also stopped
   * - DR-5
     - A line count and address pair changes several bits at a line end, and a pclk sample can read a line as complete while its buffer still holds an older line.
     - medium
     - One free-running word count, Gray-coded; frame start as a separate toggle; line ends found by counting Wout/2 words.
     - partition testbench, the decoded-count assertions in every run, at a random pclk phase
   * - DR-6
     - 1920 to 1280: the chroma weight taken from the luma phase puts every second pair's chroma one source pixel off.
     - medium
     - Chroma weights come from the chroma position's own phase. The coefficient word holds luma taps only.
     - partition testbench, runs ``dr6_hscale_3to2_*`` and ``dr6_hscale_3to4_*`` against the reference model
   * - DR-7
     - A 125 um strip gives 520 vertical tracks on Metal2 and Metal4, and the long buses took about 350 before any cell routed. The top's flops need about 370,000 um2.
     - medium
     - One shared read-data return bus, FIFO depth set by analysis, strip width derived from the synthesized area at 58%, widened with a recorded cause only if global routing overflows.
     - top placement record (strip widths against Metal2 use at global route) and the routed layout picture; floorplan check in CI
   * - DR-8
     - Two coefficient macros side by side span 1,405.7 um against a west half of 1,130 um, and the line-buffer row left 3.5 um.
     - medium
     - Coefficient macros from the west corner, line buffers flush with the core edges about 40 um apart, partition at least 2,200 um wide, pclk units in the east band and the south-east corner.
     - floorplan check in CI, partition layout picture
   * - DR-9
     - Claimed: with 5.1 ns of insertion at ``reg_port``, ``reg_rdata`` misses its 5.0 ns output budget.
     - none
     - No change. Port budgets count from the mean clock arrival at the port registers, so insertion is not spent from them. The real bound is port registers within 300 ps of their domain's mean arrival.
     - top sign-off slack and clocks checks at both corners, which pass (port registers within 0.10 ns of their mean)
   * - DR-10
     - At TAPS = 5 a word holding TAPS - 1 luma taps and a chroma weight leaves 6 bits a field.
     - medium
     - Merged into DR-6: four stored 8-bit luma taps serve TAPS 3 to 5.
     - coefficient format in the interface document; every testbench run at the chosen TAPS of 3
   * - R2-1
     - 1920x1080 to 960x540 picture: an output line lasts two source lines and the safe start window is about 1.1 lines, while frame lock in whole output lines moves the start by two lines, so the correct pair was unsafe at over 40% of phases.
     - high
     - Frame lock ends the last front-porch line in the cycle in which the source reaches LOCK_WORDS, so the first picture line starts within one pclk cycle plus the synchronizer delay of the programmed point.
     - partition testbench, runs ``lock_downscale_half_*`` from four start phases
   * - R2-2
     - Unpacking in slot and lane order builds (R0, R1, R2) instead of DisplayPort's pixel-to-lane mapping, and a bench written from the same sentence agrees with it.
     - high
     - Pixel n of a line is on lane n mod 4, with its R, G and B in successive groups of its stream. The testbench's link source is written from that mapping.
     - every top testbench run, and the reference model's round-trip test
   * - R2-3
     - With the pending slot table in lclk, a host write during link training waits for a stopped clock and hangs the register port; with it in cclk, a copy at ACT can tear.
     - high
     - The pending table is in cclk flops. ARM freezes it and raises a request level that ``slot_map`` echoes, ``slot_map`` copies it at ACT only when armed, and the acknowledge or ``lrst_n`` clears ARM. Writes while armed are refused and flagged.
     - top testbench, runs ``act_change`` and ``link_loss`` (a table armed while lclk is stopped)
   * - R2-4
     - A pixel reset that clears the pending state loses the update that a restart needs, and loading at the end of the reset lets a second update tear the shadow set.
     - high
     - While STOP is 1 updates are accepted at once. Leaving reset leaves a load pending, the pixel domain loads before its raster starts, and updates are refused until the load is seen.
     - partition testbench, runs ``stop_update_*``; top testbench restart runs
   * - R2-5
     - A line cut short by link training shifts every later line end of the word count, and a mid-frame restart has no origin at all.
     - high
     - Short lines are padded to Wout/2 words, and the count before each frame's first word is saved in an origin register that the pixel side loads with the frame toggle.
     - partition testbench, runs ``stop_update_*`` (a short line, then a new frame); top testbench link-loss run
   * - R2-6
     - Slots 1-10 to stream B, 11 to C, 12 to D and 13-45 to A: four words finish within two cycles and A's second word finishes while its first is still held, so one is lost.
     - medium
     - Each unpacker holds two finished words and the arbiter is round robin.
     - top testbench, run ``slot_map``
   * - R3-1
     - ``crst_n`` alone cleared the pending slot table at once, but the ARM request already synchronized into lclk stood for two more lclk cycles, so an ACT in those cycles copied a cleared or partly cleared table, which the link kept until the next ARM was applied.
     - high
     - ``crst_n`` also clears the link's stream side (slot map, unpackers, arbiter) through its own lclk synchronizer, so the active table is cleared with the pending one and no copy can follow. After ``crst_n`` no slot is allocated until software arms a table again.
     - top testbench, run ``reset_min`` (``crst_n`` for four cclk cycles in each of the 43 cycles of the ARM and apply handshake; 41 of the 43 steps failed on the RTL before the fix)
   * - R3-2
     - The resets were tested at their minimum length, but not in each cycle of every transfer between clocks.
     - high
     - The verification plan lists every transfer between clocks and, for each reset, the run that asserts it at its minimum length in each cycle of that transfer.
     - top testbench, runs ``reset_min`` and ``reset_sweep``; Shelduck-SCL verification plan, section Resets across clock crossings
   * - R3-3
     - The reset networks were left to repair, which built a chain of about 20 buffers on ``u_line_writer.reset_hold_n`` and took ``scan_en`` through 16 levels; the release of one domain spread over up to 3.1 ns.
     - medium
     - Every reset, ``scan_en`` and ``test_mode`` tree is built by script from its sinks' locations, at most eight loads a buffer and the same stage count on every branch of a reset tree, and held through repair.
     - ``make reset-trees`` at both levels, both modes and both corners (run record Reset trees)
   * - R3-4
     - The top testbench took 30 to 37 s of the 40 s allowed for all runs, so a loaded machine could fail sign-off on a time-out.
     - medium
     - Bring-up, waits and cases were shortened without dropping a check or a case.
     - run record Top testbench times; sign-off bench check at both levels
   * - R3-5
     - The change for R3-1 named the stream side but not the link FIFO's write side, so the text allowed a stale write pointer after ``crst_n``.
     - medium
     - The specification states that both sides of ``link_fifo`` are reset by ``lrst_n`` AND ``crst_n``, synchronized on each side, which the RTL already did.
     - top testbench, run ``reset_sweep`` (every reset in each cycle of a word's crossing of the FIFO)
   * - R3-6
     - Read as a toggle, ARM could be taken for a new request after ``lrst_n`` reset the link side's copy.
     - none
     - No change to the design. ARM is a request level with an echo, and an apply toggle counts only while the stream side is out of reset. The interface text said "toggle" and was corrected.
     - top testbench, runs ``link_loss`` and ``reset_min`` (``lrst_n`` in each cycle of the handshake)
   * - R3-7
     - After ``crst_n`` the stream side leaves reset up to three lclk cycles after the register port, so LINK_RESET and an ARM write in those cycles had no stated outcome.
     - low
     - LINK_RESET shows the stream side's reset, so ARM stays 0 and LINK_RESET reads 1 until the lclk release has crossed back.
     - top testbench, run ``reset_min``
   * - R3-8
     - With a second lclk synchronizer on ``lrst_n``, the framer and the stream side could leave an ``lrst_n`` one edge apart.
     - low
     - The stream side's reset is the framer's synchronized ``lrst_n`` AND ``crst_n`` synchronized into lclk, so an ``lrst_n`` release reaches both through one synchronizer.
     - sign-off crossings check at the top
   * - R4-1
     - At the specified 58% strip the four unpackers' 128-bit words converged on the arbiter's 4:1 select, so 773 to 836 nets crossed the unpacker stack against about 650 vertical tracks, and global routing left 4.4% of the die over capacity (tightest gcell 324%).
     - medium
     - Chained word bus: each unpacker puts its own word on the bus when granted and otherwise passes on its neighbour's, ending at ``write_word``. The arbiter's grant, the registers and the contents of ``write_word`` are unchanged. The worst crossing fell to 668 nets and the tightest gcell to 125%, which still overflows, so the layout keeps the 30% strip.
     - equivalence of the synthesized netlist with the old and the new RTL (top with the partitions as black boxes, and the unpackers with the arbiter, seen to fail on a bus with two bits swapped); top testbench in the sign-off bench check at both levels; run record Strip studies, section Chained word bus
   * - R4-2
     - With the chained word bus at 58%, the four partitions' 32-bit read data still ran to ``reg_port`` in the north and was ORed there, 99 nets at the worst cut of the unpacker stack.
     - low
     - A ``read_return_stage`` beside each partition ORs its read data and acknowledge into one bus that runs from partition 3 to ``reg_port``, as the data-flow text of the specification already described. The worst cut fell from 668 to 605 nets and the tightest gcell from 125% to 122%, which still overflows.
     - equivalence of the synthesized netlist with the RTL before the change, and of ``reg_port`` with its stages (seen to fail with one stage left out); top testbench in the sign-off bench check at both levels; run record Strip studies, study 11
   * - R5-1
     - The chained word bus and the read return bus changed the architecture after freeze, and no review round had been taken on them.
     - medium
     - A fourth round was taken on both buses and on the floorplan of release 1.1 (R5-5 to R5-12), and the specification was fixed where its rows list a fix.
     - rows R5-5 to R5-12
   * - R5-2
     - The integration notes gave the top's Liberty clock tree path table from the views of commit ``5fe81ec``, not from the release views.
     - low
     - ``scripts/liberty_clock_paths.py`` reads the table from the hand-off Liberty views (``make clock-paths``), and fails on a missing arc or a table that does not start at 0 ns. The notes give its output for the release 1.1 views.
     - ``make clock-paths`` in the release run's clean clone
   * - R5-3
     - The partition's setup repair could remove a port buffer, as it had done at the top on ``scan_in[32]``, and leave a port on logic.
     - low
     - The partition holds its port buffers from the tree stage on, as the top does (274 held).
     - sign-off electrical and structure checks of the partition in the release run
   * - R5-4
     - The README gave 28 checks passed at each level, where a clean run of the same commit counted 29.
     - low
     - The lock check runs only where the locked copy stands beside the checkout, and a clone made elsewhere reports it not applicable, which gave 28. The release run of 1.1 ran in a clone beside it, and the README quotes the counts that run printed.
     - run record Final sign-off, release 1.1
   * - R5-5
     - The specification did not say whether the chained word bus holds registers. With a register in each stage, grants to unpackers 0 and 1 on successive cycles would load both words into unpacker 1's stage on one edge and lose one. As a combinational chain, its path length was not stated.
     - medium
     - The specification now states that the bus holds no register: the grant is computed from the registered ``word_valid`` bits and the last-served register, the granted stage selects its queue head, and ``write_word`` captures the bus at the end of the same lclk cycle. The path spans about 2,400 um and is timed in one lclk period.
     - sign-off slack check of the top (lclk met); ``make bus-probe``, which checks every grant's word in ``write_word`` and counted 6,750 back-to-back grants to different unpackers in ``workload`` and 161 in ``collisions``
   * - R5-6
     - A grant computed from ready flags of an earlier cycle could fall on an unpacker that had just popped its only word, so its old word would be written again and five pixels repeated.
     - medium
     - No change to the design: the grant comes from the registered ``word_valid`` bits in the cycle of the pop, so it cannot fall on an emptied unpacker. The specification now says so.
     - ``make bus-probe`` (a grant only where ``word_valid`` is high, on every lclk cycle of both runs); top testbench, 0 pixel errors in every run
   * - R5-7
     - The specification did not give the read return's acknowledge, its latency, or how many accesses may be outstanding. With writes posted, a write to partition 3 followed by a read of partition 0 could bring both acknowledges to ``reg_port`` in one cycle.
     - medium
     - The specification now states that the stages hold no register and carry 33 wires (data and acknowledge), and refers to the interface document, section Register port, for one outstanding request and the partition's zero data. ``reg_port`` forwards one request at a time and waits for its acknowledge.
     - ``make bus-probe`` (at most one partition request outstanding, on every cclk cycle; 7 and 31 reads directly after an access to another partition, the closest 4 cycles after the earlier acknowledge)
   * - R5-8
     - Nothing in the specification made a partition drive zero on the ORed bus when it does not answer, so a held read value would corrupt the next read of another partition.
     - medium
     - No change to the design: the interface document requires a partition to drive ``cfg_rdata`` to zero in every cycle but that of its acknowledge, and the partition's registers do so. The specification now refers to that rule.
     - ``make bus-probe`` (each partition's data zero outside its acknowledge, and the data at ``reg_port`` that of the answering partition)
   * - R5-9
     - With the strip's rails fed from the channel alone, the specification gave no figure for their drop, nor which share of the 3% limit the strip's cells take.
     - low
     - The specification now holds the strip's cells to the top's 1.0% and names the rail length. The drop is measured by sign-off over the whole grid.
     - sign-off IR check of the top in the release run (figures in the integration notes)
   * - R5-10
     - The margins and the east column of the die width, whether the channels take cells, and the order of the partitions were not stated.
     - low
     - The specification now gives the widths from west to east, states that the channels have no rows, and orders the partitions from ``u_partition0`` in the north to ``u_partition3`` in the south.
     - specification, section Floorplan
   * - R5-11
     - The heights of the strip's regions, on which the link-pin position and the span of the word bus depend, and a plan for lclk, which has the tightest insertion ceiling, were not given.
     - low
     - The specification now gives the regions with their rules and heights, and plans lclk at about 2.0 ns of insertion from mid-height.
     - flat clocks check (lclk insertion at the slow corner in the release run)
   * - R5-12
     - "Every register of a domain leaves reset on the same edge" does not hold across levels, since the top and each partition release cclk through their own synchronizers.
     - low
     - The specification now limits the statement to one level, states that the levels may release one edge apart, and that the top takes its first request at the seventh cclk edge, when every level has left reset.
     - top testbench, run ``reset_min`` (a partition read held across the ``crst_n`` release)
   * - R6-1
     - The run record Strip studies, section Release 1.1, quoted the router's own command line for the strip budget, where tool commands belong in the tool folder.
     - low
     - The budget has a make target in the tool include (``make strip-budget``, database chosen by ``BUDGET_DB``), and the record names the target.
     - ``make strip-budget`` on the placed top of release 1.1 printed the record's table again (638 nets against 667 usable tracks at y 3,268 um); it fails on a missing database
   * - R6-2
     - The integration notes gave the chip's fill step the layer densities of the layouts of ``5fe81ec``.
     - low
     - The kit's density deck was run as a probe on the top GDS of the release 1.2 run (``make density-probe``), and the integration notes give its per-layer figures, stating that the block carries no fill.
     - ``make density-probe`` in the release 1.2 clone (run record Final sign-off, section Release 1.2)
   * - R6-3
     - The fourth review round was taken without the Style and Tools paragraphs of the requirements and without the registry rules in its instructions.
     - low
     - Every review and test task of release 1.2 carried both paragraphs and the registry rules in full.
     - the test work of release 1.2 (verification plan, section Mutants and error cases)
   * - R6-4
     - In test mode only the port resets a pixel domain, so ``crst_n`` alone restarts the core side's write count under a running pixel domain, and the write-progress assertion in ``pixel_side`` stops the simulation. The documents allowed ``crst_n`` alone in test mode.
     - low
     - No change to the design. The integration notes now require ``crst_n`` to be applied together with every ``prstN_n`` in test mode, which is how scan is operated. The test mode phase of ``resets`` holds the pixel resets across ``crst_n``, and ``crst_n`` alone in test mode is not run.
     - top testbench, run ``resets`` (test mode phase)
   * - R6-5
     - The processing rules defined source progress as the count minus the origin modulo 2\ :sup:`22`, while the design reads a count below the origin as a progress of 0.
     - low
     - No change to the design. The processing rules now state the clamp. The count lies below the origin only in sequences outside the specification, and a bound assertion checks that it never does in any run.
     - ``make bench-assertions`` (``lock_assertions``, 0 failures in all twelve runs)
   * - R6-6
     - The horizontal scaler takes the gearbox's frame settings when it starts a frame's first line. A source frame small enough to sit whole in the pair FIFO and the converter would let the gearbox take the next frame's settings first.
     - low
     - Not changed and not exercised: no case has a source frame that small, and no run was built for it.
     - none
   * - R6-7
     - A surviving mutant of the top (control draw 98) has no test: the converter stage reloaded in a stall changes a pixel only when three words of the next line queue behind a full pair FIFO, which no run produces.
     - low
     - Open. The verification plan, section Mutants and error cases, says what a test for it needs.
     - none
   * - R7-1
     - The line writer's write count runs free through 2\ :sup:`22` words and no pixel reset clears it, so in operation it wraps about every four source frames at 1080 lines, and an output restarts at any count. Every bench run wrote fewer than 2\ :sup:`21` words, so no run crossed the wrap and every restart met a count in its lower half, where the origin of 0 that a pixel reset leaves gives a positive progress. The progress assertion, on which the argument for top draw 9 rests, claimed that the count never lies below the origin once the crossing has settled, and fires at the first restart in the upper half.
     - medium
     - No change to the design, which the long run found correct: the output stays exact across both wraps and every restart, two of them in the upper half, shows a correct frame from the first source frame after its release. The assertion now states that the count, modulo 2\ :sup:`22`, never trails an origin taken after the reset, and that no frame locks before that origin. The argument for draw 9 treats the cycles before it as frames without a lock. The partition testbench's write count checker, which failed in the same place, waits for its synchronizer to refill.
     - ``make long-run`` (in ``make ci`` and ``make signoff``): 8,397,312 words, two wraps, restarts at counts 838,860, 2,516,620, 65,548 and 4,192,870, assertion silent where its old condition failed 1,487 times; seen to fail on a run cut short before the wrap. ``make bench-assertions`` with the corrected assertion.
   * - R7-2
     - The partition's sign-off configuration left out the kit's extra DRC rules, and the top's check takes each partition as a black box, so the interior of the placed partitions had never met them.
     - medium
     - The partition's sign-off configuration now runs the extra rules (``decks.extra_rules = true``). The release 1.2 partition GDS gave no marker with them (862 rules, 20.5 min at four jobs), and the release 1.3 GDS is checked in every partition sign-off run. A ``--release`` run leaves them out for a design of over 10,000 cells. The top's configuration now runs them too, and the release 1.3 top GDS gave no marker with them (862 rules, 747 s at twelve jobs). An earlier run of them on the release 1.2 top GDS had been stopped unfinished after 3 h 8 min.
     - partition sign-off of release 1.3 and the top's DRC check on its GDS (run record Final sign-off, section Release 1.3, second run)
   * - R7-3
     - The phase that catches partition draw 102 writes HINIT 7 cclk cycles after a frame's first word, a delay chosen on bench seeds 1 to 11, and a gate in the path of the register writes or of the words could move its margin.
     - low
     - No change needed. ``make hinit-margin`` sweeps the delay from 3 to 12 cycles on seeds 1 to 11. On release 1.2 and on the gated RTL of release 1.3 it gives the same grid: the design passes from 5 or 6 cycles and the mutant is caught up to 8 or 9, so the least margin of the 7 cycles is 1 cycle each way, not the two that the phase was written with.
     - ``make hinit-margin`` (220 runs on each RTL, verification plan, section Long run of the write count)
   * - R8-1
     - ``coefficient_bank`` connects ``scan_en`` to both coefficient RAM wrappers but has no port of that name, so the name is an implicit net that nothing drives, and the test enable of the four port gates of the coefficient RAMs in each partition is left open. With ``scan_en`` and ``test_mode`` at 1 and every enable low, those 16 gates of the block passed no clock edge in 64 tester cycles while the other 135 passed every edge, and in four-state simulation their clocks are unknown in the high phase of every idle cycle. Synthesis ties the pins low. The equivalence check's reference lists ``undriven u_coefficient_bank.scan_en`` among its findings, which the job then takes as a don't-care. The integration notes state that every gated clock has ``scan_en`` as its test enable.
     - low
     - Give ``coefficient_bank`` a ``scan_en`` input and connect it in ``scaler_partition``, which opened all 151 gates in the same simulation. Compile the RTL with the default net type set to none so that an undeclared name fails, and let the equivalence job fail on an undriven net of the reference. Function and the scan chains are not affected, because the macros are on no chain and take arbitrary accesses in shift either way.
     - fixed: ``coefficient_bank`` has the ``scan_en`` input. ``make gate-shift`` (``tb/checks/clock_gate_shift_tb.sv``, every clock gate of both levels in shift: 16 of 151 closed on the release 1.3 RTL, 151 open on the fixed RTL) and ``make rtl-lint`` (no implicit net, failed on the release 1.3 RTL) in ``make ci`` and ``make signoff``; the equivalence job now fails on an undriven net of its reference
   * - R8-2
     - The integration notes say that every enable of the top's gates is made of registers of the gate's own clock, but ``u_link_framer.u_link_gate`` takes ``link_valid`` from the block port, so the link input's budget of 3.3 ns also ends at a clock gating check. In test mode the reset term of every gate's enable comes straight from a reset port, with no register between. The comment at the partition's core gate says that the access is followed to its acknowledge because the scaler sums HINIT and HSTEP in the cycle after a write, while that sum takes the gearbox's frame copies, which change only with a word. The acknowledge cycle is needed by the coefficient bank's drop flag: with ``cfg_ack`` taken out of the enable, a write to the active bank while stopped left ``reg_dropped`` high, and COEF_DROPPED read 1 again after its clearing write.
     - low
     - No change to the design. The integration notes now name ``link_valid`` as the one port in a gate's enable and the reset ports' paths in test mode, and the comment gives the drop flag as the reason. The release sign-off of the top met the check from ``link_valid`` to the gate with 2.335 ns of setup slack at the slow corner, against 2.488 ns to ``valid_q``.
     - sign-off slack check of the top; ``make bench-assertions``, whose core clock wake assertion failed in every partition with ``cfg_ack`` taken out of the enable, where the top testbench's runs ``bank_swap`` and ``restart`` still passed
   * - R9-1
     - The top's mutants check caught 25 of 30 over all modules against 26, so the top was not signed off. The survivors were answered with bound assertions, which the check does not count.
     - high
     - No change to the design. The bench gained checks of every port in every cycle that the interface document defines (pixels with DE low, stopped outputs, ``reg_rdata`` outside its acknowledge), a model of every register read and read-back passes, and the lines after a cut line 0. None of them sees the five survivors, which change no port: 0, 13 and 28 change only when a clock gate opens or closes, 23 is equivalent, and 8 acts only with the write count in its upper half. The mutants check alone at a patience of 30 decided no survivor at either level, because each proof kept its CPU limit of 20 s. The miss stays open after three attempts, with its row in ``tb/pending``.
     - mutants check of both levels (verification plan, section Clock gates, subsection Proofs at a larger patience); ``make bench-assertions``
   * - R9-2
     - The bench took 36.5 s to 47 s against the 40 s of the design description, and the release run's partition check counted some mutants as caught by a run that exceeded its CPU limit.
     - medium
     - Every mutant counted as hung in the release 1.3 runs was a design failure that the bench reported late: partition draw 30 (raster errors, then the watchdog at 4 ms in ``slot_map``) and draw 5 of the release draw (outputs 1 to 3 never correct in ``workload``, reported at 2 ms). A failed check now ends its run, errors fail when counted, the waits after a bring-up and the UPDATE steps are bounded by source frames, and each run's watchdog is 1.5 times its simulated time. No mutant was counted as hung afterwards. The border window of ``settings`` was shortened and the reset sweeps hold the clocks of stopped outputs, which took the sum of least times from 33.6 s to 31.8 s. The remaining time is spent in locks, compared frames and sweep steps, and the simulator's cost follows the clock edges of the gated RTL, so the figure stays open where it exceeds 40 s.
     - run record Top testbench times and reset sweeps, section Release 1.4; the bench check of the release run
   * - R9-3
     - The argument for top draw 8 (the clamp constant of ``source_progress``) rested on runs that never reached the clamp.
     - medium
     - ``make long-run`` was run with the mutant on a scratch copy of the gated RTL. It reached the clamp on 1,487 cycles and gave the design's log line for line, every frame exact, so the argument stands. The clamp needs 2\ :sup:`21` words since ``crst_n``, about 61 ms of simulation, so no bench run can reach it and the survivor stays listed with that reason.
     - ``make long-run`` with the mutant (verification plan, section Clock gates)
   * - R9-4
     - The HINIT phase wrote HINIT at a single delay of 7 cclk cycles after a frame's first word, with one cycle of margin each way.
     - low
     - The phase sweeps the write over 6, 7 and 8 cycles in three cut frames. The window runs from the partition's take of the first word, 88 to 98 ns after the link carries it, which a write raised 6 cycles after the link cycle always follows, to the take of the second word. ``make hinit-margin`` shifts the whole sweep from -3 to +4 cycles: the design passes from offset -1 or 0 and the mutant is killed up to +2 or +3 on seeds 1 to 11.
     - ``make hinit-margin``; ``restart +outputs=a +cut_line``
   * - R9-5
     - The strip's worst cut takes 649 of 664 usable tracks (98%).
     - low
     - No change in this release, which changes no net. Any later change that adds nets to the strip runs ``make strip-budget`` on its placed top before it goes to routing.
     - ``make strip-budget``
   * - R9-6
     - The README gave a CI run without its exit status.
     - low
     - Every CI run that the README cites gives its exit status and time.
     - README
   * - R10-1
     - The verification plan records that every mutant proof kept a CPU limit of 20 s at a patience of 3 and of 30, while the command's help says that patience multiplies every tool's time-out and that a survivor is a mutant still undecided after about a minute. Four of the top's five survivors (0, 13 and 28, which change only when a clock gate opens or closes, and 23, equivalent) are of the kind that the proof is said to settle.
     - medium
     - The proofs' command lines show the limit (``prlimit --cpu=20`` in each ``proofN.log.cmd`` of the patience 30 run). The top's row in ``tb/pending`` now starts with ``tool:`` and gives what the command does against what its help says, that it is not known whether a longer proof would decide those survivors, and that survivor 8 belongs to a long counter. The bound assertions of ``make bench-assertions`` stand in, as the README says. No proof was run again for this.
     - ``tb/pending``; ``make bench-assertions``; the mutants check of the release 1.5 run
   * - R10-2
     - The exit status of the release 1.4 run was not captured.
     - low
     - ``make release-run`` runs ``make signoff`` and writes its exit status, time and commit to ``build/release_run.status``.
     - ``make release-run`` (run record Final sign-off, section Release 1.5)
   * - R10-3
     - After a short link outage an output can show a whole frame from before the outage and then a broken one. The bench saw it when checkers locked right after the table was armed again, and in ``reset_min``, where the step that arms the table after every reset locked output 0 on such a frame and the next frame showed 192 pixel errors.
     - low
     - Known behavior, allowed by the processing rules since the cut line is padded, and listed among the README's open items for a later functional change. The checkers hold every output for two source frames after the table is armed again.
     - ``link_loss`` and ``reset_min`` (run record Top testbench times)
   * - R10-4
     - The top's bench took 40.6 s in the release 1.4 run against the 40 s that the design description declares.
     - low
     - The interrupt's checks went into the existing runs. The time is recorded for release 1.5, and the item stays open in the README while it is over.
     - bench check of the release 1.5 run; run record Top testbench times, section Release 1.5
   * - R10-5
     - The router also moves untouched nets beside the ones an ECO routes, the strip's worst cut among them, and FIXED wires do not hold them.
     - medium
     - The moves are counted. Against release 1.4 the router moved the wires of 58 untouched nets in the partition and 523 at the top, 13 of them clock nets (frozen counts 544 and 969 rerouted nets, new and removed nets included). The flat clocks, reset trees and flat timing checks on both ECO'd levels are the acceptance test, and passed.
     - run records Partition ECO and Top ECO; ``make flat-timing flat-clocks reset-trees``
   * - R10-6
     - An ECO whose base is rebuilt from the current RTL or views would start from a layout other than the signed-off one.
     - high
     - The RTL and scripts of release 1.4 stay as they are and rebuild the base from ``rtl/``, and the change is a patch in ``eco/`` applied to a copy in ``build/eco/src``. ``make base-checksums`` holds the base's GDS, DEF and netlist of both levels to the release 1.4 checksums in ``eco/base.sha256``, and fails on a changed checksum. The ECO writes its own views in ``build/eco/views``.
     - ``make base-checksums`` in ``make signoff``; frozen check at both levels
   * - R10-7
     - A new flop put on a clock tree's root, or on a full leaf, breaks the balance or the fanout limit of the trees.
     - medium
     - Each new flop joins the clock, reset and ``scan_en`` trees at the depth of its neighbours on a leaf with room, or on a new leaf beside one, and ``check_trees`` and the SRAM clock arrivals run on the patched database before routing. The new flops of the partition joined the gated tree of its access clock and its reset and ``scan_en`` trees, and the top's cclk spread over both levels stays under its 0.5 ns bound.
     - patch stages of both levels; clocks check of both levels; ``make flat-clocks reset-trees``
   * - R10-8
     - Three of the four new ``cfg_irq`` nets cross the strip's worst cut, which took 649 of 664 tracks in release 1.3 (R9-5).
     - medium
     - ``make strip-budget`` runs on the top's patched database before routing and stops above 97.7%, the demand from which the placed base routed clean. The worst cut takes 618 of 664 tracks on the patched layout, against 615 on the base's final layout.
     - top patch stage (run record Top ECO)
   * - R10-9
     - ALIGNED reads 0 after ``crst_n`` and returns to 1 about four cclk edges later while the framer stays aligned, which a cause taken from the synchronized bit would flag as an alignment.
     - medium
     - Causes that follow a synchronized bit count only from the fifth edge after the register block's reset release. The bench pulses ``crst_n`` with the link aligned and requires no pending cause after it.
     - top testbench (verification plan, section Interrupt line)
   * - R10-10
     - The interface document said that a read returns an interrupt register as it stood before the acknowledge. A partition register is read at ``cfg_ack``, one edge before ``reg_ack``, so an event flagged at the edge before ``reg_ack`` does not show in that read.
     - low
     - The interface document gives both sampling points.
     - top and partition testbenches, which model the sampling edge
   * - R10-11
     - The partition's settle window was given as a fixed edge count from ``crst_n``, while a partition's reset synchronizer may release one edge after the top's, which moves its first flag from the eighth edge to the ninth.
     - low
     - The interface document counts the window from each register block's own reset release.
     - review simulation of the register blocks; partition testbench
   * - R10-12
     - The integration notes pointed to the pin and budget tables for ``reg_irq``, which did not list it, and the constraints document gave the 5.0 ns return budget for ``cfg_ack`` and ``cfg_rdata`` only.
     - low
     - Both tables and the budget derivation name the new ports.
     - integration notes, sections Pins and Constraints; constraints document
   * - R10-13
     - The top's ECO records ran no ``rtl`` check, so nothing tied the top's ECO'd netlist to the patched RTL.
     - low
     - The release run runs every check at both levels, ``rtl`` among them.
     - ``rtl`` check of the release 1.5 run at both levels
   * - R10-14
     - The partition's settle count cannot be seen at its ports: ``crst_n`` sets STOP, which resets the pixel domain at once, so each status synchronizer's reset value equals its real value afterwards, and a copy without the count passed all 32 partition runs.
     - low
     - Kept, because the count costs four flops and makes the rule hold whatever the pixel domain does after ``crst_n``. No test distinguishes it, which the verification plan states.
     - none; verification plan, section Interrupt checks of the partition testbench

Power by unit and kind
======================

The release 1.2 layouts were measured by the project's power script at the typical corner (1.20 V, 25 C), on the final netlists of both levels with their extracted wires and the activity of zero-delay gate-level runs. The layouts are those of a clean clone of ``f0e8baf``, whose build folder holds the release 1.2 databases. Two runs were made: the top testbench's ``+test=workload``, and ``stopped_outputs_tb``, in which output 0 runs the workload's setting while outputs 1 to 3 are stopped, with their pixel clocks held and their streams given no slots (verification plan, section Power runs). The commands, each pinned to six cores, and their wall times:

.. list-table::
   :header-rows: 1

   * - Command (with ``POWER_BUILD`` set to that build folder)
     - Wall time
     - Result
   * - ``make power-stopped-rtl``
     - 2.2 s
     - ``BENCH PASS``, output 0 bit-exact over 5 frames
   * - ``make power-workload``
     - 7 min 5 s (gate-level run 5 min 36 s, analysis 75 s)
     - ``BENCH PASS``, 548,265 of 548,265 pins annotated
   * - ``make power-stopped``
     - 5 min 10 s (gate-level run 3 min 47 s, analysis 67 s)
     - ``BENCH PASS``, 548,265 of 548,265 pins annotated, check FAIL
   * - ``make power-table``
     - 4.6 s
     - the table below

The check's lines:

.. code-block:: text

   stopped u_partition1: 16.078 mW, 62.1% of its workload 25.881 mW (from build/power/release_1.2/workload/units.tsv), limit 10.0%: FAIL
   stopped u_partition2: 16.078 mW, 73.1% of its workload 21.992 mW (from build/power/release_1.2/workload/units.tsv), limit 10.0%: FAIL
   stopped u_partition3: 16.078 mW, 57.5% of its workload 27.939 mW (from build/power/release_1.2/workload/units.tsv), limit 10.0%: FAIL
   power: FAIL, 3 stopped partitions draw more than 10.0% of their workload power (u_partition1, u_partition2, u_partition3)

Workload
--------

In the workload run the registers take 64% of a partition (14.76 mW of 23.18 in ``u_partition0``), the clock network 26% (6.01 mW), the SRAMs 1.33 mW and the combinational logic 1.08 mW. Almost all of the registers' power is the internal power of their clock pins, which every flop pays on every edge whether its data changes or not. The largest groups are the horizontal scaler's 1,084 flops (4.19 mW) and the 745 setting flops of ``u_registers`` (3.18 mW), which change only when software writes them. The roots of the cclk and pclk trees take 4.28 and 1.65 mW. In the top, the lclk tree takes 6.16 mW of 30.90 and the four unpackers 3.2 to 3.5 mW each.

The copies differ by their scale: 23.18, 25.88, 21.99 and 27.94 mW. The line buffers make most of the spread (0.34 to 0.37 mW each in ``u_partition0``, 0.10 to 0.12 mW in ``u_partition2`` and 1.47 to 1.53 mW in ``u_partition3``), since each copy writes and reads them as often as its raster and scale ask.

The sign-off power check gives 22.832 mW for the partition and 30.472 mW for the top's own cells. The script's figures are 1.5% and 1.4% higher (23.180 and 30.895 mW). Internal power agrees within 0.03% (18.636 against 18.642 mW in the partition, 21.893 against 21.900 mW in the top) and leakage agrees exactly, so the activity is the same, over the same 274.27 us. The difference is switching power. With the sign-off check's own extraction in place of ``scripts/write_spef.tcl``'s, the script gives 22.993 and 30.756 mW, so the extraction explains 0.19 and 0.14 mW. The rest, 0.16 and 0.28 mW, lies mostly in the clock trees (0.13 and 0.18 mW), whose buffers and inverters show 5% to 10% more switching power each than in the sign-off reports on the same extraction and at the same clock rates. The nets that cross the partition boundary, which the flat netlist loads with the other level's real wires, differ by less than 0.01 mW. The cause in the clock trees was not traced further. The sign-off block figure of 121.8 mW counts ``u_partition0`` four times, and with each copy's own activity the block takes 129.9 mW (+6.6%). Aggregated by the same rule, the sign-off reports split into 5.70 mW clock network, 14.76 mW registers, 1.03 mW logic and 1.34 mW SRAM in the partition, which are the check's own group figures.

Outputs stopped
---------------

A stopped partition draws 16.08 mW, 57.5% to 73.1% of its workload power against the target of 10%. Its pixel side falls to 0.01 mW, since its clock stops. Its core side keeps cclk: the cclk tree still takes 4.28 mW, the horizontal scaler's flops 4.64 mW, ``u_registers`` 3.19 mW, the colour converter and the gearbox 1.35 and 1.31 mW, the line writer 0.59 mW and the coefficient bank 0.40 mW. Only the input buffer, whose entries are clocked through clock gates, falls (from 0.53 to 0.30 mW). No word reaches the partition, so its data stands still and its logic takes 0.05 mW, and the SRAMs 0.10 mW. To meet the target, cclk must be gated at the partition's own tree while its output is stopped, and the setting and datapath flops behind gates that open only when they load, which is the clock gating of release 1.3. The top's own cells fall only from 30.90 to 29.64 mW in this run, because the link still carries all four streams and every unpacker and the lclk tree keep running.

The table was made by ``make power-table`` and is the file ``power_table.rst`` beside this record, written by ``scripts/power.py`` and copied here unchanged. The release 1.3 layouts were measured with the same commands (section Release 1.3).

.. include:: power_table.rst

Release 1.3
-----------

The release 1.3 layouts, from the ``make signoff`` run of ``163b73d`` (run record Final sign-off, section Release 1.3), were measured with the same commands in that clone. The workload block power fell from 129.9 to 68.6 mW with each copy's own activity, and from 121.8 to 62.0 mW by the top's sign-off power check. In a partition the registers fell from 14.76 to 7.05 mW and the clock network from 5.70 to 3.15 mW (sign-off figures), since the flops behind a closed gate pay no clock-pin power, and the SRAMs from 1.34 to 0.35 mW. In the top the unpackers fell from about 3 mW each to 0.7 to 0.9 mW and the registers from 18.49 to 6.46 mW. With outputs 1 to 3 stopped each stopped partition draws 1.034 mW, 6.4% to 9.6% of its workload power, of which 0.51 mW in registers, 0.47 mW in its clock network and 0.05 mW in logic. The check passes, and no pending row remains for it. The top's own cells draw 10.53 mW in that run (29.64 in release 1.2), since the three idle unpackers take no clock edge.

.. include:: power_table_release_1_3.rst

The second release run, of ``de03875`` (run record Final sign-off, section Release 1.3, second run), has the coefficient RAM port gates' test enable connected and the SRAM clock cells sized again after routing. Measured with the same commands in its clone, the partition's sign-off figure is 11.98 mW (3.55 mW clock network, 7.07 registers, 1.02 logic, 0.35 SRAM), the top's own cells 14.70 mW and the block 62.61 mW by the top's sign-off power check, and 69.2 mW with each copy's own activity. Each stopped partition draws 1.073 mW, 6.5% to 9.6% of its workload power, and the check passes. The 0.4 mW more in the partition against the first run lies mostly in its clock network (3.15 to 3.55 mW), whose tree was built again on a new placement. The table of that run:

.. include:: power_table_release_1_3_second_run.rst

Unchecked
---------

Power at the slow and fast corners was not measured, and glitch power is left out because both runs are at zero delay. The platform's single RC rule set stands for the typical extraction. The stopped run ends at 257.6 us, 16.7 us before the workload run, because only output 0 has to show the last source frame. The top's own power in the stopped run has no bound.

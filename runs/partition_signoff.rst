Partition sign-off
==================

The whole sign-off of the partition was run by ``signoff run signoff/scaler_partition.toml -j 6`` on the layout of commit ``94d3f91`` (both levels rebuilt by ``make partition-gds top-gds``), in 17 minutes. The testbench is the top testbench with the partition as ``dut.u_partition0`` to ``u_partition3``, in the working tree of that time, where its directed checks for the surviving mutants were partly written; the commit that lands them says so.

.. code-block:: none

   PASS  equiv        6 of 6 items passed, 69 s
   PASS  routing      6 of 6 items passed, 228 s
   PASS  slack        42 of 42 items passed, 248 s
   PASS  bench        14 of 14 items passed, 328 s
   PASS  power        4 of 4 items passed, 462 s
   PASS  coverage     3 of 3 items passed, 463 s
   PASS  lvs          11 of 11 items passed, 478 s
   PASS  rtl          7 of 7 items passed, 502 s
   PASS  ir           2 of 2 items passed, 606 s
   PASS  drc          3 of 3 items passed, 618 s
   FAIL  gatesim      18 of 20 items passed, 640 s
           fail synth/test=slot_map: fails from seed1, seed2, ones: ... the four streams did not finish words together in cycle 51366 after the table switch
   OPEN  mutants      1 of 2 items passed, 982 s
           fail all: 70 % (at least 85), 21 of 30 caught (3 others proved equivalent, 2 set aside)
   ERROR record       0 of 1 items passed, 0 s
   figures: synth_cells=25153 core_area_um2=1.7686e+06 cell_area_um2=5.588e+05 power_mw=22.806 setup_slack_ns=3.3931 hold_slack_ns=0.057943
   SIGNOFF FAIL scaler_partition (not signed off): 26 passed; failed: gatesim, record; open: mutants

Twenty-six checks pass, among them DRC and LVS on the GDS (the kit's main rules, extra rules left out as the configuration states), equivalence of the final netlist with the synthesized one and with the RTL, crossings, setup and hold at both corners in both modes, clocks, electrical rules, power (22.8 mW on the workload) and static IR drop within the partition's 2.0% share. Three checks are not met:

* gatesim: the directed slot-map run of the testbench computes the link cycle at which the four streams finish words together from its own bring-up timing. From a random or all-ones start state of the partition netlist the bring-up takes a different number of cycles, the coincidence falls elsewhere (it still happened 9 times) and the run fails its exact-cycle check. Every other run passes on both netlists from every start. The check, not the design, is at fault, and it stays a listed miss until the run finds the coincidence from the link source's own view.
* mutants: 21 of 30 caught over all modules (26 needed), while the draw in control logic passed its bar, with the survivors listed in the report. The testbench is being extended with directed checks for them.
* record: runs/signoff.csv held no row yet. A run with ``--record`` writes it.

Not run here: the kit's extra DRC rules and density, which the configuration leaves out for a design of over 10,000 cells.

Passing run
-----------

After the directed tests for the surviving mutants, the long_frame case, the slot-map run's tolerance of bring-up timing and a record of every main figure, the whole sign-off of the partition was run again by ``signoff run signoff/scaler_partition.toml -j 10`` on the same layout, in 10 minutes:

.. code-block:: none

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 3 s
   PASS  structure    7 of 7 items passed, 14 s
   PASS  antenna      1 of 1 items passed, 31 s
   PASS  parasitics   3 of 3 items passed, 56 s
   PASS  crossings    7 of 7 items passed, 58 s
   PASS  electrical   19 of 19 items passed, 59 s
   PASS  corners      12 of 12 items passed, 59 s
   PASS  slack        42 of 42 items passed, 61 s
   PASS  grid         7 of 7 items passed, 62 s
   PASS  placement    3 of 3 items passed, 79 s
   PASS  equiv        6 of 6 items passed, 80 s
   PASS  constrained  19 of 19 items passed, 173 s
   PASS  clocks       16 of 16 items passed, 173 s
   PASS  exceptions   3 of 3 items passed, 178 s
   PASS  sdc          21 of 21 items passed, 180 s
   PASS  bench        15 of 15 items passed, 194 s
   PASS  routing      6 of 6 items passed, 208 s
   PASS  coverage     3 of 3 items passed, 251 s
   PASS  power        4 of 4 items passed, 312 s
   PASS  macros       11 of 11 items passed, 313 s
   PASS  ir           2 of 2 items passed, 381 s
   PASS  gatesim      22 of 22 items passed, 391 s
   PASS  drc          3 of 3 items passed, 434 s
   PASS  rtl          7 of 7 items passed, 440 s
   PASS  lvs          11 of 11 items passed, 486 s
   PASS  mutants      2 of 2 items passed, 607 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_output_pixels_per_clock=2 bench_running_pixel_errors=0 bench_restart_source_frames=1 synth_cells=25153 die_area_um2=2.733e+06 core_area_um2=1.768
   SIGNOFF PASS scaler_partition: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

The mutants check caught 26 of 30 over all modules (86.7%) and 16 of 20 in control logic (80%); its remaining survivors are listed in its report (the next-frame lock bit, whose holds match a step in every valid setting; the input buffer's full flag, which the link rates cannot reach; the settings clock gate's enable; stages that reset flushes within a few cycles; the frame origin condition and the gearbox's HINIT capture, whose effect stays inside the lock margin or a few cycles of a frame start). Not run: the kit's extra DRC rules and the density rules.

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

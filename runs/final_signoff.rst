Final sign-off
==============

``make signoff SIGNOFF_JOBS=13`` was run in a clean clone of commit ``74a9998`` with an empty ``build/`` folder and an empty HOME. It synthesized and built both levels to GDS, ran the whole sign-off of ``scaler_partition`` and then of ``shelduck_scl`` with ``--record``, and then the project's own checks. It took 28 minutes 42 seconds and ended with exit status 0. The clone has no copy of the locked limits beside it, so the lock check was not applicable there; CI compares the lock.

.. code-block:: none

   SIGNOFF PASS scaler_partition: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   OPEN  goals        3 of 4 items passed, 0 s
           fail die_area_um2: 1.2967e+07 (at most 1.221e+07) [open: 12,967,357 um2 against at most 12,210,000 ...]
   SIGNOFF OPEN shelduck_scl (not signed off): 28 passed; open: goals; not applicable: lock, frozen, rebuilt, faults, record

Main figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``scaler_partition``
     - ``shelduck_scl``
   * - setup slack, sign-off
     - +3.363 ns
     - +0.245 ns
   * - hold slack, sign-off
     - +0.048 ns
     - +0.062 ns
   * - power, workload
     - 22.709 mW
     - 120.49 mW
   * - static IR drop, VDD / VSS
     - 0.049% / 0.024% (limit 2%)
     - 0.080% / 0.072% (limit 1%)
   * - placed cells
     - 30,943
     - 29,039
   * - synthesized cells
     - 25,153
     - 19,824
   * - die area
     - 2,733,009 um2 (goal at most 2,740,000, met)
     - 12,967,357 um2 (goal at most 12,210,000, open)
   * - mutants caught, all and control
     - 26 of 30 and 17 of 20
     - 28 of 30 and 16 of 20
   * - line and branch coverage
     - 98.8% and 94.6%
     - 98.6% and 95.3%
   * - testbench time, twelve runs
     - 19.5 s
     - 25.8 s

The project's own checks all passed: flat timing (worst setup +1.734 ns on lclk, worst hold +0.020 ns on cclk at the fast corner in both modes, recovery at least 0.545 ns and removal at least 0.151 ns), flat clocks (skew at most 0.205 ns, insertion cclk 3.221, pclk 1.507 and lclk 1.922 ns at the slow corner), utilization (partition 58.0%, strip 36.5%), reset trees, the scan shift simulation through all 38 chains of the routed netlists, the four-state reset check of the routed netlists at both levels, the partition testbench and the floorplan check.

The figures in ``runs/signoff.csv`` were written by this run. Not run: the kit's extra DRC rules (``decks.extra_rules = false``).

Earlier run of the same RTL
---------------------------

The first ``make signoff`` with the chained word bus and the read return bus, on commit ``72faf0c`` in a clean clone, ended with exit status 2 and was not taken. The top's electrical check failed (``port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[32]``), because setup repair after the clock trees had taken out that port's buffer as of no use. The top's flow now holds every port buffer from the tree stage on (444 held). A second run on commit ``aafb267`` passed every sign-off check except the open goal, but flat timing missed hold at the fast corner by 0.005 ns on ``reg_wdata[23]`` into ``u_reg_port.wdata_q[23]``, where the top's own timing had +0.061 ns. The difference is the reference of the port budgets: flat timing takes it from the mean arrival of every cclk register, the partitions' included, which lies ahead of the strip's. Global route's hold margin was raised from 0.12 to 0.18 ns, which covers that offset and the loss to extraction that the flow's comment names. Flat hold then came to +0.020 ns, with 2,594 hold buffers at global route against 1,625.

Release runs
------------

``signoff run signoff/scaler_partition.toml --release`` and then ``signoff run signoff/shelduck_scl.toml --release`` were run on the same clone and layouts, each with its own ``--out`` folder:

.. code-block:: none

   SIGNOFF PASS scaler_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   FAIL  goals        3 of 4 items passed, 0 s
           fail die_area_um2: 1.2967e+07 (at most 1.221e+07) [open: 12,967,357 um2 against at most 12,210,000 ...]
   SIGNOFF FAIL shelduck_scl (not signed off): 29 passed; failed: goals; not applicable: lock, frozen, rebuilt, faults

In a release run an open pending row counts as a failure, so the top's verdict is FAIL on its die-area goal alone.

Strict antenna deck
-------------------

``make antenna-strict`` ran the kit's antenna deck without credit for diodes that only a higher metal joins on the top's GDS of this run, with the partitions' GDS inside:

.. code-block:: none

   31 rules, 0 markers: PASS

It took 18 minutes with 3 threads.

On the earlier layouts of commit ``5fe81ec`` the same deck, run by hand, found 0 markers in 31 rules in 18 minutes. Its marker count is read by ``scripts/count_markers.py``, which was seen to fail on a copy of that report with one marker added and on a missing report.

Density probe
-------------

The kit's density deck (``run_drc.py --density_only``) was run once on the top's GDS of commit ``5fe81ec`` as a probe, in 40 minutes. The block has no metal fill, so it fails: Activ 32.1%, GatPoly 22.5%, Metal1 24.8%, Metal2 16.6%, Metal3 18.9%, Metal4 19.0%, Metal5 13.0%, TopMetal1 9.8% and TopMetal2 20.0% of the die, against minimums of 35% (Activ and Metal1 to Metal5) and 25% (TopMetal1 and TopMetal2), with 290 markers, most of them window densities. It was not run on the release layouts, whose wiring differs only in the strip.

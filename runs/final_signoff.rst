Final sign-off
==============

``make signoff SIGNOFF_JOBS=13`` was run in a clean clone of commit ``5fe81ec`` with an empty ``build/`` folder. It synthesized and built both levels to GDS, ran the whole sign-off of ``scaler_partition`` and then of ``shelduck_scl`` with ``--record``, and then the project's own checks. It took 31 minutes 51 seconds and ended with exit status 0. The clone has no copy of the locked limits beside it, so the lock check was not applicable there; CI compares the lock.

.. code-block:: none

   SIGNOFF PASS scaler_partition: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   OPEN  goals        3 of 4 items passed, 0 s
           fail die_area_um2: 1.2955e+07 (at most 1.221e+07) [open: 12,954,905 um2 against at most 12,210,000 ...]
   SIGNOFF OPEN shelduck_scl (not signed off): 28 passed; open: goals; not applicable: lock, frozen, rebuilt, faults, record

Main figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``scaler_partition``
     - ``shelduck_scl``
   * - setup slack, sign-off
     - +3.363 ns
     - +0.243 ns
   * - hold slack, sign-off
     - +0.048 ns
     - +0.047 ns
   * - power, workload
     - 22.709 mW
     - 120.02 mW
   * - static IR drop, VDD / VSS
     - 0.049% / 0.024% (limit 2%)
     - 0.091% / 0.074% (limit 1%)
   * - placed cells
     - 30,943
     - 27,177
   * - die area
     - 2,733,009 um2 (goal at most 2,740,000, met)
     - 12,954,905 um2 (goal at most 12,210,000, open)
   * - mutants caught
     - 26 of 30 and 16 of 20
     - 27 of 30 and 15 of 20

The project's own checks all passed: flat timing (worst setup +2.103 ns on lclk, worst hold +0.019 ns on cclk at the fast corner, recovery and removal at least 0.408 and 0.185 ns in shift mode), flat clocks (skew at most 0.156 ns, insertion cclk 3.142, pclk 1.508 and lclk 1.834 ns at the slow corner), utilization (partition 58.0%, strip 35.1%), reset trees, the scan shift simulation through all 38 chains of the routed netlists, the four-state reset check of the routed netlists at both levels, the partition testbench and the floorplan check.

The figures in ``runs/signoff.csv`` were written by this run. Not run: the kit's extra DRC rules and its density rules (``decks.extra_rules = false``).

Release run
-----------

``signoff run signoff/scaler_partition.toml --release`` on the same clone and layouts gave:

.. code-block:: none

   SIGNOFF PASS scaler_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The release run of ``shelduck_scl`` cannot pass while its die-area item is open.

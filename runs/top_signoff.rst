Top sign-off
============

The whole sign-off of the top was run by ``signoff run signoff/shelduck_scl.toml`` on the routed top of commit ``94d3f91`` with the four partition copies merged into its GDS. The partition's own passing run (Partition sign-off) stands under ``build/signoff/scaler_partition``, which the levels check reads.

First run
---------

.. code-block:: none

   FAIL  structure    5 of 6 items passed, 16 s
           fail unread_input: 5 unread inputs not listed under [[allow]] what = "unread_input": link_k[5], link_k[6], link_k[7], reg_addr[0], reg_addr[1]
   FAIL  crossings    1 of 2 items passed, 84 s
           fail unlisted/func: 2372 crossings with no [[crossing]] entry
   FAIL  gatesim      18 of 20 items passed, 582 s
           fail synth/test=slot_map: fails from seed1, seed2, ones
   OPEN  mutants      0 of 2 items passed, 1395 s
           fail all: 70 % (at least 85), 21 of 30 caught
           fail control: 55 % (at least 70), 11 of 20 caught
   FAIL  levels       0 of 1 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL shelduck_scl (not signed off): 25 passed; failed: gatesim, structure, crossings, levels, record; open: mutants

DRC, LVS, IR drop (0.124% on VDD against the top's 1.0% share), power (120.5 mW with the four partitions' own 22.8 mW each), slack, clocks and electrical passed already. The fixes: the byte-address bits and the later slot's K flags of lanes 1 to 3 are listed as unread with their reasons; every crossing of the top has an entry (the link FIFO's pointers and flags, the ARM handshake, the resets, the FIFO words and the frozen slot table as qualified data, and the raw resets to the partitions, which synchronize them inside); the slot-map run no longer needs one exact link cycle; directed tests answered the mutants (Partition sign-off and the commits of the testbench); the partition's run passed; the record was written.

Second run
----------

.. code-block:: none

   PASS  mutants      2 of 2 items passed, 826 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   FAIL  record       17 of 18 items passed, 0 s
           fail power_mw: 120.47, recorded as 29.242 (within 0.585)
   SIGNOFF FAIL shelduck_scl (not signed off): 30 passed; failed: record

The mutants check caught 27 of 30 over all modules (90%) and 16 of 20 in control logic (80%). The record had been written by a run of the power check alone, which left out the partitions' power. It was written again with the levels check beside it (120.47 mW).

Passing run
-----------

The third run, with the record corrected and nothing else changed, took 14 minutes with 14 jobs:

.. code-block:: none

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 3 s
   PASS  structure    7 of 7 items passed, 12 s
   PASS  placement    3 of 3 items passed, 14 s
   PASS  antenna      1 of 1 items passed, 33 s
   PASS  grid         7 of 7 items passed, 76 s
   PASS  crossings    8 of 8 items passed, 77 s
   PASS  bench        19 of 19 items passed, 84 s
   PASS  equiv        6 of 6 items passed, 86 s
   PASS  parasitics   3 of 3 items passed, 94 s
   PASS  electrical   19 of 19 items passed, 96 s
   PASS  slack        48 of 48 items passed, 97 s
   PASS  macros       7 of 7 items passed, 98 s
   PASS  corners      12 of 12 items passed, 101 s
   PASS  coverage     3 of 3 items passed, 123 s
   PASS  rtl          6 of 6 items passed, 174 s
   PASS  clocks       16 of 16 items passed, 175 s
   PASS  constrained  19 of 19 items passed, 176 s
   PASS  exceptions   3 of 3 items passed, 177 s
   PASS  sdc          25 of 25 items passed, 177 s
   PASS  gatesim      22 of 22 items passed, 267 s
   PASS  power        8 of 8 items passed, 273 s
   PASS  routing      6 of 6 items passed, 367 s
   PASS  ir           2 of 2 items passed, 430 s
   PASS  lvs          10 of 10 items passed, 493 s
   PASS  mutants      2 of 2 items passed, 760 s
   PASS  drc          3 of 3 items passed, 826 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_output_pixels_per_clock=2 bench_running_pixel_errors=0 bench_restart_source_frames=1 synth_cells=19100 die_area_um2=1.2955e+07 core_area_um2=1.2838e+07 cel
   SIGNOFF PASS shelduck_scl: 31 passed; not applicable: frozen, rebuilt, faults

Not run: the kit's density rules. The partitions are black boxes to DRC and LVS at this level, and their own passing runs checked them.

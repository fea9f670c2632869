Partition functional ECO, release 1.5
=====================================

Release 1.5 adds the interrupt output ``cfg_irq`` to ``scaler_partition`` as a functional ECO on the routed and signed-off layout of release 1.4. The new RTL adds 19 flops to ``u_registers`` and new read values to ``cfg_rdata``. In the first form, which the sections below up to Sign-off describe, the new flops ran on the free-running ``cclk`` and every other register kept its next-state function. In the released form they share the access clock, whose gate's enable changed too (section Interrupt registers behind the access gate). The ECO starts from ``build/scaler_partition/final.odb`` and is built by ``make eco-partition``, which runs the patch, route and finish stages, the GDS and the abstract and timing views in ``build/eco/views``. With four threads the three layout stages took 25 s, and a second run from the same patch gave the same ``final.def`` byte for byte.

Patch
-----

The new RTL is synthesized as the base was, and the patch script compares that netlist with the base's ``final.v``. Registers match by name. The changed registers are the 19 flops that the base lacks and the 32 bits of ``u_registers.cfg_rdata``, which the make rule lists. The script copies the fan-in cone of each changed register into the database, but takes a base net wherever one computes the same function. Two nets count as equal when they compute the same truth table over the same registers, ports and constants, for nets with up to 12 such leaves, and when they are built from equal nets by cells of the same function above that size. Buffers, inverter pairs and cell sizes do not count. For 23 of the 32 ``cfg_rdata`` bits the base's next-state function equals the new one, and those bits are left alone.

The first version matched by structure alone. It copied 444 gates and left 404 base gates dead, because synthesis had built the read multiplexer of the new RTL differently throughout. The copied gates kept the sizes of synthesis, which leaves the fanout of wide nets to layout. Sign-off then failed on the copied logic:

.. code-block:: text

   FAIL  electrical   11 of 19 items passed
           fail fanout/func/slow_1p08V_125C: 16 pins over; worst eco_cell_45/Y 28 (at most 8), eco_cell_118/Y 24 (at most 8)
           fail slew/func/slow_1p08V_125C: 6 pins over; worst eco_cell_169/B2 3.226 ns (at most 2.507)
   FAIL  slack        41 of 42 items passed
           fail setup/func/slow_1p08V_125C: -0.56501 ns (at least 0), u_registers.request_addr[5]$_DFFE_PP0P_/Q to u_registers.cfg_rdata[14]$_DFF_PP0_/D

Matching nets of few leaves by their truth table took the copy to 119 gates and the dead gates to 67. The nets of the new logic are then repaired for slew, capacitance and fanout with every base cell and untouched net held. A slew margin of 10% left the copied read cone 1.30 ns of setup slack at sign-off, and 50% gave 1.48 ns with 31 buffers and resized gates.

Placement, trees and scan
-------------------------

Each new cell is placed at the middle of the drivers and pins it connects to, and base nets with the needed function are chosen by the nearest driver with room under the fanout limit of 8. The fill is taken out, every base cell is locked, the new cells are legalized into free sites, and the base cells are released. No base cell moved.

Each new flop joins the ``cclk`` tree, its reset tree and the ``scan_en`` tree at the depth of the nearest net that drives registers, on a net with room or on a new branch beside the nearest one. The trees gained 5 clock leaves, 8 reset branches, 6 ``scan_en`` branches and one inverter on a repair tree that was full. A new clock leaf is a ``sg13g2_buf_4`` whatever the leaf beside it is. Copies of the ``sg13g2_buf_16`` leaves loaded a ``sg13g2_buf_2`` branch that base flops share and made them 120 ps later, against 25 ps with the smaller leaf. The reset and test trees keep their balance and the fanout limit (``check_trees``), and every SRAM clock pin stays within its registers' spread on the patched database (``check_sram_clock_arrivals``), before anything is routed.

The flops take their scan twins (``sg13g2_sdfrbpq_1``) and enter the ``cclk`` chains ahead of the nearest chain flop. Chains 0 to 5 now hold 612, 613, 615, 615, 618 and 622 flops. The shift simulation of all eight chains passed on the final netlist with the new chain list, and failed with the base's list (19 flops in no chain):

.. code-block:: text

   make scan-shift-partition SCAN_PARTITION_NETLIST=build/eco/scaler_partition/final.v \
     SCAN_PARTITION_CHAINS=build/eco/scaler_partition/scan_chains.txt
   8 passed, 0 failed

``cfg_irq`` sits on the west edge on Metal3 at 251.58 um, one track step (2.1 um) below ``cfg_rdata[31]``, in the gap ahead of the scan pins, and its output buffer stands beside the pin as the others do.

Routing and repair
------------------

The 373 nets that gained or lost pins lost their wires and were routed incrementally, with no router violation left. On the extracted wires, setup needed no repair. Hold is repaired to 0.05 ns on the new logic, which took 15 buffers, after which 24 nets were routed again. Without that margin 4 buffers sufficed, but the new scan path from ``u_registers.settle[0]`` into ``u_horizontal_scaler.line_words[0]``, whose clock comes through two clock gates, kept 0.066 ns of hold at the fast corner at sign-off, against 0.103 ns in the base. Fill then went back to the base's places where these stayed free (75,047 of 75,398 cells), and new fill closed the gaps.

Of the base nets that remain, 241 have other wires than before. 182 of them were routed on purpose, and the router moved the other 59 (list in ``build/eco/scaler_partition/rerouted.txt``), among them 3 clock leaf nets and 11 nets of the reset and test trees. The sign-off command counts 513 rerouted nets, which takes in the 205 new nets and the 67 removed ones.

Sign-off
--------

``signoff run signoff/scaler_partition_eco.toml --only frozen,equiv,rtl,structure,slack,electrical,clocks,routing,placement,antenna -j 4`` passed every check it ran. ``equiv`` proved the ECO's netlist equal to the new synthesized netlist with ``scan_en`` at 0, and ``rtl`` compared it with the new RTL, 65 of 17,118 points resting on random cycles.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5 ECO
   * - Setup, func, slow (ns)
     - 2.770
     - 1.473
   * - Setup, func, fast (ns)
     - 4.238
     - 4.237
   * - Setup, shift, slow (ns)
     - 5.904
     - 5.891
   * - Setup, shift, fast (ns)
     - 8.310
     - 8.306
   * - Hold, func, slow (ns)
     - 0.323
     - 0.319
   * - Hold, func, fast (ns)
     - 0.103
     - 0.100
   * - Hold, shift, slow (ns)
     - 0.323
     - 0.319
   * - Hold, shift, fast (ns)
     - 0.103
     - 0.100
   * - Clock skew (ns)
     - 0.096
     - 0.208
   * - Largest clock slew, typical (ps)
     - 66
     - 103
   * - Cells added, removed, resized, moved
     -
     - 205, 67, 0, 0
   * - Cell area (um2)
     - 582,745
     - 585,237
   * - Wire length (um)
     - 1,759,297
     - 1,793,998

The worst setup path runs from ``request_addr[5]`` through the base's address decode into the copied read cone of ``cfg_rdata[3]``. The worst hold path at the fast corner is the new settle count, from ``u_registers.settle[0]`` to ``settle[1]``. The clock skew figure doubled because the new flops come last. On the flow's own extraction the registers' latest arrival at the slow corner went from 1.961 to 2.094 ns, with the mean at 1.913 and 1.916 ns, and the latest are new flops up to 300 um from their new leaf. The largest clock slew, 103 ps at ``u_registers.swap_done_enable``, is that of a new ``sg13g2_buf_4`` leaf (limit 150 ps). Port registers stay within 0.064 ns of their mean arrival in the functional mode (limit 0.5 ns).

The ``[frozen]`` table keeps placement, outline, pins and pin order against the base's ``final.def``. Its exceptions are ``cfg_irq``, ``cfg_rdata[31]`` (the pin order names the neighbour of the new pin as the change) and the 67 removed gates. The placement check does not compare fill, so the fill cells that gave way need no entry. A ``FILLER_*`` entry matched no change and failed the check.

Three more runs on the same layout passed ``lock``, ``design``, ``size``, ``grid``, ``crossings``, ``macros``, ``parasitics``, ``corners``, ``constrained``, ``exceptions``, ``sdc``, ``lvs`` and ``drc`` (862 rules with the kit's extra rules, 19.6 min), and ``bench``, ``gatesim``, ``power`` and ``ir`` (12.12 mW on the workload against the base's 11.98 mW, 0.030% of static drop). The gate-level runs used the testbench of the new RTL on the ECO's netlist. ``levels`` does not apply to the partition. Not run: ``coverage``, ``mutants`` and the records of the release (``rebuilt``, ``goals``, ``faults``, ``record``). The abstract and timing views in ``build/eco/views`` were written from the final database, one corner a session.

Interrupt registers behind the access gate
------------------------------------------

The first release run of the ECO above failed the stopped-outputs power check. With the 19 new flops on the free-running cclk, a stopped partition drew 1.211 mW, 10.8% of partition 2's workload power of 11.263 mW, against the limit of 10% and the 1.073 mW of release 1.4:

.. code-block:: text

   stopped u_partition2: 1.211 mW, 10.8% of its workload 11.263 mW (from build/power/workload/units.tsv), limit 10.0%: FAIL

The increase was the clock of the new flops: 0.081 mW on their clock pins and 0.058 mW in the five new cclk leaves, against a stopped partition that otherwise clocks only 69 flops. The interrupt registers now share the clock of the register block's ``u_access_gate``, whose enable also opens while the settle count runs, when a followed status bit differs from its last value, and when ``cfg_irq`` would change. So every edge that could change one of them still comes, in every state of the other clocks, and a stopped partition gives them none. The partition testbench (32 runs) and the top testbench passed on the changed RTL.

The ECO copies the gate's new enable as it copies a register's data input, and joins the new flops to the gated tree below ``u_access_gate`` at the depth of its other leaves. The old enable's OR gate loaded a reset tree net, which is held, so the sweep lifts a net's hold while a dead gate on it is removed. With these changes the stage added 218 cells and removed 70, and sign-off counted 544 rerouted nets. ``make power-stopped`` then gave 1.075 mW for each stopped partition.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - ECO, free-running clock
     - ECO, access gate
   * - Setup, func, slow (ns)
     - 2.770
     - 1.473
     - 1.622
   * - Hold, func, fast (ns)
     - 0.103
     - 0.100
     - 0.103
   * - Clock skew (ns)
     - 0.096
     - 0.208
     - 0.156
   * - Cells added, removed
     -
     - 205, 67
     - 218, 70
   * - Stopped partition (mW)
     - 1.073
     - 1.211
     - 1.075

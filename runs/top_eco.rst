Top functional ECO
==================

Release 1.5 adds the interrupt line to the routed top of release 1.4. Nineteen flops join ``reg_port`` on the free-running cclk (the cause flags and enables, a capture flop of each partition's ``cfg_irq`` and the ``reg_irq`` flop), ``reg_rdata`` gains the three new read values, and the new output ``reg_irq`` leaves on the north edge. The change was made on the release 1.4 layout by ``make eco-top-final eco-top-gds`` and judged by ``make eco-flat-checks`` (flat timing, flat clocks and reset trees) with the partition's ECO'd database and views, and by ``signoff run signoff/shelduck_scl_eco.toml --only frozen,equiv,structure,slack,electrical,clocks,routing,placement -j 4``, all with 4 threads.

Patch
-----

The top's ECO session reads the base's final DEF against the partition's new abstract, since the base database holds the old partition master without ``cfg_irq``. The changed RTL was synthesized, linked flat as the base netlist is, and compared with the base netlist register by register. The 19 new registers and ``u_reg_port.reg_rdata[*]`` had their fan-in cones copied into the layout, where a base net with the same function was not at hand, and the old cones were swept.

.. list-table::
   :header-rows: 1

   * - Item
     - Count
   * - registers added
     - 19
   * - ``reg_rdata`` bits whose cone changed
     - 16 of 32
   * - gates copied, base nets reused
     - 177, 146
   * - base cells swept
     - 74
   * - repeaters on ``cfg_irq`` (partitions 0 to 3: 875, 1,429, 2,612 and 3,942 um)
     - 3, 4, 7 and 10
   * - new cells of the patch stage, with tree buffers, diodes and the port buffer
     - 257

``reg_irq`` takes the next track east of ``reg_rdata[31]`` on Metal4 (x 172.80 um, 1.92 um pitch), with a ``sg13g2_buf_4`` beside it as every switching port has. Each new flop took its scan twin (``sg13g2_sdfrbpq_1``) and went into the top's cclk chain between the two flops where it adds the least wire, so that chain 32 now holds 526 flops. ``build/eco/shelduck_scl/scan_chains.txt`` is written with the new order.

The first patches failed in these ways, each fixed in the stage:

- The patch script copied each partition as a gate, since the base netlist has no net on the new pin. The base netlist given to it now has a net with one load on each ``cfg_irq``, and the ECO session puts that net on the pin before the patch.
- Sweeping the old cones after the new pins had chosen their base nets left 8 or more new loads on decode nets that were full under the fanout limit. The sweep now runs first, while each waiting pin holds a net of its group, and where a base net still has no room for all its new pins one new buffer on it drives them (two nets).
- The legal places of the new flops lay 100 to 150 um from the cclk leaves, since the strip is full around ``reg_port``, and leaves loaded from that far made the new flops up to 0.116 ns later than any base register. Each new flop now stands at the middle of its loads, moves to the nearest cclk leaf of its depth when none lies within 250 um, and is legalized ahead of the other new cells. Its clock, reset and scan enable pins then join a leaf within 40 um, or a new leaf beside the flop on the parent of the nearest leaf, or a new branch of the same stage count. A base clock net takes new loads only up to the largest fanout of the base nets of its level and driver size: with two new flops on it, the ``sg13g2_buf_1`` leaf of ``u_reset_sync1.stage2`` came 0.16 ns later.
- Sign-off failed the slew limit on the long ``cfg_irq`` wires (``u_reg_port.partition_irq[3]$_DFF_PP0_/D 7.832 ns (at most 2.507)``), which the repair on extracted wires had mended with ``sg13g2_buf_1`` cells. Each ``cfg_irq`` now gets a ``sg13g2_buf_4`` beside the partition pin and one every 400 um, the spacing of the tree repeaters, and its partition diode stands beside the first.
- With a capture flop left beside its partition, its own output ran 3 mm to ``reg_port`` and the scan path into ``u_link_fifo.overflow_seen`` broke the slew limit (4.427 ns). Placing each new flop at the middle of its loads keeps the long wire on the repeated ``cfg_irq``.

Before routing
--------------

The reset and test trees keep their balance and fanout (``check_trees``). The new pins joined the trees as follows:

.. list-table::
   :header-rows: 1

   * - Tree pins
     - Existing leaf
     - New leaf
     - New branch
   * - CLK (cclk, depth 20)
     - 11
     - 7
     - 1 (3 stages)
   * - RESET_B (``u_reset_sync1.stage2``, depth 9)
     - 12
     - 6
     - 1 (2 stages)
   * - SCE (``scan_en``, depth 9 or 10 as the neighbour)
     - 10
     - 6
     - 3 (2 stages)

On placement estimates the strip's base registers moved from -0.017 to -0.054 ns of their offset to the partitions' registers (bound 0.05 ns), and the spread of cclk over both levels' base registers and the new flops is 0.398 ns at the slow corner and 0.154 ns at the fast one (bound 0.5 ns, which keeps 0.1 ns of the specification's 0.6 ns for routing). With the bound at 0.3 ns the stage stops: ``slow cclk registers of both levels: base 2.842 to 3.120 ns, patched 2.842 to 3.228 ns, spread 0.386 ns, OVER 0.30 ns``.

``make strip-budget`` on the patched database gives the worst cut at y 3,258 um 618 nets against 664 usable tracks (93.1%), against 615 on the base's final layout. The stage stops above 97.7%, the demand of the placed base from which it routed clean (649 of 664). With ``STRIP_BUDGET_LIMIT=90`` it stopped: ``failed: the worst cut takes 618 of 664 usable tracks (93.1%), above 90%``.

Routing
-------

The 438 nets whose pins changed lost their wires, 181 of them routed before, and were routed again from incremental guides. The first detailed route started from 622 violations and ended with none, as did the routes of the repair on extracted wires (3 fanout buffers, 7 hold buffers) and the route after it. Every placed cell was locked through these steps, so only the cells that they added were legalized. The router moved the wires of 523 nets whose pins did not change (``build/eco/shelduck_scl/rerouted_nets.txt``). Thirteen of them are clock nets: two cclk leaves, and leaves behind the clock gates of the ``reg_port`` table, the slot map, the framer and two unpackers, which share the rows around the new cells. The antenna check of the final layout found no net.

Sign-off
--------

.. code-block:: none

   PASS  placement    3 of 3 items passed, 8 s
   PASS  structure    7 of 7 items passed, 11 s
   PASS  equiv        6 of 6 items passed, 46 s
   PASS  frozen       5 of 5 items passed, 47 s
           note: placement: frozen.except allows 74 changes
   PASS  electrical   19 of 19 items passed, 128 s
   PASS  slack        48 of 48 items passed, 128 s
   PASS  routing      6 of 6 items passed, 152 s
   PASS  clocks       16 of 16 items passed, 209 s

Frozen gave 263 cells added (the patch stage's and the repair's on extracted wires), 74 removed, none resized or moved, and 969 nets rerouted against the release 1.4 DEF, the 438 whose pins changed among them. The except list names the new pin and the 74 swept gates. Equivalence proves the ECO'd netlist equal to the new synthesized netlist, with ``scan_en`` held at 0.

.. list-table::
   :header-rows: 1

   * - Worst slack (ns)
     - Release 1.4
     - ECO
   * - setup, func, slow
     - 1.095
     - 1.094
   * - setup, func, fast
     - 3.217
     - 3.217
   * - setup, shift, slow
     - 0.698
     - 0.669
   * - setup, shift, fast
     - 4.372
     - 4.361
   * - hold, func, slow
     - 0.483
     - 0.465
   * - hold, func, fast
     - 0.137
     - 0.137
   * - hold, shift, slow
     - 0.483
     - 0.465
   * - hold, shift, fast
     - 0.137
     - 0.137

The top's own clock skew at sign-off rose from 0.169 to 0.304 ns and its port skew from 0.081 to 0.261 ns, both on the new flops. The new output's hold at the fast corner is 0.163 ns (``u_reg_port.reg_irq$_DFF_PP0_/Q to reg_irq``).

Flat checks
-----------

``make eco-flat-checks`` ran flat timing, the flat clock figures and the reset trees on both ECO'd levels with the changed constraints, and all passed. The release 1.4 figures come from the same checks on the base layouts, run beside them.

.. list-table::
   :header-rows: 1

   * - Flat figure (ns)
     - Release 1.4
     - ECO
   * - cclk setup, func, slow
     - 2.677
     - 1.989
   * - cclk hold, func, fast
     - 0.062
     - 0.025
   * - lclk setup, func, slow
     - 1.223
     - 1.220
   * - cclk skew over both levels, slow
     - 0.169
     - 0.397
   * - cclk skew over both levels, fast
     - 0.068
     - 0.150
   * - cclk insertion, slow
     - 3.232
     - 3.473

.. code-block:: none

   flat func fast hold      cclk           WNS   0.025 ns TNS    0.000 ns limit 0.000 ns met
   clock slow cclk   15306 registers 28 SRAM pins, arrival 2.884 to 3.281 ns, skew 0.397 ns (limit 0.600) met, insertion 3.473 ns (limit 5.100) met
   reset u_reset_sync1_stage2 func slow: 380 sinks, 9 to 9 stages (limit 12, within), 227 cells, largest fanout 8

The worst flat setup path now lies inside a partition, from ``u_registers.request_addr[5]`` to ``u_registers.cfg_rdata[3]``, which the partition's own ECO changed. The worst flat hold is the new output ``reg_irq``, whose data reaches the port 0.025 ns after the hold requirement, which flat timing takes from the partitions' mean clock arrival. The cclk skew over both levels grew from 0.169 ns in release 1.4 to 0.397 ns, its late end being the new flops. The shift check through all 38 top chains, with the partition's ECO'd netlist and chains, passed (``38 passed, 0 failed``). An early run of the flat checks read parasitics of an older layout, because the call then passed the ECO'd layouts with ``-o``, which took them as older than those parasitics, and showed a setup miss of -2.440 ns through ``sg13g2_buf_1`` repair buffers. The flat checks now read the release databases directly, so their parasitics are extracted again whenever a layout changes.

Not run
-------

DRC, LVS, the sign-off antenna check, the strict antenna deck on the merged GDS, IR drop, power, the testbench, crossings and the levels check were not run on the ECO'd top. The figures rest on the partition's ECO'd views as built beside this run, and change with them.

The release run repeated this stage on the partition's released form, whose interrupt registers share its access clock (run record Partition ECO). The top's patch, cells and frozen figures came out the same, and with the new partition views flat timing gave +1.220 ns of setup and +0.020 ns of hold, again on ``reg_irq``, with the cclk skew over both levels at 0.396 ns (run record Final sign-off, section Release 1.5).

SRAM clock pins behind gated trees
==================================

With the clock gating of release 1.3 almost every register of the partition sits behind a gate, so the ungated part of each tree shrank to a few leaves. The release 1.2 tree stage hung each SRAM clock pin on a copy of a register leaf's buffer near the registers' mean arrival, and that no longer worked. The runs below were made on scratch builds of the gated RTL while it was being written, each judged at the tree stage of the partition and, where it got that far, after routing. Arrivals are the slow corner's late ones and the fast corner's early ones, from the flow's own report.

Release 1.2 method on the gated RTL
-----------------------------------

The cclk tree had 20 leaf nets, of which 7 held registers near the mean. The SRAM buffers were hung 255 to 675 um from their pins, and the pclk read ports of two line buffers 1,062 and 1,195 um away. The stage stopped with pins outside the registers' spread, the worst ``u_line_buffer0.u_macro/B_CLK`` at 2.44 spreads from the mean.

.. code-block:: text

   cclk: 7 register leaves within 0.018 ns of the mean arrival 1.849 ns
   tree pclk fast u_line_buffer0.u_macro/B_CLK: arrival 0.748 ns, +0.129 ns from the mean, OUTSIDE the registers' spread

Taking leaves that feed gates and trunk nets as candidates too brought every cclk pin inside, but two pclk pins stayed outside, and a buffer hung on a trunk net delayed the registers below it (the latest cclk register moved from 1.927 to 2.288 ns). With ``-no_insertion_delay`` the tree builder stopped balancing the gated branches (cclk registers from 1.068 to 2.734 ns), and with the SRAM pins left on the port's net it placed them 0.18 to 0.24 ns ahead of the cclk registers.

A gate for each SRAM port
-------------------------

Each SRAM port now has a clock gate of its own in its wrapper, enabled by the port's access enable (RTL commit ``83e26ec``). The tree stage places the gate beside its pin before the tree is built, so the builder feeds it like a register, and then tries up to two buffers or an inverter pair between the gate, or the builder's buffer behind it, and the pin, in every size and on a few places, and for a gate with no cell behind it a few places away from the macro's edge. The choice that brings the pin nearest the middle of its registers' spread at both corners is kept, and it is made again after repair. In the build of ``83e26ec`` no pin lay outside the spread after the tree or after repair.

Routing moved the pins later than the estimate did, while the registers moved earlier, and with the spreads as narrow as they now are (cclk registers from 2.211 to 2.379 ns slow and from 0.813 to 0.857 ns fast, pclk registers from 1.730 to 1.836 ns and from 0.637 to 0.672 ns, in that build) five of the ten pins ended outside, in nine arrivals over the two corners, by up to 0.10 ns from the mean:

.. code-block:: text

   routed cclk slow u_coefficient_bank.u_ram1.u_macro/A_CLK: arrival 2.413 ns, +0.099 ns from the mean, OUTSIDE the registers' spread
   routed pclk slow u_line_buffer1.u_macro/B_CLK: arrival 1.867 ns, +0.093 ns from the mean, OUTSIDE the registers' spread
   9 SRAM clock pins arrive outside the registers' spread after routing

The flow therefore reported the pins' places (``build/scaler_partition/sram_clocks.rpt``) and no longer stopped on them in release 1.3. The specification's skew limit of 0.6 ns in each domain, SRAM pins counted, is judged by ``make flat-clocks``.

Sizing on extracted wires
-------------------------

The partition flow now has an ECO stage between detailed routing and the finish (``flow/partition/eco_sizes.tcl`` and ``flow/partition/eco.tcl``). The first session extracts the routed database and sizes, for each SRAM pin, the chain buffers between its gate and the pin. Where the gate's leaf buffer drives nothing but SRAM gates, that leaf and the buffer ahead of it, which drives only the leaf, are sized too, in every pair of sizes, with the pins' chains sized again for each pair. A resize keeps every wire, so the extraction still holds while the sizes are compared. The second session applies the sizes to the routed database, legalizes the resized cells with every other cell locked, routes their nets again incrementally, and fails if any pin is still outside its registers' spread on the new extraction. Two sessions are needed because the extraction changes the database.

The two pclk read ports that had no chain (``u_line_buffer0`` and ``u_line_buffer1``) were the hardest case. Each gate hangs on a leaf buffer of size 1 behind a size-2 buffer, both serving the gate alone, so the leaf alone gave no earlier arrival in any size, and the pair in size 16 brought the pin to the middle. On the release 1.3 routed database (the sign-off clone of ``163b73d``) 18 cells were resized and 30 nets routed again, with no router violation, in 25 s:

.. code-block:: text

   eco pclk slow u_line_buffer1.u_macro/B_CLK: arrival 1.793 ns, +0.019 ns from the mean, within the registers' spread
   eco cclk slow u_coefficient_bank.u_ram1.u_macro/A_CLK: arrival 2.321 ns, +0.007 ns from the mean, within the registers' spread

.. list-table::
   :header-rows: 1

   * - Figure, release 1.3 routed database
     - Routed
     - After the ECO stage
   * - pins outside the spread (10 pins, 2 corners)
     - 5 pins, 9 arrivals
     - 0
   * - worst pin beyond the latest register, slow
     - +0.034 ns (cclk), +0.031 ns (pclk)
     - inside, the worst -0.051 ns from the mean (cclk)
   * - cclk hold WNS, slow / fast
     - +0.172 / +0.079 ns
     - +0.233 / +0.079 ns
   * - pclk hold WNS, slow / fast
     - +0.089 / +0.019 ns
     - +0.163 / +0.037 ns
   * - setup WNS, cclk / pclk, slow
     - +2.932 / +3.331 ns
     - +2.933 / +3.326 ns

These are the flow's own figures on the routed and ECO databases. The sign-off figures of the release that carries the stage are in the run record Final sign-off.

.. list-table::
   :header-rows: 1

   * - Build
     - Stage reached
     - Arrivals outside the spread, pin and corner
     - Worst
   * - release 1.2 method, gated RTL
     - tree (stopped)
     - 3 after the tree
     - 2.44 spreads
   * - leaves feeding gates and trunk nets as candidates
     - tree (stopped)
     - 2 after the tree
     - 1.03 half spreads
   * - own gate per port, chain search after the tree
     - routed
     - 0 after repair, 4 after routing
     - +0.096 ns (pclk, slow)
   * - the same, gates beside the pins and a second search after repair, on a draft of the gated RTL
     - routed
     - 0 after repair, 6 after routing
     - +0.171 ns (pclk, slow)
   * - the same on ``83e26ec``
     - routed
     - 0 after repair, 9 after routing
     - +0.099 ns (cclk, slow)
   * - ECO stage on the extracted routed database of ``163b73d``
     - routed again
     - 0
     - -0.051 ns from the mean (cclk, slow)

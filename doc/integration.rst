Integration notes
=================

Shelduck-SCL is delivered as one hard block, ``shelduck_scl``, which contains four copies of the hardened partition ``scaler_partition``. The chip sees only the top's ports, listed in the Shelduck-SCL interface document. This note covers what the integrator must provide around the block: clocks, resets, the clock-stop sequence, scan and the views.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Requirement
   * - ``lclk``
     - 135 MHz or 81 MHz
     - may stop at any time while ``lrst_n`` is low
   * - ``cclk``
     - 100 MHz
     - must run whenever the register port or any output is used
   * - ``pclk0`` to ``pclk3``
     - 12.5 to 80 MHz
     - may stop, or change rate, only while STOP of that output is 1

The clocks need no phase relation. A clock may stop glitch-free at any level. The block has no clock mux and no divider, and every gated clock inside it comes from a ``sg13g2_slgcp_1`` whose test enable is ``scan_en``.

Reset scheme
------------

Each domain has its own active-low reset port, asserted asynchronously and released through a two-stage synchronizer in each level that holds registers of that domain. The synchronizer drives one reset register for each unit, so all registers of a domain leave reset on the same clock edge. The minimum lengths and the effect of each reset alone are given in the Shelduck-SCL specification, section Resets, stop and restart.

.. list-table::
   :header-rows: 1

   * - Port
     - Driven by
     - Clears
   * - ``lrst_n``
     - receive PHY, low while the link trains
     - link domain, ``link_fifo`` on both sides, ARM
   * - ``crst_n``
     - system reset
     - core domain of the top and every partition, ``link_fifo``, and every pixel domain through STOP
   * - ``prstN_n``
     - output N's clock synthesizer, low while it is not locked
     - pixel domain of output N

The pixel domain of output N is reset by ``prstN_n`` AND (NOT STOP OR ``test_mode``), combined ahead of its reset synchronizer. STOP is a cclk register whose reset value is 1, so after ``crst_n`` every output is held in reset until software has loaded a raster and cleared STOP. In ``test_mode`` every synchronizer passes its reset port straight through, and STOP no longer reaches the pixel domain, so scan shift and capture are controlled from the reset ports alone.

Clock-stop sequence
-------------------

A mode change or an unplug of output N follows this order:

1. Software sets STOP of partition N. The pixel domain enters reset at once, whether pclkN runs or not, and output N drives DE, syncs and pixels low.
2. The synthesizer may now stop pclkN, change its rate and hold ``prstN_n`` low while it relocks.
3. Software writes the new raster into the staging registers and sets UPDATE, which is accepted at once while STOP is 1.
4. Once pclkN runs at the new rate and ``prstN_n`` is high, software clears STOP.
5. The pixel domain loads the shadow set before its raster starts and locks its first frame to the next source frame. UPDATE_PENDING reads 1 until the load is seen on cclk.

The link, the core side of every partition and the other outputs are not affected by any step, because a partition never stalls the link FIFO and no register access waits for a pixel clock.

Scan
----

The block has 38 scan chains on ``scan_in[37:0]`` and ``scan_out[37:0]``: partition N's eight chains at bits 8N to 8N+7 and the top's six chains at bits 32 to 37. Each chain is in one clock domain, whose clock port carries the 25 MHz tester clock in shift mode. ``scan_en`` and ``test_mode`` must be held at 0 in functional use.

Views
-----

``make views`` builds the hand-off views of both levels under ``build/views/``: GDS, LEF, Liberty for the slow, typical and fast corners, the netlist, SPEF and the SDC of both modes. The partition's Liberty views are written one corner per session, from an SDC without driving cells, so that the fast view carries the fast clock-to-output.

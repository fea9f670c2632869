Shelduck-SCL interface
======================

Shelduck-SCL is seen from outside through the link input, the register port, four pixel outputs, six clocks with their resets, and the scan ports. Every port is a plain synchronous digital signal of the clock given in the tables. Widths are in bits.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``lclk``, ``lrst_n``
     - in
     - 1
     - 
     - west
     - link clock, 135 MHz (81 MHz at the lower rate), and its reset
   * - ``link_data``
     - in
     - 64
     - lclk
     - west
     - eight link symbols a cycle, see `Link input`_
   * - ``link_k``
     - in
     - 8
     - lclk
     - west
     - ``link_k[j]`` marks symbol j as a K-code
   * - ``link_valid``
     - in
     - 1
     - lclk
     - west
     - the symbols of this cycle are valid
   * - ``cclk``, ``crst_n``
     - in
     - 1
     - 
     - west
     - core clock, 100 MHz, and the system reset
   * - ``reg_req``, ``reg_write``
     - in
     - 1
     - cclk
     - north
     - register request and its direction
   * - ``reg_addr``
     - in
     - 16
     - cclk
     - north
     - byte address, bits 1:0 ignored
   * - ``reg_wdata``
     - in
     - 32
     - cclk
     - north
     - write data
   * - ``reg_ack``
     - out
     - 1
     - cclk
     - north
     - one-cycle acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - cclk
     - north
     - read data, valid with ``reg_ack``, zero otherwise
   * - ``reg_irq``
     - out
     - 1
     - cclk
     - north
     - interrupt request, high while an enabled cause is pending, see `Interrupt`_
   * - ``pclkN``, ``prstN_n``
     - in
     - 1
     - 
     - east
     - pixel clock of output N (N = 0 to 3) and its reset
   * - ``outN_pixel``
     - out
     - 48
     - pclkN
     - east
     - two pixels, see `Pixel output`_
   * - ``outN_de``, ``outN_hsync``, ``outN_vsync``
     - out
     - 1
     - pclkN
     - east
     - data enable and syncs, active high
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - 
     - west
     - scan shift enable and test mode, 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 38
     - chain's clock
     - west
     - chains 0 to 31 are partition N's chains 0 to 7 at 8N to 8N+7, chains 32 to 37 are the top's own

Partition ports
---------------

``scaler_partition`` has the parameter ``TAPS`` (luma taps, 3 to 5, default 3), which the top does not override.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``cclk``, ``crst_n``
     - in
     - 1
     -
     - west
     - core clock and the top's ``crst_n`` port, synchronized inside the partition
   * - ``in_valid``
     - in
     - 1
     - cclk
     - west
     - a word for this partition
   * - ``in_data``
     - in
     - 120
     - cclk
     - west
     - five pixels, pixel i in bits 24i+23 to 24i
   * - ``in_count``
     - in
     - 3
     - cclk
     - west
     - valid pixels in the word, 1 to 5, from pixel 0 up
   * - ``in_sof``, ``in_sol``, ``in_eol``
     - in
     - 1
     - cclk
     - west
     - first word of a frame, of a line, last word of a line
   * - ``cfg_req``, ``cfg_write``
     - in
     - 1
     - cclk
     - west
     - one-cycle register request for this partition and its direction
   * - ``cfg_addr``
     - in
     - 12
     - cclk
     - west
     - byte offset in the partition's 4 KB window
   * - ``cfg_wdata``
     - in
     - 32
     - cclk
     - west
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - cclk
     - west
     - one-cycle acknowledge
   * - ``cfg_rdata``
     - out
     - 32
     - cclk
     - west
     - read data with ``cfg_ack``, zero in every other cycle
   * - ``cfg_irq``
     - out
     - 1
     - cclk
     - west
     - the partition's interrupt request, taken by the top into IRQ_PENDING
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - west
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - chain's clock
     - west
     - the partition's scan chains, 0 to 5 shifting on cclk and 6 and 7 on pclk
   * - ``pclk``, ``prst_n``
     - in
     - 1
     -
     - east
     - pixel clock and the top's ``prstN_n`` port
   * - ``out_pixel``, ``out_de``, ``out_hsync``, ``out_vsync``
     - out
     - 48, 1, 1, 1
     - pclk
     - east
     - as ``outN_*`` at the top

Link input
----------

Each lclk cycle with ``link_valid`` high carries two time slots of the four lanes. Symbol j is ``link_data[8j+7:8j]`` with ``link_k[j]``. Symbols 0 to 3 are lanes 0 to 3 of the earlier slot and symbols 4 to 7 are lanes 0 to 3 of the later slot. A cycle with ``link_valid`` low carries nothing and does not advance the slot count.

A multi-stream transport packet (MTP) is 64 time slots, so it lasts 32 valid cycles. Slot 0 of every MTP is the MTP header and is never allocated to a stream. Every MTP header arrives in the earlier slot (symbols 0 to 3), and the receive link layer must pair symbols so. SR or ACT in the later slot is not recognized. The block recognizes these symbols, each sent on all four lanes of one slot:

.. list-table::
   :header-rows: 1

   * - Symbol
     - Code
     - Where
     - Meaning
   * - SR
     - K28.0 (0x1C)
     - slot 0
     - scrambler reset; the framer aligns its slot count to it
   * - ACT
     - K28.2 (0x5C)
     - slot 0
     - allocation change trigger; an armed pending slot table becomes active from the next MTP. An ACT in several consecutive MTP headers applies the armed table once, from the MTP after the first (VESA DisplayPort Standard, Multi-Stream Transport, the ACT sequence).
   * - BS
     - K28.5 (0xBC)
     - stream slot
     - blanking start, ends the active pixels of a line; the next symbol group of the stream is VB-ID
   * - BE
     - K27.7 (0xFB)
     - stream slot
     - blanking end, the next symbol group of the stream starts the pixels of a line
   * - FS, FE
     - K30.7 (0xFE), K23.7 (0xF7)
     - stream slot
     - fill start and fill end; groups between them are stuffing and are dropped

Any other slot-0 header (a data symbol) is an ordinary MTP header. Until the first SR after ``lrst_n`` the framer is not aligned and every symbol is dropped.

A stream's symbol groups are its allocated slots in slot order, each group four bytes, one per lane. Pixels follow the DisplayPort pixel-to-lane mapping for four lanes: pixel n of a line is on lane n mod 4, and its R, G and B components are successive symbols on that lane. Three successive data groups of a stream therefore carry four pixels: (R0 R1 R2 R3), (G0 G1 G2 G3), (B0 B1 B2 B3). The group after BS is VB-ID, whose bit 0 on lane 0 is the vertical blanking flag. The first BE after a VB-ID with the flag set starts a frame, and every BE starts a line. A line ends at the next BS. A partial group of four pixels at the line end is padded by the source. Pixels beyond the programmed source width are dropped in the partition.

Five-pixel word
---------------

The unpackers pack pixels into five-pixel words. A word is 128 bits wide in ``link_fifo``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 119:0
     - pixel i in 24i+23 to 24i, with R in the top byte, then G, then B
   * - 122:120
     - count of valid pixels, 1 to 5
   * - 123
     - start of frame
   * - 124
     - start of line
   * - 125
     - end of line
   * - 127:126
     - stream number (stream N goes to partition N and output N)

A line ends with a word that may hold fewer than five pixels. Words of one stream are written to ``link_fifo`` in order. The arbiter serves the four unpackers round robin, one word per lclk, and each unpacker holds up to two finished words.

Pixel output
------------

In every pclk cycle with ``out_de`` high the port carries two pixels of the same line: the left pixel in ``out_pixel[23:0]`` and the right one in ``out_pixel[47:24]``, each R in bits 23:16, G in 15:8 and B in 7:0. Outside active video, and while the output is in reset, ``out_pixel``, ``out_de``, ``out_hsync`` and ``out_vsync`` are low. Horizontal timing is counted in pclk cycles, so in pixel pairs.

Register port
-------------

The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` held until it samples ``reg_ack`` high. In the cycle after ``reg_ack`` the host may start the next request or lower ``reg_req``. The block answers every request with exactly one cycle of ``reg_ack``; a read returns its data in that cycle. Only one request is outstanding. No access waits for lclk or a pixel clock, so the latency is a few cclk cycles in every state of the other clocks (at most 8 cycles, coefficient reads included). While ``crst_n`` is low, and until its synchronized release, ``reg_ack`` stays low and requests are not taken. After ``crst_n`` rises the port takes its first request no earlier than the seventh rising cclk edge: two edges release its reset synchronizer, and four more let its status synchronizers settle, so that the first read of LINK_STATUS does not return their reset state. A request raised in that time waits, so it is answered up to five cycles later than in steady state: a read of a top register held across the release is acknowledged at the seventh edge, against the second edge after the request in steady state.

.. list-table::
   :header-rows: 1

   * - Address
     - Target
   * - 0x0000 to 0x0FFF
     - top registers
   * - 0x1000 + 0x1000 N to 0x1FFF + 0x1000 N
     - partition N (N = 0 to 3), offset in ``cfg_addr``
   * - 0x5000 to 0xFFFF
     - unmapped

An unmapped address, in either window, is acknowledged, reads 0 and ignores writes. Reserved bits read 0.

The top forwards a partition access as a one-cycle ``cfg_req`` to that partition alone, with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` held until ``cfg_ack``. The partition answers with one cycle of ``cfg_ack`` and its read data, and drives ``cfg_rdata`` to zero in every other cycle, so the top ORs the four returns. In steady state ``cfg_ack`` comes at most 2 cclk edges after ``cfg_req``, and at most 4 for a coefficient read.

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Bits
     - Access
     - Reset
     - Function
   * - 0x000
     - ID
     - 31:0
     - RO
     - 0x5CA1_0001
     - block identifier
   * - 0x004
     - LINK_STATUS
     - 0
     - RO
     - 1
     - LINK_RESET: the link's stream logic is in reset by ``lrst_n`` or ``crst_n`` (synchronized)
   * -
     -
     - 1
     - RO
     - 0
     - ALIGNED: the framer has seen SR since the link reset (synchronized)
   * -
     -
     - 2
     - W1C
     - 0
     - FIFO_OVERFLOW: a word met a full ``link_fifo`` and was dropped
   * - 0x008
     - ACT_CONTROL
     - 0
     - RW
     - 0
     - ARM: write 1 freezes the pending table and arms it for the next ACT; reads 1 until the link applies it or the link domain is reset; write 0 disarms. A write of 1 while ARM reads 1 leaves one arm, which the next apply clears. Software arms again after ACT_APPLIED.
   * -
     -
     - 1
     - W1C
     - 0
     - WRITE_REFUSED: a slot table write arrived while armed and was dropped. It is set no later than the edge after the refused write's acknowledge, so the next access reads it.
   * - 0x00C
     - ACT_COUNT
     - 7:0
     - RO
     - 0
     - armed tables applied since ``crst_n``, wrapping
   * - 0x010
     - IRQ_PENDING
     - 0
     - W1C
     - 0
     - LINK_DOWN: LINK_RESET rose
   * -
     -
     - 1
     - W1C
     - 0
     - LINK_UP: ALIGNED rose
   * -
     -
     - 2
     - RO
     - 0
     - FIFO_OVERFLOW of LINK_STATUS, cleared there
   * -
     -
     - 3
     - RO
     - 0
     - WRITE_REFUSED of ACT_CONTROL, cleared there
   * -
     -
     - 4
     - W1C
     - 0
     - ACT_APPLIED: ACT_COUNT counted an applied table
   * -
     -
     - 11:8
     - RO
     - 0
     - PARTITION: bit 8 + N is ``cfg_irq`` of partition N, cleared in the partition
   * - 0x014
     - IRQ_ENABLE
     - 11:8, 4:0
     - RW
     - 0
     - enables the cause at the same bit of IRQ_PENDING
   * - 0x018
     - IRQ_ACTIVE
     - 11:8, 4:0
     - RO
     - 0
     - IRQ_PENDING and IRQ_ENABLE
   * - 0x100 + 4 i
     - SLOT_TABLE[i]
     - 2:0
     - RW
     - 0
     - pending owner of time slot i (i = 1 to 63): bit 2 set means allocated, bits 1:0 the stream. Slot 0 reads 0, ignores writes and never sets WRITE_REFUSED.

The pending table is held in cclk flops. ARM freezes it and raises a request level to the link domain, which ``slot_map`` echoes back. At the next ACT, ``slot_map`` copies the 63 entries into its active table, which is stable on cclk while it is copied, and returns an apply toggle that clears ARM and counts in ACT_COUNT. The request falls with ARM, and ARM reads 1 until the echo of the request has fallen too. A change of the apply toggle counts only while the link's stream logic is out of reset, so the toggle's own reset is never taken for an ACT. An ACT that finds no armed table changes nothing. A write to SLOT_TABLE while ARM is 1 is dropped and sets WRITE_REFUSED. Writing ARM while the link is in reset leaves ARM at 0. ``lrst_n`` clears the active table (no slot allocated) and ARM. ``crst_n`` clears the pending table, ARM, ACT_COUNT and the active table, so after ``crst_n`` no slot is allocated until software writes the table and arms it again.

Partition registers
~~~~~~~~~~~~~~~~~~~

Offsets are within the partition's window. A frame takes the SWAP and core-side settings in force when the scaler starts it, 7 cclk cycles after its first word reaches the partition, or later while the previous line is padded. Pixel-side settings are written into staging registers and reach the pixel domain through the update handshake in `Pixel-side settings`_.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Bits
     - Access
     - Reset
     - Function
   * - 0x000
     - CONTROL
     - 0
     - RW
     - 1
     - STOP: holds the pixel domain in reset. STOP has no minimum length, and a set and a clear in successive writes reset the pixel domain.
   * -
     -
     - 1
     - W1
     - 0
     - UPDATE: copies the staging set to the shadow set, reads 0
   * -
     -
     - 2
     - W1
     - 0
     - SWAP: swaps the coefficient banks at the next source frame start, reads 0. A SWAP while SWAP_PENDING is set has no further effect.
   * - 0x004
     - STATUS
     - 0
     - RO
     - 1
     - UPDATE_PENDING: the pixel domain has not yet loaded the shadow set
   * -
     -
     - 1
     - W1C
     - 0
     - UPDATE_REFUSED: UPDATE arrived while pending. It is set no later than the edge after the refused write's acknowledge, so the next access reads it.
   * -
     -
     - 2
     - RO
     - 0
     - ACTIVE_BANK: coefficient bank in use
   * -
     -
     - 3
     - RO
     - 0
     - SWAP_PENDING
   * -
     -
     - 4
     - W1C
     - 0
     - COEF_DROPPED: a coefficient write to the active bank, or during SWAP_PENDING, was dropped. It is set no later than the edge after the refused write's acknowledge, so the next access reads it.
   * -
     -
     - 5
     - RO
     - 0
     - SETTING_INVALID: the loaded pixel-side setting is outside its bounds, and the output shows the border only
   * -
     -
     - 6
     - RO
     - 0
     - RATE_MISMATCH: the read-phase loop held or stepped a line in the last output frame, and the output shows the border only
   * -
     -
     - 7
     - RO
     - 0
     - SOURCE_MISSING: no source frame for two output frames, border only
   * -
     -
     - 8
     - RO
     - 1
     - PIXEL_RESET: the pixel domain is in reset
   * -
     -
     - 9
     - W1C
     - 0
     - INPUT_OVERFLOW: a word met a full input buffer and was dropped
   * - 0x008
     - IRQ_PENDING
     - 0
     - W1C
     - 0
     - UPDATE_DONE: UPDATE_PENDING fell, the pixel domain loaded the shadow set
   * -
     -
     - 1
     - RO
     - 0
     - UPDATE_REFUSED of STATUS, cleared there
   * -
     -
     - 3
     - W1C
     - 0
     - SWAP_DONE: SWAP_PENDING fell, the banks were swapped
   * -
     -
     - 4
     - RO
     - 0
     - COEF_DROPPED of STATUS, cleared there
   * -
     -
     - 5
     - W1C
     - 0
     - PICTURE_LOST: SETTING_INVALID, RATE_MISMATCH or SOURCE_MISSING rose
   * -
     -
     - 9
     - RO
     - 0
     - INPUT_OVERFLOW of STATUS, cleared there
   * - 0x00C
     - IRQ_ENABLE
     - 9, 5:3, 1:0
     - RW
     - 0
     - enables the cause at the same bit of IRQ_PENDING
   * - 0x010
     - SRC_WIDTH
     - 10:0
     - RW
     - 0
     - source active width Win in pixels, even, at most 1920
   * - 0x014
     - OUT_WIDTH
     - 10:0
     - RW
     - 0
     - scaled width Wout in pixels, even, at most 1920
   * - 0x018
     - HSTEP
     - 17:0
     - RW
     - 0x10000
     - source pixels per output pixel, unsigned 2.16, from 0.25 to 2.0
   * - 0x01C
     - HINIT
     - 15:0
     - RW
     - 0
     - luma position of output pixel 0, unsigned 0.16
   * - 0x020
     - IRQ_ACTIVE
     - 9, 5:3, 1:0
     - RO
     - 0
     - IRQ_PENDING and IRQ_ENABLE
   * - 0x040
     - H_TOTAL
     - 10:0
     - RW, staged
     - 0
     - pclk cycles a line
   * - 0x044
     - H_ACTIVE
     - 9:0
     - RW, staged
     - 0
     - active cycles a line (native width / 2)
   * - 0x048
     - H_SYNC
     - 26:16, 10:0
     - RW, staged
     - 0
     - hsync end and start cycle
   * - 0x04C
     - V_ACTIVE
     - 11:0
     - RW, staged
     - 0
     - active lines
   * - 0x050
     - V_SYNC
     - 27:16, 11:0
     - RW, staged
     - 0
     - vsync end and start line
   * - 0x054
     - V_START
     - 11:0
     - RW, staged
     - 0
     - first active line
   * - 0x058
     - V_TOTAL
     - 27:16, 11:0
     - RW, staged
     - 0
     - most and least lines a frame (frame lock limits)
   * - 0x05C
     - PIC_POS
     - 26:16, 9:0
     - RW, staged
     - 0
     - picture's first line and first cycle within the active area
   * - 0x060
     - PIC_SIZE
     - 27:16, 10:0
     - RW, staged
     - 0
     - picture height in lines and width in pixels (even, equal to OUT_WIDTH)
   * - 0x064
     - SRC_HEIGHT
     - 11:0
     - RW, staged
     - 0
     - source active height
   * - 0x068
     - VSTEP
     - 17:0
     - RW, staged
     - 0x10000
     - source lines per picture line, unsigned 2.16, from 0.25 to 2.0
   * - 0x06C
     - VINIT
     - 15:0
     - RW, staged
     - 0
     - source position of picture line 0, unsigned 0.16
   * - 0x070
     - LOCK_WORDS
     - 20:0
     - RW, staged
     - 0
     - source progress in line-buffer words at which an output frame starts
   * - 0x074
     - WINDOW
     - 27:16, 11:0
     - RW, staged
     - 0
     - high and low bound of the read-phase window in words
   * - 0x078
     - BORDER
     - 23:0
     - RW, staged
     - 0
     - border color, R in 23:16
   * - 0x07C
     - LOCK
     - 31, 19:0
     - RW, staged
     - 0
     - LOCK.next (bit 31) and LOCK.delay, pclk cycles from P reaching LOCK_WORDS to the lock. Values of LOCK.delay below 3 act as 3.
   * - 0x800 + 4 (32 b + p)
     - COEF[b][p]
     - 31:0
     - RW
     - undefined
     - luma taps of phase p (0 to 31) in bank b (0, 1), see `Coefficient word`_

Pixel-side settings
~~~~~~~~~~~~~~~~~~~

UPDATE copies the staging set into the shadow set on cclk. What happens next depends on the pixel domain:

* Running (STOP 0, ``prst_n`` high, shadow loaded): the copy sets UPDATE_PENDING and sends a toggle through a synchronizer. The pixel domain loads the whole shadow set at its next frame start and returns an acknowledge toggle two pclk cycles later, one cycle after SETTING_INVALID of the loaded set is registered, which clears UPDATE_PENDING. A STATUS read that shows UPDATE_PENDING 0 therefore shows SETTING_INVALID of the loaded set.
* In reset through STOP: UPDATE is accepted at once and the shadow set is overwritten, however often.
* Leaving reset (STOP cleared, or ``prst_n`` released with STOP 0): the pixel domain loads the shadow set before its raster starts, and UPDATE_PENDING stays set from the reset until that load is seen on cclk.

An UPDATE while UPDATE_PENDING is set and STOP is 0 is refused: the shadow set is unchanged and UPDATE_REFUSED is set. So the pixel domain never loads a set that is being written, and every frame uses one whole setting. No register access waits for the pixel clock.

Coefficient word
~~~~~~~~~~~~~~~~

A phase word holds four signed 8-bit luma taps, tap t in bits 8t+7 to 8t, in units of 1/64. With ``TAPS`` taps, fields 0 to TAPS-2 are used and the last tap is 64 minus their sum; unused fields are ignored. Both coefficient macros hold the same two banks and are written together. A write to the active bank, or to either bank while SWAP_PENDING is set, is dropped and sets COEF_DROPPED. Reads return macro 0's word of either bank. A write never meets a scaler read of the same word, because the scaler reads only the active bank.

Interrupt
---------

``reg_irq`` is high while a cause is pending in the top's IRQ_PENDING with its bit set in IRQ_ENABLE. Each partition drives ``cfg_irq`` in the same way from its own two registers, and the top takes the four lines into bits 11:8 of its IRQ_PENDING. So software reads the top's IRQ_PENDING to find the cause or the partition, and clears a partition's cause in that partition. ``reg_irq`` and ``cfg_irq`` are each driven straight from a register, which ``crst_n`` clears with every other interrupt register. No cause is enabled after reset, so software that never writes IRQ_ENABLE sees the block as it was without the interrupt.

A cause bit is one of two kinds:

* An event flag (W1C) is set by its event and cleared by writing 1 to its bit. An event in the cycle of the clearing write sets it again. PICTURE_LOST is set by the rise of each of its three status bits, also while another of them is already high.
* A mirror (RO) is an existing sticky flag itself, read again at this offset. It is cleared only where it always was, by its W1C bit in LINK_STATUS, ACT_CONTROL or STATUS, and writes to it in IRQ_PENDING are ignored. The partition bits at the top are levels of the same kind, cleared in the partition.

The top's interrupt registers are clocked by the free-running cclk. A partition's share the gated clock of its register block, which opens for a register access and also whenever one of them would change: while the settle count runs, when a followed status bit differs from its last value, and when ``cfg_irq`` would change. An event is therefore flagged while lclk, a pixel clock or a partition's core clock is stopped, and no flag waits for a register access, while a stopped partition does not clock them.

LINK_DOWN, LINK_UP, UPDATE_DONE and PICTURE_LOST follow status bits that reach cclk through two-stage synchronizers. A change of these bits is flagged one cclk edge after it shows in LINK_STATUS or STATUS, and only from the fifth rising cclk edge after the release of the register block's own reset. At the top that reset is the output of the ``crst_n`` synchronizer, released at the second edge after ``crst_n`` rises, so flags start at the seventh edge. A partition's register block is released one edge after the partition's synchronizer, at the third edge, so its flags start at the eighth, or at the ninth where the partition's synchronizer releases one edge after the top's (see Resets). So the synchronizers leaving their reset values never raise a flag. In particular ALIGNED returning to 1 after ``crst_n`` while the framer stays aligned is no LINK_UP. SWAP_DONE needs no such delay, because SWAP_PENDING is a cclk register, and is flagged one edge after SWAP_PENDING falls. ACT_APPLIED is set at the edge at which ACT_COUNT counts.

Latencies are counted in rising cclk edges. A write that clears or disables the last enabled cause is acknowledged before ``reg_irq`` falls, and ``reg_irq`` is low before the next access can be acknowledged, so a read of IRQ_ACTIVE right after that write returns the new state.

.. list-table::
   :header-rows: 1

   * - From the edge at which
     - To
     - Top cause
     - Partition cause
   * - a cause bit is set
     - ``cfg_irq`` rises
     -
     - 1
   * - a cause bit is set
     - ``reg_irq`` rises
     - 1
     - 3
   * - ``cfg_ack`` rises for the write that clears or disables the partition's last enabled cause
     - ``cfg_irq`` falls
     -
     - 1
   * - ``reg_ack`` rises for the write that clears or disables the last enabled cause
     - ``reg_irq`` falls
     - 1
     - 2
   * - ``reg_ack`` rises for a write that enables a pending cause
     - ``reg_irq`` rises
     - 1
     - 2

A partition cause passes its ``cfg_irq`` register and the top's capture register before ``reg_irq``. A read of a top interrupt register returns its value as it stood before the edge at which ``reg_ack`` rises. A partition register is read at the partition's own acknowledge, one edge earlier, so a read of a partition's IRQ_PENDING or IRQ_ACTIVE returns its value as it stood two edges before ``reg_ack`` rises, and an event flagged at the edge before ``reg_ack`` shows only in the next read. Setting or clearing bit 8 + N of the top's IRQ_ENABLE is a top write, so ``reg_irq`` follows it one edge after its acknowledge.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - ``lrst_n``
     - 4 lclk cycles, or 4 cclk cycles while lclk is stopped
     - framer, slot map (no slot allocated), unpackers, arbiter, ``link_fifo`` on both sides, ARM
   * - ``crst_n``
     - 4 cclk cycles
     - every cclk register of the top and partitions, ``link_fifo`` on both sides, the slot map (no slot allocated), unpackers and arbiter, and through STOP every pixel domain; the framer keeps its alignment
   * - ``prstN_n``
     - 4 cycles of pclkN, or 4 cclk cycles while pclkN is stopped
     - the pixel domain of output N, which then drives its outputs low

Every reset is asserted asynchronously and released through a two-stage synchronizer in each domain it clears, so a reset shorter than its minimum may leave a handshake unsettled. ``lrst_n`` reaches the read side of ``link_fifo`` through a two-stage cclk synchronizer instead, and clears it on cclk edges, so words already in the FIFO can still reach the partitions for up to three cclk edges after ``lrst_n`` falls. The length given covers the synchronizers, the link FIFO's pointer exchange and the update handshake. While a reset is low its port accepts nothing: ``reg_ack`` stays low during ``crst_n``, the link input is ignored during ``lrst_n``, and an output in reset drives its outputs low. After ``lrst_n`` rises the link input is taken from the third rising lclk edge, and the symbols of the first two edges are ignored. After ``lrst_n`` ends, the FIFO takes words only once the core side has seen the link side leave reset.

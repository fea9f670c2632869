Processing rules
================

These rules define every output pixel exactly. The reference model in ``model/`` implements them, and the RTL must match it bit for bit. Shifts are arithmetic and round toward minus infinity, and clamp(v) limits v to 0 to 255.

Colour conversion
-----------------

RGB to YCbCr uses the BT.709 matrix with full-range 8-bit values and coefficients in units of 1/256:

.. code-block:: none

   Y  = clamp((  54 R + 183 G +  19 B + 128) >> 8)
   Cb = clamp(((-29 R -  99 G + 128 B + 128) >> 8) + 128)
   Cr = clamp(((128 R - 116 G -  12 B + 128) >> 8) + 128)

Chroma is subsampled to 4:2:2 per source pixel pair (2m, 2m+1) as ``Cb[m] = (Cb(2m) + Cb(2m+1) + 1) >> 1``, and Cr alike. Source widths are even.

YCbCr to RGB, with ``u = Cb - 128`` and ``v = Cr - 128``:

.. code-block:: none

   R = clamp((256 Y + 403 v + 128) >> 8)
   G = clamp((256 Y -  48 u - 120 v + 128) >> 8)
   B = clamp((256 Y + 475 u + 128) >> 8)

4:2:2 to 4:4:4 repeats chroma sample j for output pixels 2j and 2j+1.

Horizontal scaling
------------------

Positions are unsigned fixed point with 16 fraction bits. Output pixel i of a line has luma position ``x = HINIT + i HSTEP``, integer part ``n = x >> 16`` and phase ``p = (x >> 11) & 31``. With T = ``TAPS`` taps and ``b = -((T - 1) >> 1)``, the taps c[0] to c[T-1] of phase p in the active bank give

.. code-block:: none

   Y'(i) = clamp((sum over t of c[t] Y[n + b + t] + 32) >> 6)

where a source index below 0 reads pixel 0 and one above Win - 1 reads pixel Win - 1.

Chroma of output pair j uses its own position ``xc = (HINIT + 2j HSTEP) >> 1``, with ``m = xc >> 16`` and ``q = (xc >> 11) & 31``:

.. code-block:: none

   Cb'(j) = (Cb[m] (32 - q) + Cb[m + 1] q + 16) >> 5

and Cr' alike, with the index clamped to Win/2 - 1. A scaled line has exactly Wout = OUT_WIDTH pixels, so Wout/2 words. The line-buffer word of pair j is ``{Cr'(j), Cb'(j), Y'(2j+1), Y'(2j)}`` with Y'(2j) in bits 7:0.

Line writing
------------

The writer fills buffer k mod 3 with source line k of the frame, at addresses 0 to Wout/2 - 1. A line that ends short (the source line was short, or a new line or frame began) is padded with zero words up to Wout/2, and words beyond Wout/2 are dropped, so every line occupies exactly Wout/2 words of the count. Padding is written at one word a cclk cycle.

The write count is a free-running 22-bit count of words written, which steps by one for each word and is sent to the pixel domain in Gray code through a two-stage synchronizer. At each source frame start, before the frame's first word is written, the writer saves the count in the frame origin register and then flips the frame toggle. The origin register holds until the next frame start, so the pixel domain reads it as qualified data once it sees the toggle. Source progress is the synchronized count minus the origin, modulo 2^22.

Vertical scaling and the read-phase loop
----------------------------------------

Picture line k (0 to PIC_HEIGHT - 1) has the source position ``y = VINIT + k VSTEP`` with ``s = y >> 16`` and phase ``p = (y >> 11) & 31``. It blends source lines s and ``s1 = min(s + 1, SRC_HEIGHT - 1)``:

.. code-block:: none

   out = (A (32 - p) + B p + 16) >> 5

for each of Y0, Y1, Cb and Cr of the word, where A is from line s and B from line s1.

The loop decides each picture line in the last cycle of the raster line before it. With L = Wout/2 words a line and P the source progress, the distance is ``D = P - s1 L``, the signed count of words of line s1 already written (it exceeds L once the writer has moved on). The pair is safe when ``WINDOW.low <= D < WINDOW.high``, where the window lies within 0 to 2L because line s + 3 overwrites the buffer of line s from ``D = 2L`` on when s1 = s + 1. Software sets the window from the read rate, the write rate and a margin for the synchronizer, so that for the whole read the reader stays behind the writer in line s1 and ahead of the writer of line s + 3 in the buffer of line s. When the pair is safe it is read. When D is below the window the loop repeats the previous pair, and when D is at or above the window it steps s forward by one line. The loop keeps deciding in every frame. At the end of each output frame RATE_MISMATCH is set if the loop held or stepped in that frame and cleared if it did neither, and while it is set the output shows the border only.

Raster
------

Horizontal counts are in pclk cycles. A line starts with its H_ACTIVE active cycles at count 0 and lasts H_TOTAL cycles, and hsync is high from count H_SYNC.start up to H_SYNC.end - 1. Line 0 of a frame is its first line. vsync is high on lines V_SYNC.start to V_SYNC.end - 1, and lines V_START to V_START + V_ACTIVE - 1 are active. The picture occupies active lines PIC_POS.line to PIC_POS.line + PIC_HEIGHT - 1 and, within them, active cycles PIC_POS.cycle to PIC_POS.cycle + PIC_WIDTH/2 - 1. Every other active cycle carries the border colour in both pixels.

Frame lock
----------

An output frame is: vsync lines, back porch, V_ACTIVE active lines starting at V_START, and a front porch whose length the loop sets. The frame ends, and the next one starts with its line 0, when either:

* at least V_TOTAL.min lines have passed, a source frame has started since the last lock, and its progress P has reached LOCK_WORDS; the line in progress then ends in that cycle, so the lock is exact to one pclk cycle; or
* V_TOTAL.max lines have passed.

So blanking lines are added or dropped, within the V_TOTAL limits, to keep the first picture line a programmed distance behind the source frame start. If no source frame starts during two output frames in a row, SOURCE_MISSING is set and the output shows the border only until a source frame starts again.

Bounds
------

A loaded setting is invalid, sets SETTING_INVALID and shows only the border, if VSTEP lies outside 0x04000 to 0x20000, PIC_SIZE.width is odd, 0 or over 1920, the picture does not fit inside the active area, or SRC_HEIGHT is 0. HSTEP outside 0x04000 to 0x20000 is not checked by hardware; software must not set it.

Output latency
--------------

Data enable, hsync and vsync leave the port exactly 11 pclk cycles after the raster counter produces them, and pixels are aligned with them.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - read address to the line buffers
     - 1
   * - line-buffer read, captured in flops at the macro pins
     - 1
   * - pair select and transport east
     - 1
   * - vertical interpolation
     - 2
   * - chroma 4:2:2 to 4:4:4
     - 1
   * - YCbCr to RGB and clamp
     - 3
   * - border select
     - 1
   * - port register
     - 1

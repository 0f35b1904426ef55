Integration notes
=================

This page is for the chip team that places ``dmu_top`` in the display driver. It
covers the views you receive, how to connect clocks, resets, power and test, and
how the host must drive the coefficient stream.

Views
-----

``make handoff`` builds every view from a clean checkout into ``build/handoff/``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Contents
   * - GDS
     - ``dmu_top.gds`` with the four partitions and twelve SRAMs merged in, and
       ``dmu_stripe.gds``
   * - LEF
     - Abstracts of ``dmu_top`` and ``dmu_stripe``
   * - Liberty
     - Timing views of both levels at slow_1p08V_125C, typ_1p20V_25C and
       fast_1p32V_m40C, each written in a session with that corner alone
   * - Netlist
     - Final Verilog of both levels, with scan
   * - SPEF
     - Extracted parasitics of both levels with the kit's nominal rules; the
       sign-off run scales them by 1.12 and 0.88 for the slow and fast corners
   * - SDC
     - ``dmu_top.sdc`` and ``dmu_stripe.sdc``, one file a level for every mode
       (set SIGNOFF_MODE)
   * - Scan
     - ``dmu_top_scan_chains.txt`` and ``dmu_stripe_scan_chains.txt``: each
       chain's flip-flops and lockup latches in shift order
   * - TAP
     - The instruction and data register description in the interface page

Placement in the chip
---------------------

The block is an L: the northeast quarter of its width and the top 20% of its
height are left free for the OTP trim macro and the charge pump. Nothing of the
block is drawn there, and the block has routing blockages over it on every
layer. Pixel inputs enter on the north edge, stripe 3's on the notch's inner
(lower) edge. Pixel outputs leave on the south edge in the source driver's column
order, stripe 0 at the west end. The coefficient stream, JTAG and scan pins are
on the west edge.

Signals of the block use Metal1 to Metal5. Its power grid uses TopMetal1 and
TopMetal2, and it is fed from five taps per rail on the TopMetal2 bus along the
south edge. Connect the chip's supply to those taps alone. The block's static
drop was budgeted with sources there.

Clocks and resets
-----------------

``clk`` (137 MHz), ``coef_clk`` (100 MHz) and ``jtag_tck`` (20 MHz) are
asynchronous to each other, and the block needs no phase relation between them.
Each reset is asserted asynchronously and released inside the block through a
synchronizer, so you can drive it from any source. Hold each reset low for at
least three cycles of the slower clock that it reaches. After power-up, release
rst_n and coef_rst_n, then send the configuration and the node rows.

The scan ports, scan_en and test_mode must be held low in functional use. In
test_mode the reset synchronizers are bypassed.

Host sequence
-------------

1. Send a configuration packet with CTRL, LINES, PLANE_LEVEL, CURVE and XTALK.
2. Send node rows 0 and 1 for all four stripes, then keep sending rows in
   ascending order, row r for stripes 0 to 3 before row r+1. The stream may stall
   while a stripe cannot take a row; keep it valid.
3. Start the pixel streams with pix_in_sof on the first pixel of each stripe.
   A frame starts once every stripe holds its start-of-frame pixel.
4. At the end of a frame, go on sending the next frame's rows 0, 1 and 2. Cover
   the frame start pause (interface page, Frames) with vertical blanking.

After a memory BIST run, a coef_rst_n or an rst_n, send the configuration again
and restart at node row 0. For frames with correction disabled, send no rows.

Test
----

Scan has 20 chains from scan_in[i] to scan_out[i], shifted at 25 MHz with
test_mode and scan_en high. The TAP is not on the chains. Memory BIST runs from
the TAP: load MBIST_START, write 1, wait about 2,700 cycles of clk, then read
MBIST_RESULT.

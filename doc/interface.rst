Interface
=========

This page describes what you see at the ports of ``dmu_top`` and of the
partition ``dmu_stripe``: the signals, the packet format of the coefficient
stream, the register map, the TAP instructions, and the outcome wherever two
requests meet on one address or resource. The arithmetic that turns an input
pixel into an output pixel is given in the specification, under Function.

Sizes used below: P = 4 calibration planes, 41 node columns and 320 pixels a
stripe, 8 x 8 pixels a block, and up to 2,800 lines (351 node rows) a frame.

Block ports
-----------

.. list-table::
   :header-rows: 1
   :widths: 26 8 10 56

   * - Port
     - Dir
     - Clock
     - Function
   * - clk
     - in
     -
     - Main clock, 165 MHz, or 137 MHz in the slower grade (40 ns in scan
       shift)
   * - rst_n
     - in
     - async
     - Main reset, active low
   * - pix_in_valid[3:0]
     - in
     - clk
     - Pixel valid, bit s for stripe s
   * - pix_in_ready[3:0]
     - out
     - clk
     - Pixel ready, bit s for stripe s
   * - pix_in_data[119:0]
     - in
     - clk
     - Pixel of stripe s on bits [30s+29:30s], as {R, G, B} of 10 bits each
   * - pix_in_sof[3:0]
     - in
     - clk
     - Marks the first pixel of a frame
   * - pix_out_valid[3:0]
     - out
     - clk
     - Corrected pixel valid (no back-pressure)
   * - pix_out_data[119:0]
     - out
     - clk
     - Corrected pixel, same layout as the input
   * - pix_out_sof[3:0]
     - out
     - clk
     - Marks the output of the first pixel of a frame, 0 while pix_out_valid
       is low
   * - coef_clk
     - in
     -
     - Coefficient stream clock, 100 MHz, asynchronous to clk
   * - coef_rst_n
     - in
     - async
     - Coefficient stream reset, active low
   * - coef_in_valid
     - in
     - coef_clk
     - Stream word valid
   * - coef_in_ready
     - out
     - coef_clk
     - Stream word ready
   * - coef_in_data[31:0]
     - in
     - coef_clk
     - Stream word
   * - jtag_tck, jtag_tms, jtag_tdi
     - in
     - jtag_tck
     - IEEE 1149.1 test access port, 20 MHz
   * - jtag_tdo
     - out
     - jtag_tck
     - Changes on the falling edge of jtag_tck
   * - jtag_trst_n
     - in
     - async
     - TAP reset, active low
   * - scan_in[19:0], scan_out[19:0]
     - in, out
     - clk
     - Scan chains
   * - scan_en, test_mode
     - in
     - static
     - Scan shift enable and test mode

All valid/ready interfaces transfer a word in each cycle in which both valid and
ready are high. pix_in_ready and coef_in_ready come straight from registers and
never depend on the valid input of the same cycle. A source may raise valid
without waiting for ready, and may lower it again before a transfer. It changes
its data only after a transfer or while valid is low.

Pixel streams
-------------

Each stripe takes one pixel a cycle in raster order, 320 pixels a line. The first
pixel of a frame carries ``pix_in_sof``. Within a frame the partition counts
pixels itself, so a line has no marker of its own.

Output pixels appear exactly 12 cycles after the cycle in which the pixel was
accepted, in the order of acceptance, with ``pix_out_sof`` on the first pixel of
the frame. While ``pix_out_valid`` is low, ``pix_out_data`` holds the last
corrected pixel (0 after reset). The only exception is a pixel that the partition holds in its input
buffer (at most two pixels), which happens only in the cases below. Its output
appears 11 cycles after the cycle in which it leaves the buffer. pix_in_ready is
low while a pixel is held.

A pixel is held when:

- it carries ``pix_in_sof`` and the frame has not been started by the top;
- it is the first pixel of line y > 0 and some stripe has not yet begun line y-1
  (it then leaves the buffer four cycles after the last stripe has begun line
  y-1);
- correction is enabled and the node columns of its block have not yet landed in
  the node cache, because the node row that holds them is not complete.

With the source always valid and node rows loaded in time, pix_in_ready stays high
through a whole frame and every line takes exactly 320 cycles.

Outside a frame (after reset, after the last line, after an early end and after a
memory BIST run) a stripe accepts and discards every pixel without
``pix_in_sof``. A discarded pixel produces no output and increments that stripe's
discard counter (see STATUS).

Frames
------

The number of lines in a frame is the LINES register. A stripe's frame ends
after it has accepted the last pixel of line LINES-1. A frame ends early when
any stripe sees a pixel with ``pix_in_sof`` before the end of its frame. The
stripe sees the pixel when it reaches the head of its input buffer, and the top
ends the frame in all four stripes three cycles later. Pixels that leave their
input buffers until then belong to the ended frame. Pixels of the ended frame
that have left the input buffer still leave the pipeline. A pixel of the ended
frame that is still held in the buffer is discarded and counted in STATUS, as it
is when a BIST start or coef_rst_n ends the frame. Each stripe then discards
pixels until its own start-of-frame pixel. Pixels beyond line LINES-1 (a frame
that is longer than the register) are discarded in the same way.

The top starts a new frame when all of the following hold:

1. every stripe holds a start-of-frame pixel, and every pipeline is empty;
2. no configuration packet is in progress in the parser, and the shadow registers
   have been copied to every stripe (the copy starts once item 1 holds and takes
   about 100 cycles, during which no configuration packet is started);
3. with correction enabled, every stripe has node rows 0 and 1 of the new frame
   complete and node columns 0 and 1 of line 0 in its node cache;
4. no memory BIST run is in progress.

All four stripes begin the frame in the same cycle. Their start-of-frame pixels
leave the input buffers at most five cycles after the last of these conditions
holds, and a pixel accepted behind a held start-of-frame pixel belongs to the
new frame.

A node-row packet never delays the copy, so it can stay stalled inside the
distributor while the frame starts. With correction disabled, item 3 is dropped,
and no node row is read during that frame.

A configuration packet applies, as a whole, to the first frame that starts after
the parser has read its last word. The parser reads the stream through an
eight-word FIFO, so a word taken at coef_in reaches it a few cycles later.
Frame N ends on the old set and frame N+1 uses exactly the new one.

Frame start pause
~~~~~~~~~~~~~~~~~

At 2,800 lines, node row 0 of the next frame can be written once the last block
row (lines 2,792 to 2,799) has begun, but rows 1 and 2 only once the last line has
been read. A frame start therefore waits for row 1 of all four stripes, four row
loads of 41 P + 1 words at 10 ns, and then for the first node-column fetch. The
frame-start copy runs while the rows load. At P = 4 a row load is 165 words,
6.6 us for the four, and at P = 6 it is 247 words, 9.9 us. pix_in_ready is low
during this pause, which the source's vertical blanking must cover.

The testbench's workload run (``+test=workload``, two frames of 40 lines, whose
rows fall into the banks as at 2,800 lines) prints the pause as
``frame_gap_cycles``. It counts the cycles in which stripe 0's pix_in_ready is
low from the acceptance of a frame's last pixel to that of the next frame's
third pixel, with the source always valid. The start-of-frame pixel and the one
behind it wait in the input buffer, so the third pixel is the first that waits
at the port for the frame start. The figures come from the release 1.4 sources
(``make guard-bench``, with ``BENCH_PERIOD_NS=7.299`` for 137 MHz), and at P = 6
from the same sources with PLANES set to 6 in the RTL and bench packages.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Planes
     - Pause at 165 MHz (cycles)
     - Pause at 137 MHz (cycles)
   * - P = 4
     - 1,085
     - 904
   * - P = 6
     - 1,636
     - 1,363

A frame start that waits for nothing but the copy, such as the one after a
frame with correction disabled whose successor's rows are already in, takes
118 cycles at P = 4, at both clock rates (``+test=black_level``,
``frame_start_copy_cycles``), and 120 at P = 6, whose copy holds two more
PLANE_LEVEL words.

Coefficient stream
------------------

The stream carries packets of 32-bit words. A packet is a header word followed by
its payload.

.. list-table:: Header word
   :header-rows: 1
   :widths: 16 14 70

   * - Bits
     - Field
     - Meaning
   * - [31:28]
     - type
     - 1: configuration write; 2: node row; other values are invalid
   * - [27:20]
     - count
     - Configuration write: number of payload words, 1 to 255 (0: no payload)
   * - [27:26]
     - stripe
     - Node row: the stripe, 0 to 3
   * - [8:0]
     - row
     - Node row: the node row, 0 to 350
   * - [7:0]
     - address
     - Configuration write: register address of the first payload word

A configuration write writes its payload words to consecutive register
addresses, starting at ``address``. A word whose address holds no register, or
whose value is out of range, changes nothing. A node-row packet carries exactly
41 x P = 164 payload words, in SRAM address order (column x P + plane), each with
the node's offsets as {R[29:20], G[19:10], B[9:0]} in bits [29:0]; bits [31:30]
are ignored. Unused header bits should be 0 and are ignored. A header of another
type is dropped and counted in STATUS, and the next word is read as a header.

Node-row acceptance
~~~~~~~~~~~~~~~~~~~

Each stripe expects the rows of a frame in ascending order, starting at row 0.
For a frame of LINES lines the rows are 0 to ceil(LINES/8). The host sends them
interleaved: row r for stripes 0 to 3, then row r+1.

- A packet for the expected row is written into bank (row mod 3). Its first word
  waits (the stream stalls) until that bank's old row is no longer needed: until
  the stripe's prefetch has begun the block row after it, or until the frame has
  ended. A packet for any other row is accepted and dropped.
- After the last row of the current frame, the stripe expects row 0 of the next
  frame. Rows 0, 1 and 2 of the next frame can load during the last block rows of
  the current one. Row 3 of the next frame waits for block row 1 of that frame.
- At the end of a frame (normal or early), the rows that belong to the ended
  frame are marked invalid. Rows already loaded for the next frame are kept. After
  an early end, the stripe expects row 0 again, unless it had already moved on to
  the next frame's rows.
- A correction-disabled frame reads no rows. Rows sent during it are rows of the
  next enabled frame: rows 0 to 2 load, row 3 waits for that frame.
- A memory BIST run, ``coef_rst_n`` or ``rst_n`` clears every row of every stripe,
  cancels a row in progress (its remaining words are dropped) and makes each
  stripe expect row 0. The host then drops the packets that it still has
  queued, sends its configuration again and restarts at row 0. A
  ``coef_rst_n`` also ends the current frame as an early end does.

A row counts as complete at most one coef_clk cycle and six clk cycles after
its last word was taken at coef_in (46.4 ns at 165 MHz). The third hold
condition under Pixel streams and item 3 of the frame start wait for that.

The host sends node rows only for frames with correction enabled, and sends a
frame's rows only after the frame before it has started.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Effect of this reset alone
   * - rst_n
     - Clears every clk register: partitions, parser, shadow registers (to their
       reset values), distributor, line sequencer, BIST sequencer and counters.
       The coefficient FIFO is emptied (both pointers). coef_in_ready falls
       within four coef_clk cycles of the assertion, because rst_n reaches the
       coef_clk domain through a synchronizer, and stays low until both domains
       have left reset. Words accepted in that window are dropped. All stripes are
       outside a frame afterwards, with no rows. pix_in_ready is low during the
       reset, and the first pixel after it is accepted (and discarded, unless it
       carries pix_in_sof) in the first cycle after release in which
       pix_in_ready is high. A BIST run in progress stops, and done is cleared,
       but the results of the last finished run are kept (Test access port).
       A start request that the TAP still holds starts no run after the reset.
   * - coef_rst_n
     - Clears the stream input register and the FIFO write side. Its assertion
       reaches the clk domain through a synchronizer, and there it clears the FIFO
       read side, returns the parser to expecting a header, ends the current frame
       in all stripes as an early end does and clears every stripe's rows. The
       shadow registers keep their values, and the words of a configuration
       packet that the parser wrote before the assertion reached clk stay
       written. The top decides no frame start from the second rising edge of
       clk after the assertion until both sides have left reset, and a start
       that it decided before that edge is ended at once, as an early end is.
       coef_in_ready is low from the assertion until both sides have left
       reset, and the first word accepted afterwards is a header.
   * - jtag_trst_n
     - Puts the TAP in Test-Logic-Reset with IDCODE selected. The TAP stays
       there for the first two rising edges of jtag_tck after jtag_trst_n
       rises, so keep jtag_tms high for them (IEEE 1149.1 would follow TMS
       from the first edge). A BIST run already started goes on, and its
       results are kept.

Each reset is asserted asynchronously in its own domain and released through a
reset synchronizer. Where a reset reaches another domain, both its assertion and
its release pass a two-flop synchronizer, and the other domain applies it as a
synchronous clear. A reset pulse must last at least three cycles of the slower
of the two clocks.

Register map
------------

The shadow registers are written by configuration packets and copied to every
stripe at a frame start. Each address takes a 32-bit word. A register keeps the
bits that the table gives and ignores the rest of the word, except LINES, whose
whole word must lie in 16 to 2800 or the write is ignored. A configuration
packet that runs past address 0xFF does not wrap, and its words beyond 0xFF
write nothing.

The frame-start copy writes the registers in address order, from CTRL at 0x00
to BLACK_LEVEL at 0x68, and skips the addresses from 0x02 + P to 0x0F. That
is 95 words at P = 4, one more than in release 1.3.1, whose copy ended at
0x67. A configuration packet that sets the guard must therefore reach 0x68
(105 words from 0x00), and since rst_n returns BLACK_LEVEL to 0, it must be
sent again after a reset. A packet of release 1.3.1's length leaves the guard
off.

A stripe's active registers take a write on its ``cfg_`` port at once: pixels
that issue from the second cycle after the one with cfg_valid see the new
value, each pixel whole. The top writes ``cfg_`` only during the frame-start
copy, outside a frame and with every pipeline empty, so a BLACK_LEVEL write
inside a frame takes effect at the next frame start.

.. list-table::
   :header-rows: 1
   :widths: 14 16 12 14 44

   * - Address
     - Name
     - Bits
     - Reset
     - Function
   * - 0x00
     - CTRL
     - [0]
     - 0
     - Correction enable. When 0, pixels pass unchanged, at the same latency.
   * - 0x01
     - LINES
     - [11:0]
     - 2800
     - Lines in a frame. Writes outside 16 to 2800 are ignored.
   * - 0x02 + p
     - PLANE_LEVEL[p]
     - [5:0]
     - floor(63 p / (P - 1))
     - Gray level of plane p, p = 0 to P-1, in units of 16 codes
       (gray[9:4]); addresses above 0x02 + P-1 up to 0x07 are ignored. The
       reset values are 0, 21, 42, 63 at P = 4 and 0, 12, 25, 37, 50, 63 at
       P = 6.
   * - 0x10 + i
     - CURVE[i]
     - [7:0]
     - 0
     - Blend weight for gray[9:4] = i, i = 0 to 63, in units of 1/256
   * - 0x50 + 8c + n
     - XTALK[c][n]
     - [15:0]
     - 0
     - Cross-talk coefficients {k2[15:8], k1[7:0]} of channel c (0 R, 1 G,
       2 B) in gray band n = gray[9:7]; signed, in units of 1/128
   * - 0x68
     - BLACK_LEVEL
     - [9:0]
     - 0
     - Black-level guard. A subpixel whose own gray level is below this value
       leaves unchanged, at the same latency, while the pixel's other
       channels are corrected. At 0 no subpixel is guarded.

The partition receives the same map over its ``cfg_`` bus (address [6:0], data
[15:0]).

Test access port
----------------

The TAP follows IEEE 1149.1, with a 4-bit instruction register. Test-Logic-Reset
selects IDCODE. Capture-IR loads 0b0001. TDO is 0 outside Shift-IR and Shift-DR,
and every register shifts least significant bit first.

.. list-table::
   :header-rows: 1
   :widths: 12 20 10 58

   * - Opcode
     - Instruction
     - Length
     - Data register
   * - 0x1
     - IDCODE
     - 32
     - 0x1D3A0001 (version 1, part 0xD3A0, manufacturer field 0)
   * - 0x2
     - MBIST_START
     - 1
     - Update-DR with bit 0 set starts one BIST run on all 12 SRAMs, ignored
       while a run is busy. The request is raised on the first rising edge of
       jtag_tck in Run-Test/Idle after Update-DR, so give that edge before TCK
       stops. Captures 0.
   * - 0x3
     - MBIST_RESULT
     - 110
     - Bit 0 done, bit 1 busy, then for SRAM k = 3s + b (stripe s, bank b) bit
       2 + 9k fail and bits 3 + 9k to 10 + 9k the first failing address (0 for
       an SRAM that passed)
   * - 0x4
     - STATUS
     - 72
     - Bits [16s+15:16s] the discard count of stripe s, bits [71:64] the count of
       invalid headers; both saturate and are cleared only by rst_n. The values
       are those at the last Update-IR that selected STATUS. The invalid-header
       count saturates at 255. Spend at least four
       TCK cycles in Run-Test/Idle after that Update-IR before Capture-DR,
       because the snapshot crosses to clk and back through synchronizers.
   * - 0xF
     - BYPASS
     - 1
     - Captures 0
   * - others
     - BYPASS
     - 1
     - As BYPASS

MBIST_RESULT's done bit is set when all four engines have finished a run and
stays set until the next start or rst_n. The fail bits and addresses are valid
while done is set. rst_n keeps them, so a capture in the two TCK cycles in
which done still reads 1 after rst_n shows the last run's result. A run takes about 2,600 cycles of clk after the pipelines have drained.

Memory BIST
-----------

A BIST start stops pixel and node-row acceptance in every stripe, waits until
the pipeline and the SRAM accesses have drained, and runs March C- (w0; up r0 w1;
up r1 w0; down r0 w1; down r1 w0; up r0) with all-zero and all-one words on the
three SRAMs of each stripe in parallel. Each SRAM records pass or fail and the
address of its first failing read. A frame in progress is ended as an early end
is, and the node rows are cleared as described above. A run keeps the shadow
and active registers.

pix_in_ready of every stripe falls at the fifth rising edge of clk after the
jtag_tck edge that raises the request. With node-row words on offer, the
coefficient FIFO still takes up to nine words, and coef_in_ready is low by the
sixteenth edge. Configuration packets are still taken and parsed during a run.
The sequencer starts a run only on a rising edge of the request. It keeps its
request synchronizer and acknowledges through rst_n, so a request that the TAP
still holds after a reset, or that it holds from power-up while the TAP is never
used, starts no run. The clocks must run while rst_n is low, as the integration
guide's start-up sequence has them.

Partition ports
---------------

``dmu_stripe`` is on clk alone. Every input goes first into a register next to its
pin, and every output comes from a register.

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - Port
     - Dir
     - Function
   * - clk, rst_n
     - in
     - Clock, and reset (synchronized again inside)
   * - pix_in_valid, pix_in_ready, pix_in_data[29:0], pix_in_sof
     - in, out, in, in
     - Pixel input, as at the block
   * - pix_out_valid, pix_out_data[29:0], pix_out_sof
     - out
     - Pixel output, as at the block
   * - ld_valid, ld_ready
     - in, out
     - Node-row word transfer
   * - ld_row[8:0], ld_addr[7:0], ld_data[29:0]
     - in
     - Node row, SRAM word address (column x P + plane) and offsets
   * - ld_clear
     - in
     - One-cycle pulse: clear every row, cancel a row in progress, expect row 0
   * - cfg_valid, cfg_addr[6:0], cfg_data[15:0]
     - in
     - Write to the active registers (register map above)
   * - seq_frame_start
     - in
     - One-cycle pulse: start the frame
   * - seq_frame_end
     - in
     - One-cycle pulse: end the frame early
   * - seq_line_limit[11:0]
     - in
     - The stripe may begin line y only while y <= seq_line_limit
   * - seq_in_frame
     - out
     - The stripe is inside a frame
   * - seq_sof_wait
     - out
     - Outside a frame, with a start-of-frame pixel held
   * - seq_idle
     - out
     - No pixel in the pipeline and no SRAM access in flight
   * - seq_ready
     - out
     - Correction disabled, or rows 0 and 1 complete and columns 0 and 1 of line
       0 in the node cache
   * - seq_line_count[11:0]
     - out
     - Lines begun in the current frame
   * - seq_early_sof
     - out
     - One-cycle pulse: a start-of-frame pixel arrived inside a frame
   * - seq_discard
     - out
     - One-cycle pulse for each discarded pixel
   * - bist_start
     - in
     - One-cycle pulse: run BIST
   * - bist_busy, bist_done
     - out
     - BIST running; BIST finished (held until the next start)
   * - bist_fail[2:0], bist_fail_addr[23:0]
     - out
     - For bank b, fail flag b and first failing address [8b+7:8b]
   * - scan_in[4:0], scan_out[4:0], scan_en, test_mode
     - in, out, in, in
     - Scan

Line sequencing between the levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A stripe begins line y when the first pixel of line y leaves its input buffer,
and seq_line_count then becomes y+1. seq_frame_start clears it. The top drives
seq_line_limit with the smallest seq_line_count of the four stripes, and holds it
at 0 outside a frame and for the first four cycles of a frame. seq_early_sof from
any stripe makes the top pulse seq_frame_end to all four. seq_ready reflects a
``cfg_`` write within three cycles; the top samples it no earlier than four cycles
after the last write of the copy.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - A node-row word and a prefetch read in one cycle
     - They never address the same bank, since a row is written only into a bank
       that no line in flight or prefetch reads. An assertion in the SRAM wrapper
       checks this.
   * - A configuration packet and a frame start
     - A packet in progress delays the copy. A packet whose header reaches the
       parser during the copy waits until the copy has ended. The frame start
       then waits for the packet and a second copy, so the packet applies to
       that frame.
   * - seq_early_sof and a normal end in one cycle
     - The frame ends once; stripes already outside the frame ignore
       seq_frame_end.
   * - bist_start and a frame start in one cycle
     - BIST wins: the frame is not started.
   * - bist_start during a node-row packet
     - The packet's remaining words are accepted and dropped after the run.
   * - ld_clear and a node-row word in one cycle
     - The clear wins; the word is dropped.
   * - MBIST_START while a run is busy
     - Ignored.
   * - A second MBIST_START before the first run is busy
     - Cannot occur with a running TCK: the second Update-DR comes at least
       five TCK edges after the first, and the run is busy by then. Each
       start gives at most one run.
   * - rst_n after Update-DR of MBIST_START
     - A reset before the request reaches clk lets the run start after the
       reset. A request that reaches clk while the sequencer is held in reset
       counts as seen and starts no run. A reset during the run stops it. No
       run follows the reset in the last two cases, and MBIST_RESULT reads done
       0. With a 20 MHz TCK and a pulse of three coef_clk cycles starting N
       TCK cycles after Update-DR, a simulation of the release 1.5 RTL gave a
       run after the reset for N = 0, no run for N = 1 and a stopped run for
       N = 2 to 10.
   * - Two stripes see pix_in_sof early in the same cycle
     - One early end, as for a single stripe.

Elephantgrass-DMU specification
===============================

Elephantgrass-DMU is the demura correction engine of a phone OLED display driver.
It adds a correction offset to every subpixel of a 1,280 x 2,800 panel at 120 Hz.
The panel is cut into four column stripes of 320 pixels, each corrected by one copy
of the hardened partition ``dmu_stripe``. The top level, ``dmu_top``, receives the
coefficient stream, holds the shadow registers, keeps the stripes in step and
contains the TAP and the memory BIST sequencer. The block is built in IHP SG13G2
and runs at 165 MHz, which serves a 144 Hz panel mode. The same layout serves
the 137 MHz speed grade of the 120 Hz mode.

Ports, packets, registers and the TAP are described in the interface page. This
page gives the arithmetic, the pipeline, the memories, the clocks and modes, and
the floorplan. The reference model (``model/dmu_model.py``) follows it bit for
bit.

Function
--------

Offsets are stored on a grid with a node every 8 pixels in x and y. A stripe has
41 node columns (x = 0, 8, ..., 320) and a frame of 2,800 lines uses 351 node rows.
Each node holds a signed 10-bit offset per channel for each of P = 4 calibration
planes, in units of 1/4 code. Plane p belongs to the gray level
16 x PLANE_LEVEL[p].

P is set in ``rtl/dmu_pkg.sv`` and can be 4 to 6 at the same throughput. It is 4
because that count came nearest to the planned partition size of about 17,000
cells: the first synthesis gave 21,046, 22,067 and 22,833 cells at P = 4, 5 and
6 (run record "Run 1: plane count at first synthesis").

For the subpixel of channel c with gray level g (10 bits) at pixel (x, y) of its
stripe, the partition computes the following. All divisions are arithmetic right
shifts, and ``>>>`` rounds towards minus infinity.

Plane select
   With gi = g[9:4] and n the number of planes p with gi >= PLANE_LEVEL[p]:
   lo = hi = 0 when n = 0; lo = hi = P-1 when n = P; otherwise lo = n-1 and
   hi = n. For ascending levels this takes the two planes that bracket g, and the
   end plane twice outside them. Because levels are multiples of 16, the pair
   never changes inside one curve entry.

Bilinear interpolation
   With c' = x >> 3, fx = x & 7, b = y >> 3 and fy = y & 7, and o(r, k, p) the
   offset of node row r, node column k, plane p for this channel:

   - T0(p) = o(b, c', p) (8 - fx) + o(b, c'+1, p) fx
   - T1(p) = o(b+1, c', p) (8 - fx) + o(b+1, c'+1, p) fx
   - I(p) = T0(p) (8 - fy) + T1(p) fy, a signed 16-bit value in units of 1/256
     code, computed for p = lo and p = hi.

Gray blend
   With w = CURVE[gi]: Bf = I(lo) (256 - w) + I(hi) w, a signed 24-bit value, and
   B = (Bf + 512) >>> 10, a signed 14-bit value in units of 1/64 code.

Cross-talk mix
   With n = g[9:7] and {k2, k1} = XTALK[c][n] (signed 8-bit, units of 1/128), and
   B1, B2 the blended offsets of the other two channels in the order R, G, B
   (for R: G and B; for G: R and B; for B: R and G):
   X = 128 B + k1 B1 + k2 B2, a signed 24-bit value in units of 1/8192 code.

Black-level guard
   A subpixel with g < BLACK_LEVEL is guarded, and its X is taken as 0. A
   subpixel with g >= BLACK_LEVEL is not guarded, so one at exactly
   BLACK_LEVEL is corrected as usual.

Add and clamp
   corr = (X + 4096) >>> 13, and the output is g + corr clamped to 0 to 1023.
   A guarded subpixel has corr = 0 and therefore leaves with g. With CTRL[0]
   clear the output is g, whatever BLACK_LEVEL holds.

Each channel uses its own gray level for plane select, blend weight, band and
guard.

The guard keeps black subpixels black whatever the calibration data hold.
PLANE_LEVEL[0] resets to 0, so a gray level of 0 to 15 takes lo = 0 and hi = 1,
and with CURVE[0] = 0 it takes plane 0's offset in full. A positive offset
there would lift a subpixel of code 0 above black. The guard acts on each
channel alone. The other channels of the pixel are corrected as before, and
their cross-talk mix still takes the guarded channel's B. BLACK_LEVEL = 0
guards no subpixel, and every output value is then as in release 1.3.1.
BLACK_LEVEL = 1023 guards every gray level but 1023, which is still corrected.

Partition pipeline
------------------

The partition takes one pixel a cycle. A pixel accepted in cycle t is in the pin
register (stage 0) in cycle t+1 and leaves the output register (stage 11) in cycle
t+12, so the latency is fixed at 12 cycles.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Stage
     - Unit
     - Work
   * - 0
     - ``dmu_stripe_ctrl``
     - Pin registers and input buffer; issue decision; x and y counters;
       black-level compare
   * - 1
     - ``dmu_plane_interp``
     - Plane bracket from gi, blend weight and cross-talk band lookup
   * - 2
     - ``dmu_plane_interp``
     - Node-cache read: four nodes, planes lo and hi
   * - 3
     - ``dmu_plane_interp``
     - Horizontal products and sums T0, T1
   * - 4
     - ``dmu_plane_interp``
     - Vertical products and sum I(lo), I(hi)
   * - 5
     - ``dmu_gray_blend``
     - Product (I(hi) - I(lo)) w, which with 256 I(lo) gives Bf
   * - 6
     - ``dmu_gray_blend``
     - Sum and rounding to B
   * - 7
     - ``dmu_xtalk_mix``
     - Cross-talk products
   * - 8
     - ``dmu_xtalk_mix``
     - Sum X, or 0 for a guarded subpixel
   * - 9
     - ``dmu_xtalk_mix``
     - Rounding and add to g
   * - 10
     - ``dmu_xtalk_mix``
     - Clamp and correction-enable select
   * - 11
     - ``dmu_stripe_ctrl``
     - Output registers

The black-level guard adds no stage, so the latency stays at 12 cycles. As a
pixel issues from the input buffer in stage 0, each channel's g is compared
with BLACK_LEVEL. The three flags (``guard_pipe`` in ``dmu_stripe_ctrl``)
travel with the pixel through stages 1 to 8 on the stage gates' clocks. At
stage 8 the X register of a flagged channel (``mix_s9`` in ``dmu_xtalk_mix``)
loads 0 in place of 128 B + k1 B1 + k2 B2. BLACK_LEVEL, like every active
register, is written only by the frame-start copy, which runs outside a frame
with every pipeline empty. Every pixel of a frame therefore sees one value,
and a write inside a frame takes effect at the next frame start.

Memories and node cache
-----------------------

Each partition has three RM_IHPSG13_1P_256x32_c2_bm_bist SRAMs (banks). Node row r
is stored in bank r mod 3, with one word for each node column k and plane p at
address k x P + p (0 to 163), and the three offsets in bits [29:0]. Block row b
(lines 8b to 8b+7) reads banks b mod 3 and (b+1) mod 3, while the third bank is
written with row b+2.

A read takes three cycles to become usable. The address is at the SRAM in cycle
i, A_DOUT is captured by a register at the macro's pins at the end of cycle i+1,
and that register is copied into the node cache at the end of cycle i+2. A_DOUT
drives nothing but its pin register, because its clock-to-output time at the slow
corner (5.13 to 5.43 ns) leaves no room for logic in a 6.061 ns cycle. Each
bank is clocked ahead of its pin register for the same reason (see "Timing
closure at 165 MHz").

The node cache is made of flip-flops. For each of the two active node rows it
holds four column slots of P planes and three channels (2 x 4 x 4 x 30 = 960
bits at P = 4). The prefetch unit reads the columns of a line in order, column 0
to 40, and then the columns of the next line, one plane word a cycle for both
active banks at once. It starts a column whenever a slot is free and the rows of
that line are complete. A slot is freed when the last pixel of its block leaves
the input buffer, and at the end of a line both slots of the line's last block
are freed. A pixel of block k may leave the input buffer only once columns k and
k+1 have landed.

Depth and schedule
~~~~~~~~~~~~~~~~~~

With four slots, the prefetch runs up to three columns ahead of the block in use.
Consider the end of a line at full rate. The last pixel of block 38 leaves the
buffer in cycle T and frees column 38. The prefetch starts column 1 of the next
line in cycle T+1 and issues its P reads by T+P, so the column has landed in cycle
T+P+3. Block 0 of the next line starts in cycle T+9, which holds for P <= 6. Its
first pixel frees columns 39 and 40 in cycle T+8; column 2 is read in cycles T+9
to T+8+P and lands by T+P+11, before block 1 starts in T+17. Column 3 lands by
T+2P+11 <= T+25, before block 2. After that the prefetch gains 8 - P cycles a
block. The four-slot cache therefore serves P = 4 to 6 with no bubble inside a
frame, and a line takes exactly 320 cycles. Each bank is read for 164 of the 320
cycles of a line at P = 4.

Row flags and bank rotation
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each partition keeps, for each bank, the node row that it holds, whether that row
is complete, and whether it belongs to the current frame or the next one. The
prefetch waits for the complete flag of each row that it reads, and pix_in_ready
drops when a pixel's columns have not landed. A bank is written only once the
prefetch has begun the block row after the bank's old row, or once the frame has
ended, so a bank is never read and written in the same cycle. The acceptance
rules seen by the host are listed in the interface page.

At the end of the frame, rows 1 and 2 of the next frame can be written only after
the last line has been read, which sets the frame start pause given in the
interface page.

SRAM pins
~~~~~~~~~

A_BM and A_DLY are tied high, and A_MEN is low whenever the bank is idle. The BIST
engine drives A_BIST_DIN and A_BIST_BM from a few shared nets, because each SRAM
input needs one or two delay cells for hold (0.94 to 1.02 ns at the slow corner at
the clock slews of a built tree). A_MEN and A_BIST_MEN are low for a cycle on each
side of every change of A_BIST_EN. The kit's fast SRAM view is characterized at
-55 C, and that view stands in at the -40 C fast corner.

Top units
---------

.. list-table::
   :header-rows: 1
   :widths: 36 26 38

   * - Unit
     - Module
     - Clock
   * - Stream receiver and asynchronous FIFO (8 words)
     - ``dmu_coef_cdc``
     - coef_clk to clk
   * - Packet parser
     - ``dmu_packet_parser``
     - clk
   * - Shadow registers and frame-start copy
     - ``dmu_shadow_regs``
     - clk
   * - Coefficient distributor
     - ``dmu_coef_dist``
     - clk
   * - Line sequencer and discard counters
     - ``dmu_line_seq``
     - clk
   * - IEEE 1149.1 TAP
     - ``dmu_jtag_tap``
     - jtag_tck
   * - Memory BIST sequencer
     - ``dmu_mbist_seq``
     - clk, with a handshake from jtag_tck

Kit cells are instantiated only in wrappers: ``dmu_sram``, ``dmu_clock_gate``
(sg13g2_slgcp_1), ``dmu_sync`` (two-flop synchronizer) and ``dmu_reset_sync``.

The FIFO pointers cross in Gray code through ``dmu_sync``. The BIST start and the
STATUS snapshot cross from jtag_tck to clk as four-phase request and acknowledge
handshakes. The sequencer acts on a request's rising edge alone, and keeps the
requests' synchronizer and both acknowledges through rst_n, so that a request
that the TAP still holds after a reset starts nothing. The BIST results are
written only in the cycle that sets done and are kept through rst_n, and the
STATUS snapshot is held steady in the clk domain. The jtag_tck side captures
them only when the synchronized done or acknowledge is set.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - Clock
     - Period
     - Domain
   * - clk
     - 6.061 ns (165 MHz), or 7.299 ns (137 MHz) in the slower grade; 40 ns
       in scan shift
     - Partitions, parser, shadow registers, distributor, sequencer, BIST
   * - coef_clk
     - 10 ns (100 MHz); 40 ns in scan shift
     - Stream input register, FIFO write side
   * - jtag_tck
     - 50 ns (20 MHz)
     - TAP

The three clocks are asynchronous to each other. Setup uncertainty is 0.22 ns and
hold uncertainty 50 ps on every clock.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Mode
     - Clocks
     - Case analysis
   * - func
     - clk 6.061, coef_clk 10, jtag_tck 50
     - test_mode 0, scan_en 0
   * - shift
     - clk 40, coef_clk 40, jtag_tck 50
     - test_mode 1, scan_en 1
   * - capture
     - clk 6.061, coef_clk 10, jtag_tck 50
     - test_mode 1, scan_en 0
   * - mbist
     - clk 6.061, coef_clk 10, jtag_tck 50
     - test_mode 0, scan_en 0, BIST running
   * - jtag
     - clk 6.061, coef_clk 10, jtag_tck 50
     - test_mode 0, scan_en 0, TAP timing to its ports

The partition has the modes func, shift, capture and mbist. Every mode is closed at
the slow (slow_1p08V_125C, maximum RC) and fast (fast_1p32V_m40C, minimum RC)
corners.

Clock insertion delays
~~~~~~~~~~~~~~~~~~~~~~

The chip's clock tree must balance to the block's insertion delays, because the
port budgets count from the clock at the block's registers. The table gives
them from each clock pin of ``dmu_top`` in mode func, measured flat across both
levels on the release 1.3 layouts (``make clock-skew``, run record "Run 21:
release 1.3 sign-off"). A sink's insertion delay is the mean of its early and
late arrival, so the symmetric 5% derates cancel. Skew is the spread of that
delay over a clock's flip-flops of both levels. Latches and SRAM clock pins
are left out of it, and the banks' clock pins sit early by design (see
"Timing closure at 165 MHz").

.. list-table::
   :header-rows: 1
   :widths: 14 44 21 21

   * - Clock
     - Sinks
     - Slow (ns)
     - Fast (ns)
   * - clk
     - Partition flip-flops
     - 3.038 to 3.299
     - 1.199 to 1.338
   * - clk
     - Top flip-flops
     - 3.284 to 3.518
     - 1.295 to 1.388
   * - clk
     - SRAM clock pins
     - 2.720 to 3.020
     - 1.077 to 1.179
   * - clk
     - Skew (with derates)
     - 0.479 (0.807)
     - 0.188 (0.318)
   * - coef_clk
     - Top flip-flops
     - 1.271 to 1.341
     - 0.507 to 0.551
   * - coef_clk
     - Skew (with derates)
     - 0.070 (0.201)
     - 0.043 (0.096)
   * - jtag_tck
     - Top flip-flops
     - 2.342 to 2.537
     - 0.952 to 1.011
   * - jtag_tck
     - Skew (with derates)
     - 0.195 (0.439)
     - 0.059 (0.157)

The partition's timing views give the earliest and latest clock latency of
its flip-flops, from the clk pin and behind the clock gates, as their clock
tree arcs (min_clock_tree_path and max_clock_tree_path), and the top's tree
balances its own flip-flops against them. The view stage measures the
flip-flops' latency in its own session and sets the arcs to it. The banks'
early clock pins are not part of that spread. Release 1.2's top carried a
delay cell on each of its own branches of clk, for a latency that its views
were found to leave out. On the views of release 1.3 the stage moves the
arcs by less than 1 ps, and that cell put the top's registers up to 0.8 ns
late, so that the flat skew read 1.117 ns. The cell is gone (run record "Run
20: timing closed at 6.061 ns").

The skew limit of 0.6 ns applies to clk. The skew with derates is the latest
late arrival less the earliest early arrival over the same flip-flops, compared
pin by pin, so it also counts the derates on the part of the tree that two pins
share. The timing checks remove that common-path pessimism, so no timed path
sees the figure in parentheses.

Timing closure at 165 MHz
~~~~~~~~~~~~~~~~~~~~~~~~~

The release 1.2 layouts, timed by sign-off at 6.061 ns, miss setup at the
slow corner in five classes. Hold and the fast corner pass. The figures come
from run record "Run 19: release 1.2 at 6.061 ns" (``scripts/timing_classes.py``).

.. list-table::
   :header-rows: 1
   :widths: 26 10 10 54

   * - Class
     - Ends
     - Worst (ns)
     - Cause
   * - Partition reset in shift and capture
     - 143
     - -0.617
     - In test mode rst_n reaches every register through the bypass. Its
       bound of one period starts at the mean clock arrival (1.9 ns), and
       the flow repaired mode func alone, where the tree is timed from the
       synchronizer, so the bypass tree was left as chains of buf_1.
   * - Top to partition 3 (ld, cfg) and sequencer to partition 0
     - 15
     - -0.666
     - Wires of up to 4 mm driven by inv_1 and inv_2 repeaters (over 1 ns
       each). The flow repaired them against 7.299 ns with the nominal
       extraction, so they had no pressure.
   * - Top reset to partition 3
     - 1
     - -0.221
     - The same cause on rst_n's wire from the top's synchronizer.
   * - Pixel pipeline, blend stage 5 to 6
     - 14
     - -0.134
     - The weight times interpolation-difference product, repaired against
       7.299 ns.
   * - SRAM read into its pin register
     - 96
     - -0.091
     - A_DOUT settles 5.43 ns after A_CLK with the late derate. The bank's
       clock is balanced with the pin registers, which sit behind the core
       gate and a gate of their own and so leave only 0.3 ns of capture
       margin beside the 0.22 ns uncertainty and 0.31 ns of setup.

The BIST compare, the port paths, the coefficient FIFO crossings and every
hold check pass. The plan changes the flow and the clock tree, not the RTL.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Change
     - Answers
     - Expected gain and effects
   * - Constraints take the period from CLK_PERIOD, 6.061 ns unless set, so
       the flow repairs at 165 MHz and a run with 7.299 times the 137 MHz
       grade on the same layout
     - every class
     - Repair closes misses of under 0.7 ns on wire and logic paths.
       Latency, scan and MBIST are unchanged.
   * - The flow times and repairs every mode that sign-off times (func,
       shift, capture, mbist, and jtag at the top), each at the slow and fast
       corners
     - partition reset in the scan modes
     - A buffered tree takes the bypassed reset to its registers in about
       2.5 ns, so the bound is met with over 1 ns to spare. Shift paths get
       hold repair at the fast corner.
   * - The flow extracts as sign-off does: each via cut at the kit's
       resistance (20 ohm up to Via4), and the slow and fast corners at 1.12
       and 0.88 times the nominal capacitance, in its estimates too
     - top to partition, gap to sign-off
     - The flow's last slack lies within some tens of ps of sign-off's
       rather than 0.6 ns optimistic.
   * - The banks are clocked early. Each bank's A_CLK and A_BIST_CLK are
       taken from the tree three levels above their leaf, through a buffer
       of their own (scheduled skew)
     - SRAM read
     - About 0.3 ns earlier bank clock. The banks' inputs have 0.9 ns or more
       of setup slack at 165 MHz and lose the same, hold at the banks'
       inputs gains it, and the read's own hold at the fast corner (about
       1.5 ns) loses it. Both of a bank's clock pins hang on one buffer,
       because the bank's Liberty times BIST reads from A_CLK alone. The
       banks' clock pins are early by design and are reported apart from the
       skew figure, which covers the registers.
   * - The partition's scan outputs get the top's half period at its west
       edge plus 1.7 ns of repeated wire from partition 3 as their at-speed
       budget, rather than 60% of the period. The first layouts of the plan
       missed by up to 0.18 ns on scan_out[15] to [19] in the at-speed modes.
     - top's scan outputs
     - The partition drives each chain's end to its pin within about 1.1 ns
       of its clock. Shift mode keeps half of the shift period.
   * - A register stage in the coefficient distribution near partitions 2
       and 3, only if the repaired wires still miss
     - top to partition 3
     - Not built, since repair closed the wires. It would need a staged
       ready with one more word of credit in the loader, and ld_clear in the
       same stage, or a word in flight is lost when a loader buffer fills.

The flow's repair adds buffers and upsizes cells at the new period, so power
rises with the frequency (about 1.2 times at 165 MHz) and a little with the
repair. Latency stays at 12 cycles, and the scan chains, lockup latches and
BIST paths are as in release 1.2. The 137 MHz grade is timed on the same
layouts with CLK_PERIOD at 7.299 ns, in every mode at both corners.

Two changes joined the plan during closure (run record "Run 20: timing
closed at 6.061 ns"). The partition's timing views give their clock tree
arcs the latency of the flip-flops behind the clock gates, and the top's
fixed delay cells on its own branches of clk are gone, since with the views
extracted as sign-off does they made the top's registers late and the flat
skew read 1.117 ns. The flow repairs setup 0.05 ns beyond the period at the
partition and 0.2 ns at the top, for the difference between the views and
flat timing and for the fill that sign-off's timing doesn't see.

On the release layouts (run record "Run 21: release 1.3 sign-off") every
class of run 19 passes at 6.061 ns in every mode at both corners. The
tightest at the partition's slow corner are the SRAM read (+0.183 ns, 96
ends), the pixel pipeline (+0.263 ns, the blend stage) and the scan outputs
(+0.316 ns); the partition's reset in shift and capture has +1.244 ns. The
top's worst is +0.490 ns, and flat timing across the hierarchy gives
+0.108 ns of setup and +0.098 ns of hold. The RTL is unchanged from release
1.2, so latency, scan, MBIST and the bench's function are too. The block
draws 118.9 mW at the workload (1.17 times release 1.2's 101.8 mW; estimate:
typical corner), and the flat skew of clk is 0.479 ns.

Release 1.3.1 keeps these layouts byte for byte (equal GDS digests) and
mends the top bench's throughput figure, which had scaled the pixels per
cycle by a fixed 137.0 MHz. The workload moves 4.000 pixels a cycle, which
the bench gives as 660.0 Mpixel/s at 6.061 ns against the goal of at least
659.9, and both levels are signed off at 165 MHz (run record "Run 22:
release 1.3.1 sign-off").

Test
----

Scan uses 20 chains. Each partition has five chain segments, and the top splits
its own scan flip-flops into 20 segments. Chain i is the top's segment i followed
by segment (i mod 5) of partition (i div 5). A lockup latch (sg13g2_dllrq_1) is
placed wherever a chain crosses a partition boundary or passes between clk and
coef_clk. Chains are ordered by placement. The TAP and the rest of the jtag_tck
domain are not on the chains. In test_mode the reset synchronizers are bypassed
and every clock gate is enabled by scan_en.

scan_en reaches every clock gate's SCE pin and every scan flip-flop's SCE
pin. Case analysis holds it at 1 in shift and at 0 in capture, so the timing
modes don't time its change. ``make scan-enable-timing`` does: it lifts the
case value in shift and times the paths from the port to every such pin of
both levels, flat, against the shift clocks with the port's budget of half
the shift period, setup at the slow corner and hold at the fast one. The
TAP's two clock gates also take scan_en, but jtag_tck is no scan clock, so
their pins are listed and left out. The tester changes scan_en with the
clocks stopped, or leaves at least one shift period (40 ns) between its fall
and the first capture pulse. The banks'
clocks run in shift and their enables come from scan flip-flops, so a scan
test may read and write the banks at random: their contents are undefined
after it, and BIST or a reload of the node rows follows.

During shift and capture the tester keeps rst_n, coef_rst_n and jtag_trst_n
released, and moves a reset only while the clocks are stopped. The top's
constraints of those modes hold the resets at 1. The partition's own
constraints leave its rst_n free in every mode, because the partition is timed
without the top, so its bypass is timed there, in shift and capture, against
the same bound of one at-speed period as the synchronized reset. The TAP is off
the chains, so jtag_trst_n may also stay asserted during a scan test.

Floorplan
---------

The partition is a 2:1 rectangle. Its core is sized by the flow from the
synthesized cell area after scan replacement (420,533 um2 at P = 4, as the
floorplan stage reports it), 8% of growth for the clock tree, repair and hold
buffers, and the three SRAMs (148,465 um2), at 52% utilization: 1,158,924 um2.
That is 1,522.45 um wide at 2:1, snapped up to the 0.48 um site to 1,522.56 um,
and half of that, snapped up to the 3.78 um row, gives 763.56 um (202 rows).
Margins of 4.8 um east and west and 3.78 um north and south make the die
1,532.16 x 771.12 um. The released layout holds 458,588 um2 of cells without
fill, 9.0% over the scan netlist with the tree and the repair at 165 MHz, so
its utilization is 52.22% of the 1,162,566 um2 core (run record "Run 22:
release 1.3.1 sign-off").

The three SRAMs sit in one row along the south edge, mirrored so that their pins
face north into the logic, with 80 um between them and 15 um halos. The SRAM
read registers and the node cache are placed along the pin edge by the placer,
the datapath above them. The pixel outputs leave through the channel between
banks 0 and 1 to pins on the south edge. All other pins are on the north edge:
the ``ld_``, ``cfg_``, ``seq_``, ``bist_`` and scan pins at its west end, the
pixel inputs after them, and clk at the middle.

The block is an L. The four partitions stand in a row along the south edge with
20 um channels and a 30 um south margin for the pixel outputs and the supply
buses. Four partition pitches of 1,552.16 um and one more channel make the die
6,228.64 um wide, 6,228.48 um on the site grid, and each partition's x snaps
down to that grid, so the channels and margins are 19.68 or 20.16 um. The south
margin snaps up to the row grid, which puts the partitions at y = 30.24 um and
their top at 801.36 um. The routing corridor above them is set to 44 um, and
the notch's lower edge snaps up to the row grid at 846.72 um, so the corridor
is 45.36 um high. The notch for the OTP trim macro and charge pump is the east
quarter of the width and the top 20% of the height. Its lower edge divided by
0.8 and snapped to the rows, plus the 3.78 um margin, makes the die 1,062.18 um
high, and the notch 1,557.12 x 215.46 um, with its west edge at 4,671.36 um.
The corridor runs under it, so partition 3's wires reach their pins there. The
notch has no rows and is blocked on every layer. The top's logic fills the
strip above the corridor west of the notch.

All 152 control wires of partition 3 come down from the strip west of the notch
and turn east into the corridor at the channel between partitions 2 and 3. The
corridor's only east-west layers there are Metal3 and Metal5. At the planned
40 um (41.6 um after snapping) global routing overflowed at that corner, so the
corridor is one row pitch taller, the top keeps 30% of Metal3 in reserve
against 50% in the partition, and the corridor's rows stop short of that
channel. Their rails' via stacks to the channel's TopMetal1 straps would
otherwise take tracks in exactly that column. The corridor's top row stays
whole, because its upper rail runs along the notch and has no other strap to
reach, and the other rails east of the channel are fed from the east margin
(run record "Run 6: global-route overflow at both levels").

The outline goals are a die area of at most 1,226,000 um2 for the partition and
6,832,000 um2 for the top's bounding box. The release layouts have
1,181,479 um2 and 6,615,767 um2, of which 6,280,270 um2 lie inside the L (run
record "Run 22: release 1.3.1 sign-off"). Release 1.4's ECO keeps both
outlines.

Power and layers
----------------

Signals of both levels use Metal1 to Metal5. The partition's grid has Metal1
rails, Metal5 straps across the SRAMs' Metal4 supply pins, and 6 um TopMetal1
straps at a 60 um pitch, which run the full height and are the partition's
supply pins. The top adds a 15 um TopMetal2 bus for each rail along the south
edge, over the partitions' south ends and joined to every TopMetal1 pin there:
VSS at y 27.74 to 42.74 um and VDD at y 47.74 to 62.74 um. TopMetal2 straps
at a 60 um pitch cross the partitions and the strip, and the top's own
TopMetal1 strap pairs in the channels and margins carry current north to the
strip. Two 3.75 um TopMetal2 strips along the south margin (VSS at y 6.0 um,
VDD at y 14.0 um) feed the rows under the partitions.

Supply taps
~~~~~~~~~~~

Ten taps on TopMetal2 are the block's only supply pins. They stand along the
south edge, VDD and VSS alternating from the west, each a 24 um wide
TopMetal2 column from the die's edge up to the top of its own rail's bus. A
VDD column passes the VSS margin strip and the VSS bus, and a VSS column the
VDD margin strip, through gaps cut 3 um clear of the column on each side, so
that no tap crosses the other rail on TopMetal2 and the chip can reach every
tap from the south. A cut end faces the column over 15 um at most, so the
kit's 2 um TopMetal2 spacing applies, not the 5 um that wide lines need over
a parallel run of 50 um. Each tap's pin is its southmost 10 um, and a
chip-level TopMetal2 feed of up to 24 um width can land on it from the south.

The top's power grid stage draws the taps right after pdngen, so the final
layout comes straight from the flow. It starts each tap from an even pitch of
one ninth of the die's width, from the west edge to the east edge, so that the
outer taps stand at the die's ends.
Every piece that the cuts leave of the VSS bus and of both margin strips
therefore holds a tap of its own rail, apart from three pieces about 3 um
long at the die's ends, each of which only holds the via of a margin strap.
Each tap is then moved, by up to 60 um, to the nearest place where its gaps
hold no TopVia2 cut of the other rail. No partition pin, margin or channel
strap, or strip therefore loses a via, and no cut is left without metal above
it. The VSS bus is cut midway between VSS taps, where the current along it is
smallest. The stage stops with an error if any metal or TopVia2 of the other
rail is left within a column's clearance, or if ``check_power_grid`` finds a
shape of either rail that its pins do not reach.

.. list-table::
   :header-rows: 1
   :widths: 10 12 26 52

   * - Tap
     - Rail
     - Column (x, um)
     - Crosses, cut around it
   * - 0
     - VDD
     - 10.56 to 34.56
     - VSS margin strip, VSS bus
   * - 1
     - VSS
     - 679.68 to 703.68
     - VDD margin strip
   * - 2
     - VDD
     - 1,371.84 to 1,395.84
     - VSS margin strip, VSS bus
   * - 3
     - VSS
     - 2,064.00 to 2,088.00
     - VDD margin strip
   * - 4
     - VDD
     - 2,756.16 to 2,780.16
     - VSS margin strip, VSS bus
   * - 5
     - VSS
     - 3,447.84 to 3,471.84
     - VDD margin strip
   * - 6
     - VDD
     - 4,139.04 to 4,163.04
     - VSS margin strip, VSS bus
   * - 7
     - VSS
     - 4,832.16 to 4,856.16
     - VDD margin strip
   * - 8
     - VDD
     - 5,547.36 to 5,571.36
     - VSS margin strip, VSS bus
   * - 9
     - VSS
     - 6,191.04 to 6,215.04
     - VDD margin strip

VSS columns rise from y 0 to 42.74 um and VDD columns from y 0 to 62.74 um.
At 1.25 times the workload's power of release 1.5 the taps carry 15.3 to
31.0 mA each. The most loaded one, the VSS tap at x 679.68 um, uses 1.29 mA
per um of its width against TopMetal2's DC limit of 16 mA/um, and the most
loaded TopVia2 array, 18 cuts where that tap meets its bus, carries 0.51 mA
a cut against the limit of 10 mA (estimates: typical corner; ``make
repair-tap-currents`` in run record "Run 28: release 1.5 sign-off"). ``make
tap-currents`` checks both on every sign-off run.

Release 1.0 had five pins on each bus, VDD north of VSS, where no chip wire
could reach VDD from the south without crossing VSS. Release 1.1 drew the
same ten taps by a metal-only ECO of the release 1.0 layout. From release 1.2
the power grid stage draws them, since the cells change and the top is laid
out anew.

In the partition, each rail's via stack to a TopMetal1 strap has at most four
cuts a row. A stack as wide as the 6 um strap took 12 of the 15 Metal2 tracks
under it, and global routing overflowed in those columns (run record "Run 6:
global-route overflow at both levels").

Release 1.1 drew about 151 mW at the full-rate workload, of which each
partition took about 33 mW (estimate: typical corner, run record "Run 9:
release 1.1 sign-off"). Section "Power management" gives the figures of this
release. The static drop limit of 2% at 1.25 times the workload's
power is 1.6% at the workload's power. It is split as 0.7% inside the
partition, measured from the south ends of its TopMetal1 straps, and 0.9% at
the top, measured from the taps. Because the two drops add, the sum of the
partition's worst drop and the top's drop at that partition's pins must stay
within 1.6%.

Fill and density
~~~~~~~~~~~~~~~~

Both levels carry fill in their GDS, as boxes on the fill datatype (22) of
Activ, Metal1 to Metal5, TopMetal1 and TopMetal2 in the level's own top cell.
The database holds no fill. The fill stage of the flow
(``scripts/fill_gds.py``) runs the kit's filler from the kit's installation on
a scratch copy of the merged layout and copies the fill into the real one. The
kit's filler fills only inside a seal ring, so the copy gets an EdgeSeal ring
whose hole is the area to fill. Its metal group (Metal1 to Metal5) and its
TopMetal group run side by side. Its Activ and GatPoly group is not run: its
Activ pattern left both levels under the minimum, and GatPoly meets its own
minimum (15%) without fill.

The partition is filled inside its own outline. The SRAMs get no fill on the
layers that they draw (Metal1 to Metal4), so that their characterized wiring
sees no added neighbour. The partition's TopMetal2 is filled only between the
tracks where the top's power plan draws TopMetal2 over it:

- the two supply buses along the south edge, and everything south of them,
  where the supply taps rise from the die's edge;
- the straps, 6 um wide, one rail every 30 um.

Every partition stands at the same height, so the tracks lie at the same
place in each partition's own coordinates. The fill stage works them out from
the top's settings (``flow/dmu_top/setup.tcl``) and draws them into the
partition's scratch copy, so that the kit's filler and the own fill keep the
fill spacing (3 um) from them. The wide-line spacing of TopMetal2 (5 um) holds
only beside a parallel run of more than 50 um, and no fill box is longer than
10 um. In partition coordinates the buses end at y = 32.5 um and the first
strap lies from 67 to 73 um.

The top is filled inside the L, outside the notch and outside the four
partitions. In the top's scratch copy each partition is replaced by drawn
metal over its outline on every routing layer, so the kit's filler keeps its
own spacing to the partition: 0.42 um on Metal1 to Metal5 and 3 um on
TopMetal1 and TopMetal2. The stage stops with an error if any partition's
TopMetal2 fill lies within 3 um of the top's own TopMetal2. Activ fill goes
only where no cell lies, because the outline (prBoundary) of every cell, macro
and partition is a keep-out for it. The top's GDS carries its L outline on
prBoundary (189/0), which the kit's density rules take as the area of the
design in place of the bounding box.

Fill stays inside the outline by a margin:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Layers
     - Margin
     - Reason
   * - Activ, Metal1 to Metal5
     - 1 um
     - A chip wire at the 0.21 um minimum spacing to the abstract's
       obstruction keeps the 0.42 um space of metal fill to metal.
   * - TopMetal1, TopMetal2
     - 3 um
     - The kit's space of TopMetal fill to TopMetal is 3 um, against any
       chip wire beside the block.

Where the kit's fill leaves a layer under the kit's minimum global density
(35% on Activ and Metal1 to Metal5, 25% on TopMetal1 and TopMetal2), the stage
replaces that layer's kit fill by its own. Activ always takes own fill. The
own fill places boxes of several sizes in turn, each in what the larger ones
left, and aligns the pattern to each polygon of the free room on its own, so
that narrow gaps between wires are filled too. Each size is placed at the
widest pitch that still gives the missing area up to 1.5 points over the
minimum, and never covers more than 70% of the free room, so that an 800 x
800 um window stays under the kit's coverage limits.

The partition's Metal2 to Metal5 take own fill by tiles instead: each tile of
100 um is filled on its own towards 40% of its area, where its room allows.
Spread at one pitch over the partition, the fill met the minimum on the whole
while the logic above the SRAMs stayed near 31%, because the SRAMs' own metal
lifted the average. The top's 800 um windows that reach into the empty notch
hold the upper part of partition 3 and need about 33.5% there to make the
kit's 25% (run record "Run 18: the top's density closed"). Each tile keeps
half the fill space inside its edges, so that boxes of neighbouring tiles keep
the whole space.

The top's own cells fill about a sixth of its rows and stand in groups, and
front-end fill may lie only where no cell lies, fill cells included. The
finishing stage therefore takes out each stretch of the top's rows that holds
no cell over at least 100 um, keeping 50 um of row beside every cell for later
changes, before the fill cells go in; the Activ fill takes the room freed. A
row that runs along a Metal1 obstruction stays whole: the rail of the
corridor's top row stops at the notch's edge, and its cells east of it reach
VDD through their neighbours' rails. The partition keeps every row.

.. list-table::
   :header-rows: 1
   :widths: 18 38 14 15 15

   * - Layer
     - Boxes, in order (um)
     - Fill space
     - Space to the layer
     - Space to TRANS
   * - Metal1
     - 5 x 5, 2 x 2, 1 x 1
     - 0.42 um
     - 0.42 um
     - 1 um
   * - Metal2, Metal4
     - 5 x 5, then bars along their north-south tracks: 2 x 5 and 1 x 5, then
       2 x 2, 1 x 2, 1 x 1
     - 0.42 um
     - 0.42 um
     - 1 um
   * - Metal3, Metal5
     - 5 x 5, then bars along their east-west tracks: 5 x 2 and 5 x 1, then
       2 x 2, 2 x 1, 1 x 1
     - 0.42 um
     - 0.42 um
     - 1 um
   * - TopMetal1
     - 5 x 5
     - 3 um
     - 3 um
     - 4.9 um
   * - TopMetal2
     - 10 x 10, 10 x 5, 5 x 5
     - 3 um
     - 3 um
     - 4.9 um
   * - Activ
     - 5 x 5, 5 x 2, 2 x 2, 1 x 2, 1 x 1
     - 1 um
     - 0.42 um to Activ, 1.1 um to GatPoly and Cont, 1 um on both sides of
       an NWell or nBuLay edge
     - 1 um

Power management
----------------

Release 1.1 drew 151.4 mW at the full-rate workload and 91.5 mW while idle
(typical corner, run record "Run 10: power breakdown of release 1.1"). The
clock network took 92 mW of the workload's figure: 36 mW in the trees' cells
and 57 mW on the registers' clock pins. The pixel pipeline carries random
gray levels at one pixel a clock, so its data moves on about half of the
cycles, but 1,409 of the top's 2,039 registers and 312 of each partition's
4,012 were clocked on every cycle while their value almost never changed, and
the partition's tree had 2,082 cells where about 800 serve. Release 1.2 must
draw at most 128.7 mW at the workload, 15% less, and at most a quarter of
that while idle, with the function, ports, clocks, modes and every other
target unchanged.

Idle means that the clocks run at speed, reset is released, the
configuration is loaded, and no pixel is valid and no coefficient word is in
flight for at least a line time. Power is measured at the typical corner from
Liberty and extracted parasitics on the activity of the bench's workload run,
and idle power on the window from 248,000 to 264,000 ns of its mbist run
(``make signoff-idle``). A probe bound into the RTL simulation of that run
found the last pixel, node-row word, configuration write, sequencing event and
BIST activity of every stripe at 247,605 ns, after the run's last frame had
drained with its configuration loaded. In the window only the TAP works,
reading STATUS and MBIST_RESULT. The requirements set no power target, so
these targets are the release's own.

.. list-table:: Plan
   :header-rows: 1
   :widths: 22 20 14 44

   * - Change
     - Breakdown line
     - Saving (estimate)
     - Effect on timing, scan, MBIST, clock tree and skew
   * - Clock trees from fewer cells at both levels: 200 um clusters, cells
       up to 500 um apart, a 0.18 ns slew aim
     - Clock tree, 35.8 mW
     - 15.3 mW (run 11)
     - The partition's latency falls from 2.14 to 1.31 ns, so the top's tree
       needs less delay to match it. Partition skew 0.164 ns, top skew
       0.289 ns, typical clock slew 0.102 ns against 0.15. Setup slack grows.
       Scan and MBIST are unaffected.
   * - Clock gates on the top's quiet registers, by their own load
       conditions
     - Top: clock pins of registers, 9.5 mW, and the leaf buffers that feed
       them
     - 11.8 mW (run 13)
     - One gate cell more in the clock path of 1,869 of 2,014 flip-flops,
       and a clock-gating setup and hold check on each enable in every mode.
       scan_en opens every gate in shift. The BIST result gate opens in the
       cycle in which a run finishes.
   * - Clock gates in the partition by load condition, the pixel ring and
       registered products
     - Partition: clock pins of registers 11.8 mW and other sequential
       6.1 mW
     - 29 mW (run 14)
     - Two gate levels in most clock paths, which moves the mean clock
       arrival at the partition's registers by about 0.6 ns. 136 fewer
       registers and scan flip-flops. BIST runs through the engine's gate,
       which its start opens.
   * - A core clock gate at the root of each partition, closed while
       nothing arrives and nothing is in flight
     - Idle: each partition's 18.5 mW, all of it clock
     - Idle, 70 mW (run 14)
     - A pixel that arrives after a long gap is taken on the free clock, and
       the core gate opens in the next cycle, so latency stays 12 cycles.
       The gate's enable comes from registers only. scan_en opens it in
       shift, and reset needs no clock.

Two levers were considered and not taken. The SRAMs take 1.3 mW of a
partition's 33.4 mW, and a bank is already enabled only in a cycle in which
it reads or writes (A_MEN on 30% of the cycles). The multipliers' operands
are needed in every cycle of the workload, so isolating them would save
power only while idle, where the core gate already stops them.

Results
~~~~~~~

.. list-table:: Power of release 1.2 (typical corner, estimates; run record
   "Run 17: release 1.2 sign-off")
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.1
     - Release 1.2
     - Target
   * - Block at the workload
     - 151.4 mW
     - 101.8 mW
     - at most 128.7 mW
   * - One partition at the workload
     - 33.4 mW
     - 24.2 mW
     -
   * - Top's own cells at the workload
     - 17.7 mW
     - 4.8 mW
     -
   * - Block while idle
     - 91.5 mW
     - 5.6 mW
     - at most a quarter of the workload's

The changes gave up some timing margin. The top's worst setup slack fell from
0.821 to 0.572 ns and the flat skew of clk rose from 0.318 to 0.411 ns, and
the partition's typical clock slew rose from 65 to 102 ps against 150. The
partition's setup slack rose from 0.541 to 0.621 ns, and the flat setup
slack across the hierarchy from 0.306 to 0.503 ns.

Clock gates
~~~~~~~~~~~

Every gate is a ``dmu_clock_gate`` (sg13g2_slgcp_1), whose latch passes the
enable while the clock is low. Its SCE pin is the level's ``scan_en``, so
scan shift clocks every register, and capture uses the functional enables.
Sign-off times each enable against its gate's clock in every mode, at both
corners. Every register keeps its asynchronous reset, so each reset acts
with every gate closed, and each enable also holds its gate open while the
synchronized reset is asserted, so that a simulation that starts in reset,
with no edge on the reset, still loads the reset values on a clock edge. A
gate opens either on exactly the load condition of the registers behind it,
or on a wider condition with the load condition kept in front of the
registers, so that the function is unchanged by construction. Where a gate
opens less often than its registers used to load, or a register may hold a
stale value that nothing reads, ``make prove-mutants`` proves that no output
changes, each proof with a control that must fail.

Clock trees
~~~~~~~~~~~

Both levels build their trees from sg13g2_buf_2, _4 and _8 with a
sg13g2_buf_16 root, in leaf clusters of at most eight sinks (the kit's fanout
limit) up to 200 um across, with cells up to 500 um apart, a slew aim of
0.18 ns at the slow corner and a skew bound of 0.1 ns. Release 1.1 used
60 um clusters, 100 um spans and the library's slew aim, which gave the
partition 18 levels of 2,082 cells, half of them driving one or two sinks.
The wider tree has about 840 cells and a typical clock slew of about 0.10 ns
at the registers (run record "Run 11: a smaller clock tree").

Clock gating in the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Core clock
^^^^^^^^^^

The gate ``u_core_gate`` sits at the root of the partition's clock and drives
``core_clk``, which clocks every register and gate of the partition except the
ones below. These stay on ``clk``, because they take what arrives at the ports,
answer at the ports, or decide the core gate's enable.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Registers on clk
     - Purpose
   * - ``u_reset_sync``
     - Reset synchronizer
   * - ``u_ctrl.u_buffer``, ``u_loader.u_buffer``
     - Pin registers of pixels and node-row words, each entry behind its own
       gate that opens on a transfer, with their valid flags, pointers and
       ready registers
   * - ``u_cfg.valid_q``, ``addr_q``, ``data_q``
     - Pin registers of configuration writes
   * - ``u_ctrl.frame_start_q``, ``frame_end_q``, ``line_limit_q``
     - Pin registers of the sequencing inputs; ``line_limit_q`` is behind a
       gate that opens when ``seq_line_limit`` differs from it
   * - ``u_loader.load_clear``, ``u_mbist.start_q``
     - Pin registers of ld_clear and bist_start
   * - ``u_ctrl.seq_sof_wait``, ``seq_idle``, ``seq_ready``,
       ``seq_early_sof``, ``seq_discard``, ``line_allowed``, ``frame_last``
     - Sequencing outputs and the line flags of the issue decision
   * - ``core_request_q``
     - The core request of the cycle before
   * - The banks' clock pins
     - A_CLK and A_BIST_CLK. A bank draws no clock power while A_MEN and
       A_BIST_MEN are low.

The core gate is open in a cycle when any of these holds, or held in the cycle
before (``core_request_q``):

- a pixel waits at the head of the input buffer;
- a node-row word waits at the head of the loader's buffer;
- a configuration write is in the pin registers, or an ld_clear;
- seq_frame_end is in its pin register;
- BIST has a start or a run;
- a pixel is in stages 1 to 11, or fy is still moving down its stages;
- the prefetch can start a column, or a read is issued or in flight.

Every term is decoded from registers, none from a port, so the gate's latch
has its enable early in the cycle. A pixel that arrives after a long gap is taken by its input-buffer
entry, whose gate runs on clk, and issues from the buffer in the next cycle,
in which the core gate is already open. The cycle of hold-over serves
registers that follow another register a cycle later: a bank write after its
word, BIST's finish pulse after the run, and ``last_row`` after LINES.

A frame begins only in a cycle in which its start-of-frame pixel waits at the
head of the input buffer, and that pixel holds the core gate open. A
seq_frame_start pulse that finds no such pixel changes no register, as in
release 1.1, so frame_start_q needs no term of its own. A pixel that waits at
the head for a frame start or for its rows also keeps the gate open, so the
gate is closed only when nothing at all is pending.

The gates and the one register that run directly from ``core_clk`` load only
on conditions that the request covers, so closing the core gate changes no
register. ``make prove-mutants`` proves it (proof ``core_clock_gate``): with
every port of the partition free and a bank whose reads return free words, no
gate behind the core gate is enabled, and CTRL is not written, in any cycle in
which the core gate is closed. Its control drops the prefetch from the request
and must fail.

Gates behind the core gate
^^^^^^^^^^^^^^^^^^^^^^^^^^

Each gate below opens on its registers' own load condition. A gate marked
exact opens in every cycle in which one of its registers would change, so its
registers hold the values that they had with a free clock. The registers of a
valid-only gate hold an old value in cycles in which nothing reads them.

.. list-table::
   :header-rows: 1
   :widths: 30 28 7 25 10

   * - Gate
     - Registers
     - Bits
     - Opens when
     - Kind
   * - ``u_ctrl.g_stage_gate[k]``, k = 0 to 10
     - Stage k+1 of the pipeline in every channel, with slot and fx, and the
       guard flags for k = 0 to 7; stage 11 is ``pix_out_data``
     - 1,035
     - A pixel is in stage k (k = 0: a pixel issues)
     - Valid only
   * - ``u_ctrl.g_ring[e]``, e = 0 to 9
     - Pixel ring entry e: gray levels and start-of-frame flag
     - 310
     - A pixel issues into entry e
     - Exact
   * - ``u_ctrl.u_pointer_gate``
     - Ring pointer
     - 10
     - A pixel is in stages 0 to 9
     - Exact
   * - ``u_ctrl.u_control_gate``
     - ``valid_pipe``, ``pix_out_valid``, ``pix_out_sof``
     - 12
     - One of them changes
     - Exact
   * - ``u_ctrl.u_fy_gate``
     - ``fy_pipe``
     - 12
     - It differs from its shifted value
     - Exact
   * - ``u_ctrl.u_position_gate``
     - ``x``, ``in_frame``, ``early_reported``
     - 11
     - A pixel issues, a frame begins or ends, an early start of frame
     - Exact
   * - ``u_ctrl.u_line_gate``
     - ``y``, ``line_count``
     - 24
     - A line begins or ends, a frame begins or ends
     - Exact
   * - ``u_loader.u_flags_gate``
     - Row flags, expected row and packet state
     - 31
     - A word leaves the buffer, a frame with correction ends, a clear
     - Exact
   * - ``u_loader.g_row_number[b]``
     - ``row_number`` of bank b
     - 9 each
     - A row packet starts in bank b
     - Exact
   * - ``u_loader.u_last_row_gate``
     - ``last_row``
     - 9
     - LINES moves it
     - Exact
   * - ``u_loader.u_enable_gate``
     - ``write_en``
     - 3
     - A bank write starts or ends
     - Exact
   * - ``u_loader.u_word_gate``
     - ``write_addr``, ``write_data``
     - 40
     - A word is written
     - Valid only
   * - ``u_prefetch.u_control_gate``
     - Read position, slot ring, landed flags, read enables and the read
       pipeline
     - 77
     - A read issues or is in flight, a slot is given back, a restart
     - Exact, but for ``read_addr`` and the read pipeline's fields
   * - ``u_prefetch.g_dout[b]``
     - A_DOUT pin register of bank b
     - 32 each
     - A read of bank b or a BIST read has reached A_DOUT
     - Valid only
   * - ``u_prefetch.g_slot[s].g_plane[p]``
     - Node cache word
     - 60 each
     - The read pipeline writes slot s, plane p
     - Exact
   * - ``u_mbist.u_engine_gate``
     - Every register of the BIST engine but ``start_q``
     - 90
     - A start, a run, the finish pulse
     - Exact
   * - ``u_cfg`` register gates
     - LINES, PLANE_LEVEL, CURVE, XTALK and BLACK_LEVEL
     - 942
     - A write to the register
     - Exact

CTRL is the one register on ``core_clk`` itself, with a plain enable.

The valid-only registers are read only in the cycles named here, so no output
changes:

- A stage register is read only by the next stage, and only while a pixel is
  in it. A pixel's stage registers load at every edge at which it moves, from
  its own earlier stages, the node cache of that cycle and the active
  registers, which do not change in a frame. ``pix_out_data`` therefore holds
  the last pixel while ``pix_out_valid`` is low.
- A bank takes A_ADDR and A_DIN of the write port only with write_en high, and
  ``read_addr`` only with its read enable, which loads with it.
- A_DOUT changes only after a read. The node cache and the BIST compare take
  the pin register only in the cycle after a read, so a word skipped after a
  restart is never used.
- The slot, plane and bank of each read pipeline stage are read only with that
  stage's valid flag.

The BIST engine's gate is exact because in IDLE its compare pipeline, SRAM
enables, A_BIST_EN and finish pulse are already low, and without a start no
engine register changes there. ``make prove-mutants`` proves that the engine
is in that state whenever its gate is closed (proof ``mbist_engine_flags``).

Pixel ring
^^^^^^^^^^

The pixel ring stands in for a shift register that moved each pixel's 30 gray
bits and its start-of-frame flag through ten stages. Each issued pixel is
written once, into the entry under a one-hot pointer, and the pointer moves on
in every cycle with a pixel in stages 0 to 9. A pixel in stage k therefore
sits k entries behind the pointer, and stages 1, 4, 6, 9 and 10 read their
entries through one-hot multiplexers. Stage 10 reads the entry under the
pointer, before the next issue overwrites it at the end of the cycle. The ring
clocks 31 registers for each pixel where the shift register clocked 310.

Data masks and products
^^^^^^^^^^^^^^^^^^^^^^^

A register behind a closed gate still draws power when its data pin toggles.
The head's data is therefore masked for each pair of ring entries by their
pointer bits, and the landing words for each plane of the node cache by the
plane, so that a write toggles the data pins of two ring entries and four
cache words instead of all of them.

Stage 7 of the cross-talk mix registers the products k1 B1 and k2 B2, 22 bits
each, and stage 5 of the gray blend registers (I(hi) - I(lo)) w, 25 bits. Both
used to register partial products by the nibbles of k and w. The sums are the
same integers, and the change saves 135 registers that are clocked with every
pixel. It also pays for the area of the gates and the ring, so the die stays
within its goal (run record "Run 14: clock gating of the partition").

Clock gating at the top
~~~~~~~~~~~~~~~~~~~~~~~

Most of the top's registers hold configuration, results or coefficient words
that change far less often than their clock runs. Each such group is clocked
through a gate, listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 36 24 10

   * - Gate
     - Enable
     - Registers
     - Bits
   * - ``u_shadow_regs.u_write_gate``
     - a write to the register map
     - CTRL, LINES, PLANE_LEVEL, CURVE, XTALK, BLACK_LEVEL
     - 943
   * - ``u_shadow_regs.u_copy_gate``
     - the copy issues a register
     - ``cfg_addr``, ``cfg_data``
     - 23
   * - ``u_mbist_seq.u_result_gate``
     - a BIST run finishes
     - ``bist_result``
     - 108
   * - ``u_mbist_seq.u_snapshot_gate``
     - a new STATUS request
     - ``status_snapshot``
     - 72
   * - ``u_line_seq.g_discard[s].u_gate``
     - stripe s discards a pixel
     - ``discard_count`` of stripe s
     - 4 x 16
   * - ``u_coef_dist.u_output_gate``
     - the ``ld_`` bus takes a word
     - ``ld_row``, ``ld_addr``, ``ld_data``
     - 47
   * - ``u_coef_dist.u_skid_gate``
     - a word stalls
     - skid register
     - 49
   * - ``u_packet_parser.u_step_gate``
     - a FIFO word waits, or the stream is reset
     - parser state, counters and row fields
     - 38
   * - ``u_packet_parser.u_invalid_gate``
     - a header word waits
     - ``invalid_count``
     - 8
   * - ``u_packet_parser.u_write_gate``
     - the next cycle writes a shadow register
     - ``config_address``, ``config_data``
     - 41
   * - ``u_coef_cdc.u_read_gate``
     - a FIFO word waits, or the stream is reset
     - read pointer
     - 8
   * - ``u_coef_cdc.g_storage[i].u_gate``
     - a write to FIFO word i (coef_clk)
     - FIFO word i
     - 8 x 32
   * - ``u_coef_cdc.u_write_gate``
     - a FIFO write, or a clear (coef_clk)
     - write pointer
     - 8
   * - ``u_coef_cdc.u_input_gate``
     - a word is taken at the pins (coef_clk)
     - ``input_data``
     - 32
   * - ``u_jtag_tap.u_data_gate``
     - Capture-DR or Shift-DR (jtag_tck)
     - ``data_shift``
     - 110
   * - ``u_jtag_tap.u_status_gate``
     - the STATUS acknowledge is seen (jtag_tck)
     - ``status_hold``
     - 72

The register map of the shadow registers is clocked only by a
configuration write to it, and the word that the frame-start copy broadcasts
only while the copy issues. Both enables are the registers' own load
conditions. Between configuration packets and frame starts the 966
flip-flops receive no clock edge. The copy's own control (busy, issue, done,
address and settle count) stays on clk, because it must see each frame
start.

The BIST results are clocked only in the cycle in which a run finishes, and
the STATUS snapshot only in the cycle in which a new request is seen. The
sequencer's request synchronizer, acknowledges, flags, start guard and the
registered busy and done flags of the partitions stay on clk, so that a
request from the TAP is seen within two cycles.

Each discard counter is clocked only in a cycle in which its stripe
discards a pixel, and the saturation test stays in front of the counter.
The saturation test is kept out of the enable, because after the clock tree
the gate takes the clock well before the counter and the path from the
counter to the enable would not meet setup. The line sequencer's status
registers, frame start and end, settle count and line limit stay on clk.
They watch the partitions in every cycle, so that a frame starts as soon as
every partition waits.

The coefficient path is clocked per word. The packet parser steps only
while a FIFO word waits or the stream is reset, its invalid-header count
only while a header word waits, and the address and data of a configuration
write only in the cycle before ``config_write`` is set. The shadow registers
read that address and data only while ``config_write`` is set, so the values
kept in other cycles are never used (proof ``parser_config_write``). The
distributor's ``ld_`` word and skid register are clocked only when they take a
word, and the read pointer only while a word waits or the stream is reset. On the coef_clk side each FIFO word is clocked only by its own write,
the write pointer only by a write or a clear, and the input register at the
pins only by a word that is taken, the only value that the FIFO writes (proof
``coef_input_register``). The pointer synchronizers, ``write_gray_seen``, the
reset echoes, ``input_valid`` and ``coef_in_ready`` stay on their clocks.

In the TAP the 110-bit data register is clocked only in Capture-DR and
Shift-DR, and the STATUS hold only when the acknowledge is seen. The
controller, the instruction registers, the flag synchronizer, the
handshakes and TDO stay on jtag_tck.

Idle
^^^^

With the clocks running, reset released, the configuration loaded, no pixel
valid and no coefficient word in flight, every gate of the table is closed.
The registers that stay clocked are the reset and pointer synchronizers, the
line sequencer's view of the partitions, the BIST sequencer's handshake and
flags, the copy control and the distributor's valid flags: 102 flip-flops on
clk, 16 on coef_clk and 27 on jtag_tck, against 2,014 in all. The 20 scan
lockup latches and the tree that carries clk to the four partitions also keep
running. From the energy per clock edge of the top's flip-flops (26.5 fJ,
estimate from the power report of run record "Run 13: clock gating at the
top"), the ungated flip-flops take about 0.43 mW of clock-pin power in this
state, against 9.5 mW for all of the top's registers at the workload in
release 1.1. The tree to the partitions and to the gates stays, and
at the workload it takes 3.1 mW of the top's 5.9 mW (estimate: typical
corner).

Functional ECO of release 1.4
-----------------------------

Release 1.4 adds the black-level guard to release 1.3.1's layouts as a
functional ECO. You start from release 1.3.1's routed databases, the
partition's final layout first and then the top's. The frozen RTL and flow stay
as they are, and ``make`` still builds release 1.3.1 from them. The change to
the RTL, the reference model and the benches is a set of patches in ``eco/``,
which make applies to a copy of them in ``build/guard/src``. The ECO's targets
and files are named ``guard`` (``make guard``, ``build/guard/LEVEL``), to keep
them apart from the flow's stage ``eco``, which is the closure round on a
routed block.

At each level the patched RTL is synthesized as the flow synthesizes it. That
netlist is the reference of sign-off's equivalence check and gives the new
registers their names. The new logic between registers is written as a small
module of its own (``flow/guard/LEVEL_patch.sv``), synthesized with the same
settings, and bound to the released netlist at register pins: the input
buffer's entries, the configuration pin registers and the mix registers in the
partition, the parser's write registers and the copy's state registers at the
top. Where the function of a released register changes, its old input net
becomes an input of the module and the register takes the module's output. A
script (``scripts/guard_eco.py``) turns this into cell edits of the routed
database:

- Every start cell keeps its place. A new cell goes into a run of filler cells
  next to the logic that it serves, the filler cells under it are removed, and
  the rest of the run is filled again. Sign-off's frozen check leaves filler
  cells out, so the removed ones are listed in the edit's summary
  (``build/guard/LEVEL/edit.json``), not among its exceptions.
- A new register is a scan flip-flop. It takes its clock from a leaf net of its
  clock gate's tree that has a spare load within 25 um, or else from a new
  leaf buffer on a net of that tree that drives leaf buffers. A new buffer
  never goes on a clock gate's own output, which it would load: where a tree
  is a single buffer, the register takes that buffer's leaf and is placed
  among its registers. The register takes its reset and scan enable from nets
  of its module's registers with a spare load. It is stitched into a chain after a
  register of the same clock near it. At the top every one of the 20 chains
  then stays within 3% of the mean length, the lockup latches are unchanged,
  and the chain-order file is written again.
- The router reroutes only the nets whose pins changed (incremental global and
  detailed routing). The antennas are checked on the result.
- The pins that the edit connected are timed at the fast corner in every mode.
  Each pin under the flow's hold margin of 0.1 ns gets a delay cell ahead of it
  in a second, smaller edit.
- The GDS and the level's metal fill are made again from the new layout, and
  sign-off checks the density.

The partition's ECO comes first. Its abstract (LEF) must equal release 1.3.1's,
and the build stops if it does not. The top's ECO reads the changed partition's
timing views, GDS and chain file. Each level has its own sign-off configuration
(``signoff/dmu_stripe_guard.toml`` and ``signoff/dmu_top_guard.toml``) with
release 1.3.1's locked limits. Its frozen table starts from release 1.3.1's
database of that level and keeps the ports, pins, pin order, outline and
placement. The targets are release 1.3.1's, and the cells added may be at most
2% of the level's placed cells in release 1.3.1.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Target
     - Partition
     - Top
   * - Period of clk
     - 6.061 ns (165 MHz)
     - 6.061 ns (165 MHz)
   * - Bench throughput
     -
     - at least 659.9 Mpixel/s
   * - Power at the workload
     -
     - at most 155.0 mW
   * - Cells added
     - at most 515
     - at most 233
   * - Start cells moved
     - 0
     - 0

Functional ECO of release 1.5
-----------------------------

Release 1.5 repairs three faults of release 1.4 as a second functional ECO,
on release 1.4's routed databases. Its patches in ``eco/`` (``repair_rtl.patch``
and ``repair_bench.patch``) are applied after release 1.4's to a copy of the
sources in ``build/repair/src``. ``make repair`` builds release 1.4 and then
edits each level with the guard ECO's stage scripts: the same placement in
filler sites, incremental routing, antenna check, hold round, GDS and fill.
The edit of each level is written by ``scripts/repair_eco.py``, and the new
logic by ``flow/repair/LEVEL_patch.sv``.

- In the partition, the loader rolls the expected row over to row 0 of the
  next frame only inside a correction-enabled frame. The row comparator
  takes ``last_row`` through gates that show row 511 outside such a frame.
  The register itself, and the compare that enables its clock, are
  unchanged. Synthesis holds six of the nine bits as their complement,
  because they reset to 1, and the patch takes that polarity.
- At the top, the BIST sequencer's request synchronizer, both acknowledges
  and the 108 result registers leave rst_n. Their reset pins are tied high
  by new tie cells. Where a reset buffer serves only such pins, its input is
  tied instead, so that no start cell is left without a load. The result
  gate's enable is ANDed with the synchronized reset, since rst_n no longer
  clears the results.

Each level has its own sign-off configuration (``signoff/dmu_stripe_repair.toml``
and ``signoff/dmu_top_repair.toml``) with the locked limits. Its frozen table
starts from release 1.4's database of the level and keeps the ports, pins,
pin order, outline and placement, and the cells added may be at most 2% of
the level's placed cells in release 1.4 (519 and 234). The partition's
abstract must equal release 1.4's.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Budget
   * - Partition cells
     - about 17,000 each; at most 34,000
   * - Top cells
     - about 12,000; at most 24,000
   * - Partition latency
     - 12 cycles, fixed
   * - Throughput
     - one pixel a clock a partition, 660 Mpixel/s for the block at 165 MHz
   * - Main-clock skew
     - 0.6 ns across the hierarchy, measured flat
   * - Hold buffers
     - under 8% of cell area
   * - Partition utilization
     - 52%
   * - IR drop at workload power
     - 0.7% partition, 0.9% top
   * - Pixel ports
     - input delay 2.9 ns, output delay 3.65 ns
   * - Coefficient stream
     - 4.5 ns in and out
   * - Scan and JTAG ports
     - 50% of their clock's period; jtag_tdo 12.5 ns (50% of its half period)

Every partition port is registered next to its pin. At the partition boundary
the top takes 60% of the period on the interfaces that it drives, and the
partition's pixel budgets are the block's plus the top's wire: 3.6 ns on inputs
and 4.0 ns on outputs.

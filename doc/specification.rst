Elephantgrass-DMU specification
===============================

Elephantgrass-DMU is the demura correction engine of a phone OLED display driver.
It adds a correction offset to every subpixel of a 1,280 x 2,800 panel at 120 Hz.
The panel is cut into four column stripes of 320 pixels, each corrected by one copy
of the hardened partition ``dmu_stripe``. The top level, ``dmu_top``, receives the
coefficient stream, holds the shadow registers, keeps the stripes in step and
contains the TAP and the memory BIST sequencer. The block is built in IHP SG13G2
and runs at 137 MHz.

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

Add and clamp
   corr = (X + 4096) >>> 13, and the output is g + corr clamped to 0 to 1023.
   With CTRL[0] clear the output is g.

Each channel uses its own gray level for plane select, blend weight and band.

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
     - Pin registers and input buffer; issue decision; x and y counters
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
     - Products I(lo)(256 - w) and I(hi) w
   * - 6
     - ``dmu_gray_blend``
     - Sum and rounding to B
   * - 7
     - ``dmu_xtalk_mix``
     - Cross-talk products
   * - 8
     - ``dmu_xtalk_mix``
     - Sum X
   * - 9
     - ``dmu_xtalk_mix``
     - Rounding and add to g
   * - 10
     - ``dmu_xtalk_mix``
     - Clamp and correction-enable select
   * - 11
     - ``dmu_stripe_ctrl``
     - Output registers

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
corner (5.13 to 5.43 ns) leaves no room for logic in a 7.299 ns cycle.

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
handshakes. BIST results and the STATUS snapshot are held steady in the clk domain
and captured on the jtag_tck side only when the synchronized done or acknowledge
is set.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - Clock
     - Period
     - Domain
   * - clk
     - 7.299 ns (137 MHz); 40 ns in scan shift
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
     - clk 7.299, coef_clk 10, jtag_tck 50
     - test_mode 0, scan_en 0
   * - shift
     - clk 40, coef_clk 40, jtag_tck 50
     - test_mode 1, scan_en 1
   * - capture
     - clk 7.299, coef_clk 10, jtag_tck 50
     - test_mode 1, scan_en 0
   * - mbist
     - clk 7.299, coef_clk 10, jtag_tck 50
     - test_mode 0, scan_en 0, BIST running
   * - jtag
     - clk 7.299, coef_clk 10, jtag_tck 50
     - test_mode 0, scan_en 0, TAP timing to its ports

The partition has the modes func, shift, capture and mbist. Every mode is closed at
the slow (slow_1p08V_125C, maximum RC) and fast (fast_1p32V_m40C, minimum RC)
corners.

Clock insertion delays
~~~~~~~~~~~~~~~~~~~~~~

The chip's clock tree must balance to the block's insertion delays, because the
port budgets count from the clock at the block's registers. The table gives
them from each clock pin of ``dmu_top`` in mode func, measured flat across both
levels on the release layouts (run record "Run 7: release sign-off"). A sink's
insertion delay is the mean of its early and late arrival, so the symmetric 5%
derates cancel. Skew is the spread of that delay over a clock's flip-flops of
both levels, and latches and SRAM clock pins are left out of it.

.. list-table::
   :header-rows: 1
   :widths: 14 44 21 21

   * - Clock
     - Sinks
     - Slow (ns)
     - Fast (ns)
   * - clk
     - Partition flip-flops
     - 4.805 to 5.009
     - 1.990 to 2.086
   * - clk
     - Top flip-flops
     - 4.691 to 4.814
     - 1.953 to 1.985
   * - clk
     - SRAM clock pins
     - 4.795 to 4.935
     - 1.987 to 2.060
   * - clk
     - Skew (with derates)
     - 0.318 (0.803)
     - 0.132 (0.334)
   * - coef_clk
     - Top flip-flops
     - 1.766 to 1.792
     - 0.724 to 0.740
   * - coef_clk
     - Skew (with derates)
     - 0.026 (0.204)
     - 0.016 (0.090)
   * - jtag_tck
     - Top flip-flops
     - 4.461 to 4.631
     - 1.856 to 1.898
   * - jtag_tck
     - Skew (with derates)
     - 0.170 (0.625)
     - 0.042 (0.230)

The skew limit of 0.6 ns applies to clk. The skew with derates is the latest
late arrival less the earliest early arrival over the same flip-flops, compared
pin by pin, so it also counts the derates on the part of the tree that two pins
share. The timing checks remove that common-path pessimism, so no timed path
sees the figure in parentheses.

Test
----

Scan uses 20 chains. Each partition has five chain segments, and the top splits
its own scan flip-flops into 20 segments. Chain i is the top's segment i followed
by segment (i mod 5) of partition (i div 5). A lockup latch (sg13g2_dllrq_1) is
placed wherever a chain crosses a partition boundary or passes between clk and
coef_clk. Chains are ordered by placement. The TAP and the rest of the jtag_tck
domain are not on the chains. In test_mode the reset synchronizers are bypassed
and every clock gate is enabled by scan_en.

During shift and capture the tester keeps rst_n, coef_rst_n and jtag_trst_n
released, and moves a reset only while the clocks are stopped. The constraints
of those modes hold the resets at 1, so the reset bypass is timed in no mode. The
TAP is off the chains, so jtag_trst_n may also stay asserted during a scan test.

Floorplan
---------

The partition is a 2:1 rectangle. Its core is sized by the flow from the
synthesized cell area after scan replacement (419,620 um2 at P = 4), 12% of
growth for the clock tree, repair and hold buffers, and the three SRAMs
(148,465 um2), at 52% utilization: 1,189,300 um2, or 1,542.7 x 774.9 um after
snapping to the rows (die 1,552.3 x 782.5 um). The growth figure was measured on
the first routed run, and the final utilization is 51.5% (run record "Run 3: both levels routed at P = 4").

The three SRAMs sit in one row along the south edge, mirrored so that their pins
face north into the logic, with 80 um between them and 15 um halos. The SRAM
read registers and the node cache are placed along the pin edge by the placer,
the datapath above them. The pixel outputs leave through the channel between
banks 0 and 1 to pins on the south edge. All other pins are on the north edge:
the ``ld_``, ``cfg_``, ``seq_``, ``bist_`` and scan pins at its west end, the
pixel inputs after them, and clk at the middle.

The block is an L. The four partitions stand in a row along the south edge with
20 um channels and a 30 um south margin for the pixel outputs and the supply
buses. The routing corridor above them is set to 44 um, and the 3.78 um row grid
makes it 45.4 um, from the partitions' top at 812.70 um to the notch's lower
edge at 858.06 um. The notch for the OTP trim macro and charge pump is the east
quarter of the width and the top 20% of the height, 1,577.3 x 219.2 um of a
6,309.1 x 1,077.3 um die, with its west edge at 4,731.84 um. The corridor runs
under it, so partition 3's wires reach their pins there. The notch has no rows
and is blocked on every layer. The top's logic fills the strip above the
corridor west of the notch.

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
1,214,628 um2 and 6,796,815 um2 (run record "Run 7: release sign-off").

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

The taps start from an even pitch of one ninth of the die's width, from the
west edge to the east edge, so that the outer taps stand at the die's ends.
Every piece that the cuts leave of the VSS bus and of both margin strips
therefore holds a tap of its own rail, apart from three pieces about 3 um
long at the die's ends, each of which only holds the via of a margin strap. Each tap is then moved, by up to
60 um, to the nearest place where its gaps hold no TopVia2 cut of the other
rail. No partition pin, margin or channel strap, or strip therefore loses a
via, and no cut is left without metal above it. The VSS bus is cut midway
between VSS taps, where the current along it is smallest.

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
     - 688.80 to 712.80
     - VDD margin strip
   * - 2
     - VDD
     - 1,389.60 to 1,413.60
     - VSS margin strip, VSS bus
   * - 3
     - VSS
     - 2,090.88 to 2,114.88
     - VDD margin strip
   * - 4
     - VDD
     - 2,786.88 to 2,810.88
     - VSS margin strip, VSS bus
   * - 5
     - VSS
     - 3,492.96 to 3,516.96
     - VDD margin strip
   * - 6
     - VDD
     - 4,179.36 to 4,203.36
     - VSS margin strip, VSS bus
   * - 7
     - VSS
     - 4,895.04 to 4,919.04
     - VDD margin strip
   * - 8
     - VDD
     - 5,607.84 to 5,631.84
     - VSS margin strip, VSS bus
   * - 9
     - VSS
     - 6,271.68 to 6,295.68
     - VDD margin strip

VSS columns rise from y 0 to 42.74 um and VDD columns from y 0 to 62.74 um.
At 1.25 times the workload's power the taps carry 15.8 to 39.7 mA each. The
most loaded one, the VSS tap at x 688.80 um, uses 1.65 mA per um of its width
against TopMetal2's DC limit of 16 mA/um, and the most loaded TopVia2 array
under the buses and straps carries 0.97 mA a cut against the limit of 10 mA
(run record "Run 8: supply taps on the south edge"). ``make tap-currents``
checks both on every sign-off run.
The taps were moved to the south edge in release 1.1 by a metal-only ECO of
release 1.0, whose pins stood on the buses, VDD north of VSS, where no chip
wire could reach VDD from the south without crossing VSS. The ECO changes
TopMetal2 alone: cells, their places, signal wiring and every layer below
TopMetal2 are those of release 1.0, which sign-off's frozen check holds.

In the partition, each rail's via stack to a TopMetal1 strap has at most four
cuts a row. A stack as wide as the 6 um strap took 12 of the 15 Metal2 tracks
under it, and global routing overflowed in those columns (run record "Run 6:
global-route overflow at both levels").

The block draws about 151 mW at the full-rate workload, of which each
partition takes about 33 mW (estimate: typical corner, run record "Run 7:
release sign-off"). The static drop limit of 2% at 1.25 times the workload's
power is 1.6% at the workload's power. It is split as 0.7% inside the
partition, measured from the south ends of its TopMetal1 straps, and 0.9% at
the top, measured from the taps. Because the two drops add, the sum of the
partition's worst drop and the top's drop at that partition's pins must stay
within 1.6%.

Fill and density
~~~~~~~~~~~~~~~~

Both levels carry metal and front-end fill in their GDS, as boxes on the fill
datatype (22) of Activ, GatPoly, Metal1 to Metal5, TopMetal1 and TopMetal2 in
the level's own top cell. The database holds no fill. The fill stage of the
flow (``scripts/fill_gds.py``) runs the kit's filler from the kit's
installation on a scratch copy of the merged layout and copies the fill into
the real one. The kit's filler fills only inside a seal ring, so the copy gets
an EdgeSeal ring whose hole is the area to fill. The three groups of the
filler (Activ and GatPoly, Metal1 to Metal5, TopMetal1 and TopMetal2) run side
by side.

The partition is filled inside its own outline. It gets no TopMetal2 fill,
because the top's buses and straps cross it on that layer, and the SRAMs get
no fill on the layers that they draw (Metal1 to Metal4), so that their
characterized wiring sees no added neighbour. The top is filled inside the L,
outside the notch and outside the four partitions. In the top's scratch copy
each partition is replaced by drawn metal over its outline on every routing
layer, so the kit's filler keeps its own spacing to the partition: 0.42 um on
Metal1 to Metal5 and 3 um on TopMetal1 and TopMetal2. Activ and GatPoly fill
goes only where no cell lies, because the outline (prBoundary) of every cell,
macro and partition is a keep-out for both layers.

Fill stays inside the outline by a margin:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Layers
     - Margin
     - Reason
   * - Activ, GatPoly, Metal1 to Metal5
     - 1 um
     - A chip wire at the 0.21 um minimum spacing to the abstract's
       obstruction keeps the 0.42 um space of metal fill to metal. At a
       partition's edge the top's front-end fill ends at the outline, and
       the partition's 1 um inside it clears the 0.8 um space between
       GatPoly fills.
   * - TopMetal1, TopMetal2
     - 3 um
     - The kit's space of TopMetal fill to TopMetal is 3 um, against any
       chip wire beside the block.

Where the kit's fill leaves a metal layer under the kit's minimum global
density (35% on Metal1 to Metal5, 25% on TopMetal1 and TopMetal2), the stage
replaces that layer's kit fill by its own. The own fill is squares of 5, 2 and
then 1 um, at the kit's 0.42 um fill spacing, 0.42 um from drawn metal and
1 um from TRANS, each size at the widest pitch that still gives the missing
area up to 1.5 points over the minimum. The squares never cover more than 70%
of the free room, so that an 800 x 800 um window stays under the kit's 75%
coverage limit. The kit's metal filler, run in batch, places 1 um and 3.5 um
squares 1.5 to 2 um apart, and it left the partition's Metal1 at 27.0% and
Metal2 to Metal5 at 18.9% to 19.4% (run record "Run 10: metal fill").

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
     - one pixel a clock a partition, 548 Mpixel/s for the block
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

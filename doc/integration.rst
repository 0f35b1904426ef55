Integration guide
=================

You receive ``dmu_top`` as a hard block of 6,228.5 x 1,062.2 um in the shape of
an L. Four ``dmu_stripe`` partitions stand in a row along its south edge, and
the top's own logic fills the strip above them west of the notch. The notch at
the northeast corner is left empty for the OTP trim macro and the charge pump.
This page gives what you need to place the block, connect it and run its test.
The ports and their behaviour are described in the interface page.

Measured figures on this page come from the final layouts of release 1.3 and
from run record "Run 21: release 1.3 sign-off". Release 1.3.1 builds the
same layouts, with equal GDS digests, and mends only a testbench figure; its
sign-off (run record "Run 22: release 1.3.1 sign-off") gave the same timing,
power, drop and density figures. Figures that rest on the typical corner
alone are marked as estimates.

Release 1.5
-----------

Release 1.5 repairs three faults of release 1.4 as an ECO on its routed
layouts. For the chip team, these change:

- Node rows: row 3 of a frame that has not started waits until that frame
  has begun block row 1, whatever LINES the frame before had. Send a frame's
  rows only after the frame before it has started (interface page, Node-row
  acceptance).
- Memory BIST: each MBIST_START gives at most one run, and rst_n no longer
  starts a run from a request that the TAP still holds. rst_n keeps the last
  run's results, so MBIST_RESULT never reads done with cleared results
  (interface page, Test access port and Where requests meet).
- The GDS and netlist of both levels. The ECO adds 11 cells to each partition
  and 17 to the top's own logic, in sites that held filler cells, and moves
  no other cell. It adds no flip-flop, so the scan chains and their order are
  release 1.4's.

These stay as they were in release 1.4: every pin, its shape and its order,
the partition's abstract (equal byte for byte), the outline, the supply taps,
the clocks and their periods, the latency and the frame-start pause. Run
records "Run 26" to "Run 29" give the sign-off figures of the repaired
layouts. Release 1.5 is not signed off, since the partition misses the
release bar on mutants (Open points).

Release 1.4
-----------

Release 1.4 adds the black-level guard (register BLACK_LEVEL at 0x68, see the
interface page) as an ECO on release 1.3.1's routed layouts. For the chip
team, these change:

- The register map: BLACK_LEVEL at 0x68 is reset to 0, which leaves every
  output as in release 1.3.1. A configuration packet must reach 0x68 to set
  it, and must be sent again after rst_n.
- The GDS and netlist of both levels, and the timing views (Liberty) of the
  top. The ECO adds 205 cells to each partition and 58 to the top's own
  logic, in sites that held filler cells, and moves no other cell.
- The scan chain order: the partition's 34 new flip-flops and the top's 10
  are on the chains, which hold 868 to 877 flip-flops (0.53% from the mean).
  Use the hand-off's new chain-order file.

These stay as they were in release 1.3.1: every pin, its shape and its order,
the LEF (``dmu_top.lef`` and the partition's abstract are equal byte for
byte), the outline and the notch, the supply taps, the clocks and their
periods, the latency and the frame-start pause of 1,085 cycles at 165 MHz.
The figures below that come from the release 1.3 layouts hold for release
1.4 within the differences that run records "Run 23" and "Run 24" give.

Outline
-------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Size or position (um, origin at the southwest corner)
   * - Die, bounding box
     - 6,228.48 x 1,062.18 (6,615,767 um2)
   * - Notch
     - x 4,671.36 to 6,228.48, y 846.72 to 1,062.18 (1,557.12 x 215.46)
   * - Partitions ``u_stripe0`` to ``u_stripe3``
     - 1,532.16 x 771.12 each, at x = 19.68, 1,572.00, 3,124.32 and 4,676.16,
       y = 30.24, orientation R0
   * - Channels and east and west margins
     - 20.16 (19.68 at the west margin and between ``u_stripe2`` and
       ``u_stripe3``)
   * - South margin
     - 30.24, for the pixel outputs and the supply buses
   * - Routing corridor above the partitions
     - y 801.36 to 846.72 (45.36), running under the notch to ``u_stripe3``
   * - Top logic strip
     - y 846.72 to 1,062.18, west of the notch

In ``dmu_top.lef`` the macro's SIZE is the bounding box. The OVERLAP layer and
the obstruction of every routing layer are one polygon each, the L without the
notch: (0, 0), (6,228.48, 0), (6,228.48, 846.72), (4,671.36, 846.72),
(4,671.36, 1,062.18), (0, 1,062.18). On Metal4 the polygon also leaves a slot
above each of stripe 3's pixel inputs (see Pins). You can therefore place your
own macros in the notch and route there on any layer. Nothing of the block (no cell, pin,
wire or supply strap) lies in the notch, which the hand-off checks when it
writes the LEF.

Pins
----

Signal pins are 0.2 um wide and 0.72 um deep, on Metal4 on the north and south
edges and on Metal3 on the west edge. Pixel bits of stripe s are bits
[30s+29:30s] of the data buses and bit s of the valid, ready and start-of-frame
buses.

.. list-table::
   :header-rows: 1
   :widths: 26 16 22 36

   * - Pins
     - Edge
     - Position (um)
     - Order
   * - clk, rst_n
     - north
     - x 3,114.24 and 3,116.64
     - clk to the west
   * - Pixel inputs, stripes 0, 1 and 2
     - north
     - x 382.08 to 458.88, 1,934.40 to 2,011.20 and 3,486.72 to 3,563.52
     - West to east at a 2.4 um pitch: pix_in_data (low bit first),
       pix_in_ready, pix_in_sof, pix_in_valid
   * - Pixel inputs, stripe 3
     - notch's lower edge
     - x 5,038.56 to 5,115.36, pin centre y 845.94
     - As for the other stripes
   * - Pixel outputs, stripes 0 to 3
     - south
     - x 514.08 to 558.72, 2,066.40 to 2,111.04, 3,618.72 to 3,663.36 and
       5,170.56 to 5,215.20
     - West to east at a 1.44 um pitch: pix_out_valid, pix_out_sof,
       pix_out_data (low bit first)
   * - Coefficient stream, JTAG, scan and test
     - west
     - y 1,056.30 down to 884.10
     - North to south at a 2.1 um pitch: coef_clk, coef_in_data[0] to [31],
       coef_in_ready, coef_in_valid, coef_rst_n, jtag_tck, jtag_tdi, jtag_tdo,
       jtag_tms, jtag_trst_n, scan_en, scan_in[0] to [19], scan_out[0] to
       [19], test_mode

Each stripe's pixel pins lie right above and below the pins of its partition,
and the top adds no logic between them. The pixel outputs are therefore in the
source driver's column order, stripe 0 at the west end.

Every pin touches the outline except stripe 3's pixel inputs, which end
0.42 um below the notch's lower edge so that they keep their spacing to the
block's own notch blockage. The LEF's Metal4 obstruction leaves a slot from each
of them to the notch's edge, as wide as the pin plus the Metal4 spacing on
each side (0.62 um). Reach them from the notch on Metal4 through those slots.
The hand-off checks that no wire of the block lies in a slot.

Power and layers
----------------

The block uses all seven routing layers of the kit. Its signals use Metal1 to
Metal5, and its supply grid uses Metal1 rails, TopMetal1 and TopMetal2. No layer
is left free over the block, so route your own wires around it or through the
notch.

Each rail has a 15 um TopMetal2 bus along the south edge, over the
partitions' south ends and joined to every TopMetal1 supply pin of the
partitions: VSS at y 27.74 to 42.74 um and VDD at y 47.74 to 62.74 um. Ten
taps on TopMetal2 are the block's only supply pins. Each is a 24 um wide
column from the die's south edge up to its own bus, and its pin is the
column's southmost 10 um (y 0 to 10 um). Along the edge the taps alternate,
VDD first from the west, and no metal of the other rail lies between a tap and
the edge, so you can feed every tap with a straight TopMetal2 wire from the
south. Connect your supply to those pins alone, because the block's drop was
measured with ideal sources there. The top's power grid stage draws the taps
together with the grid, so every layout that the flow builds has them. It
spreads them evenly over the die's width, so in release 1.3 every tap but the
two westmost stands 0.48 to 1.92 um further east than in release 1.2. A chip
feed drawn for release 1.2 must be moved to the pins below.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Rail
     - Pins (x of the left and right edge, um)
     - Current at the workload (estimate: typical corner)
   * - VDD
     - 10.56 to 34.56
     - 12.73 mA
   * - VSS
     - 679.68 to 703.68
     - 24.38 mA
   * - VDD
     - 1,371.84 to 1,395.84
     - 19.57 mA
   * - VSS
     - 2,064.00 to 2,088.00
     - 23.57 mA
   * - VDD
     - 2,756.16 to 2,780.16
     - 21.37 mA
   * - VSS
     - 3,447.84 to 3,471.84
     - 21.17 mA
   * - VDD
     - 4,139.04 to 4,163.04
     - 22.15 mA
   * - VSS
     - 4,832.16 to 4,856.16
     - 17.78 mA
   * - VDD
     - 5,547.36 to 5,571.36
     - 23.25 mA
   * - VSS
     - 6,191.04 to 6,215.04
     - 12.07 mA

Keep each feed within its pin's 24 um width where it crosses the die's edge.
The VDD columns pass the VSS bus and the VSS margin strip (y 4.13 to 7.88 um)
through gaps that leave 3 um of TopMetal2 spacing on each side of the column,
and the VSS columns pass the VDD margin strip (y 12.13 to 15.88 um) in the
same way. The LEF abstract blocks TopMetal2 over the whole outline, so a
router reaches each pin only across the die's edge. A chip that runs VDD and
VSS trunks side by side south of the block must cross one trunk with the other
rail's feeds on TopMetal1, with TopVia2 at each end.

Above the buses, 6 um TopMetal2 straps of alternating rails cross the
partitions and the strip at a 30 um pitch. TopMetal1 strap pairs in the
channels and margins carry the current north to the strip.

IR drop
~~~~~~~

The static drop limit is 2% of the supply at 1.25 times the power of the
full-rate workload, which is 1.6% at the workload's power. It is split as 0.7%
inside the partition, measured from the south ends of its TopMetal1 straps, and
0.9% at the top, measured from the taps. The two drops add, so their sum at
each partition is held to 1.6%. The two budgets take the whole limit, measured
from the taps, and the drop in your grid up to the taps comes on top. In
release 1.3 the top's worst cell sees 0.30% (VDD, in the corridor above
``u_stripe1``), and inside the partitions the two drops add up to at most
0.38% (VDD, ``u_stripe3``), which is the larger of the two. Your grid may
therefore drop up to 1.22% of the supply at the workload's power (1.53% at
1.25 times that power) before any cell of the block is past the limit. The
block draws 118.9 mW at the workload (estimate: typical corner), of which the
four partitions take 113.3 mW. The drops and the power come from the sign-off
runs of both levels in run record "Run 21: release 1.3 sign-off".

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Drop at workload power
     - Budget
     - Release 1.3 (estimate: typical corner)
   * - Partition
     - 0.7%
     - 0.23% on VDD, 0.23% on VSS
   * - Top, from the taps
     - 0.9%
     - 0.30% on VDD, 0.27% on VSS
   * - Sum at the worst partition (``u_stripe3`` on VDD, ``u_stripe0`` on VSS)
     - 1.6%
     - 0.38% on VDD, 0.33% on VSS

At 1.25 times the workload's power the most loaded tap carries 30.5 mA, which
is 1.27 mA per um of its width against TopMetal2's DC limit of 16 mA/um, and
the most loaded TopVia2 array carries 0.50 mA a cut against 10 mA (``make
tap-currents``, run record "Run 21: release 1.3 sign-off").

Fill and density
----------------

The block's GDS carries its own fill, on the fill datatype (22) of Activ,
Metal1 to Metal5, TopMetal1 and TopMetal2. Each partition holds the fill of
its own outline in its cell, and the top's cell holds the fill around the
partitions, inside the L. Nothing of the block's fill lies in the notch. The
fill stays 1 um inside the outline on Activ and Metal1 to Metal5, and 3 um on
TopMetal1 and TopMetal2, so that your wires at their minimum spacing to the
abstract keep the kit's spacing to the fill. The LEF abstract shows no fill.
Your fill and wires beside the block need only the usual spacing to the
block's edge.

The block is filled on every layer that the kit's density rules cover and
meets them on its own, so the chip adds nothing over it: keep your fill out
of the L outline, which the abstract obstructs on every layer, and add fill
only beside the block and in the notch.

A partition's TopMetal2 fill leaves free every track where the top draws
TopMetal2 over it: the two supply buses along the south edge and everything
south of them, and the straps, 6 um wide, one every 30 um. The fill keeps 3 um
from each track. If you reuse the partition under another top, its TopMetal2
must follow the same tracks, or the partition must be filled again from that
top's settings.

The top's GDS draws its L outline on prBoundary (189/0). The kit's density
rules take that outline as the area of the design, so they judge the block
inside the L and leave the notch out. Global density of each level inside its
own outline, from the kit's density rules in the release sign-off runs (run
record "Run 21: release 1.3 sign-off"):

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 14 14 24

   * - Layer
     - Partition
     - Top (the block)
     - Minimum
     - Maximum
     - Top below the maximum
   * - Activ
     - 35.79%
     - 38.45%
     - 35%
     - 55%
     - 16.6 points
   * - GatPoly
     - 24.07%
     - 21.26%
     - 15%
     -
     -
   * - Metal1
     - 41.91%
     - 39.89%
     - 35%
     - 60%
     - 20.1 points
   * - Metal2
     - 37.52%
     - 38.69%
     - 35%
     - 60%
     - 21.3 points
   * - Metal3
     - 38.71%
     - 38.55%
     - 35%
     - 60%
     - 21.5 points
   * - Metal4
     - 40.59%
     - 39.91%
     - 35%
     - 60%
     - 20.1 points
   * - Metal5
     - 40.72%
     - 39.06%
     - 35%
     - 60%
     - 20.9 points
   * - TopMetal1
     - 35.46%
     - 35.63%
     - 25%
     - 70%
     - 34.4 points
   * - TopMetal2
     - 30.31%
     - 46.14%
     - 25%
     - 70%
     - 23.9 points

Every rule of the kit's density deck passes at both levels, every 800 x 800
um window included (25% to 75% on the metals, 25% to 65% on Activ). The
rules count the notch as empty, so the windows of the top row that reach
into it are the block's thinnest. By an own estimate that places the windows
as the kit's rules do (``scripts/density_windows.py`` on the release 1.3
GDS), the thinnest windows are those from x 4,800 to 5,600 um and at the
east edge (x 5,428.5 to 6,228.5 um), both from y 262 to 1,062 um. They hold
26.46% on Metal2, 27.26% on Metal3, 28.23% on Metal4 and 28.34% on Metal5 in
the first, and 26.76% on Activ and 28.92% on Metal1 in the second, against
25%. What you place and fill in the notch only adds to them. Your chip's global density follows from the block's figures, weighted
by its 6,280,270 um2 inside the L, and from your own layout.

The top's rows hold cells only where its logic stands: stretches of row with
no cell over 100 um, beyond 50 um beside each cell, were taken out, and
Activ and metal fill lie in their place. An ECO at the chip level that needs
new cells at the top finds rows within 50 um of every existing cell; to place
further away, remove the fill there and add rows.

Clocks
------

``clk`` (165 MHz, or 137 MHz in the slower grade), ``coef_clk`` (100 MHz)
and ``jtag_tck`` (20 MHz) are
asynchronous to each other, and the block needs no phase relation between them
in functional use. Each has its own tree inside the block. The tree of clk
reaches the top's registers and, through each partition's clk pin, the
partition's own tree.

Both levels gate the clocks of their quiet registers, and each partition
stops its core clock while nothing arrives and nothing is in flight, so the
block draws far less power while the pixel streams pause (specification, section
"Power management"). The gates are controlled inside the block and need no
signal from you. In shift, scan_en opens every gate.

The table gives each clock's insertion delay from the block's clock pin to its
sinks in mode func, measured flat across both levels on the release 1.3
layouts, as the specification gives them (section "Clock insertion delays"),
with the lockup latches from the same measurement (``make clock-skew``). The
insertion delay of a sink is the mean of its early and late arrival, so the
symmetric 5% derates on the clock paths cancel.

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 28

   * - Clock
     - Sinks
     - Slow corner (ns)
     - Fast corner (ns)
   * - clk
     - Top flip-flops
     - 3.284 to 3.518
     - 1.295 to 1.388
   * - clk
     - Partition flip-flops
     - 3.038 to 3.299
     - 1.199 to 1.338
   * - clk
     - Top lockup latches (20)
     - 2.876 to 3.340
     - 1.198 to 1.344
   * - clk
     - SRAM clock pins (24), early by design
     - 2.720 to 3.020
     - 1.077 to 1.179
   * - coef_clk
     - Top flip-flops
     - 1.271 to 1.341
     - 0.507 to 0.551
   * - coef_clk
     - Top lockup latches (5)
     - 1.272
     - 0.503
   * - jtag_tck
     - Top flip-flops
     - 2.342 to 2.537
     - 0.952 to 1.011

Skew is the spread of the insertion delay over a clock's flip-flops of both
levels. Latches and SRAM clock pins are left out of it. The skew with derates
takes the latest late arrival less the earliest early arrival over the same
flip-flops. It compares pins one by one and so also counts the derates on the
part of the tree that two pins share. The timing checks remove that common
path's pessimism, so the skew with derates is an upper bound that no timed path
sees.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Clock
     - Skew, slow (ns)
     - With derates, slow
     - Skew, fast (ns)
     - With derates, fast
   * - clk
     - 0.479
     - 0.807
     - 0.188
     - 0.318
   * - coef_clk
     - 0.070
     - 0.201
     - 0.043
     - 0.096
   * - jtag_tck
     - 0.195
     - 0.439
     - 0.059
     - 0.157

The specification's limit of 0.6 ns applies to clk, measured flat across both
levels. Balance your tree so that the registers that drive or capture the
block's ports are clocked as late as the block's registers. The Liberty views
give each clock pin's insertion delay as min_clock_tree_path and
max_clock_tree_path arcs, which your tree builder can take as the pin's
latency.

Port budgets
------------

Every port delay below counts from the clock edge as it arrives at a register
of the block near the mean insertion delay of its clock, not from the clock
pin. The hand-off constraints name that register with ``-reference_pin``. Each
minimum delay is 0 ns. Inputs are timed with an sg13g2_buf_4 driver, and
outputs with a 10 fF load (20 fF on the pixel outputs). Setup uncertainty is
0.22 ns and hold uncertainty 50 ps on every clock, with 5% derates on early
and late paths.

.. list-table::
   :header-rows: 1
   :widths: 32 12 26 30

   * - Ports
     - Clock
     - Modes
     - Maximum delay outside the block
   * - pix_in_valid, pix_in_data, pix_in_sof
     - clk
     - every mode
     - 2.9 ns input
   * - pix_in_ready
     - clk
     - every mode
     - 2.9 ns output
   * - pix_out_valid, pix_out_data, pix_out_sof
     - clk
     - every mode
     - 3.65 ns output
   * - coef_in_valid, coef_in_data
     - coef_clk
     - every mode
     - 4.5 ns input
   * - coef_in_ready
     - coef_clk
     - every mode
     - 4.5 ns output
   * - scan_in, scan_en, test_mode
     - clk
     - shift
     - 20 ns input (half the 40 ns period)
   * - scan_out
     - clk
     - shift
     - 20 ns output
   * - jtag_tms, jtag_tdi
     - jtag_tck
     - every mode
     - 25 ns input
   * - jtag_tdo
     - jtag_tck
     - every mode
     - 12.5 ns output from the rising edge
   * - rst_n, coef_rst_n, jtag_trst_n
     - none
     - func, mbist, jtag
     - Asynchronous. Inside the block each is bounded to one period of clk
       (6.061 ns), and its removal is not checked.

The modes are those of the specification (func, shift, capture, mbist and jtag).
jtag_tdo changes on the falling edge of jtag_tck and is sampled on the next
rising edge, so its window is half a period and its budget is half of that
window. In shift and capture the three resets are held released and are not
timed.

Resets and start-up
-------------------

Each reset is asserted asynchronously and released inside the block through a
two-flop synchronizer of its own domain, so you can drive it from any source.
The clock of a domain must run for its reset to be released. What every port
does during and after each reset is given in the interface page, under
Resets.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Reset
     - Domain
     - Sequence
   * - rst_n
     - clk
     - Hold low for at least three coef_clk cycles, because it also reaches
       the coef_clk side of the coefficient FIFO. It is released at the top
       and again inside each partition.
   * - coef_rst_n
     - coef_clk
     - Hold low for at least three coef_clk cycles. It also reaches the clk
       side of the FIFO and the parser. The shadow registers keep their
       values.
   * - jtag_trst_n
     - jtag_tck
     - Hold low for at least three jtag_tck cycles. It resets the TAP alone.
       The TAP stays in Test-Logic-Reset for the first two rising edges of
       jtag_tck after the release, so keep jtag_tms high for them. While you
       do not use the TAP, you can keep it low or high: a TAP that is never
       used starts no BIST run, whatever state it powers up in, as long as the
       clocks run while rst_n is low.

After power-up, start the clocks, release rst_n and coef_rst_n in either
order, and then load the block:

1. Send a configuration packet with CTRL, LINES, PLANE_LEVEL, CURVE and XTALK.
2. Send node rows 0 and 1 for all four stripes, then go on in ascending order,
   row r for stripes 0 to 3 before row r+1. Keep the stream valid while it
   stalls.
3. Start each pixel stream with pix_in_sof on the first pixel. A frame starts
   once every stripe holds its start-of-frame pixel.
4. Near the end of a frame, send the next frame's rows 0, 1 and 2, and cover
   the frame start pause (interface page, Frames) with vertical blanking.

Send a frame's node rows only after the frame before it has started. After a
memory BIST run, an rst_n or a coef_rst_n, drop the packets that you still have
queued, send the configuration again and restart at node row 0. For frames
with correction disabled, send no rows.

Test
----

In functional use, hold scan_en and test_mode low and drive scan_in to a
constant.

Scan has 20 chains from scan_in[i] to scan_out[i], each of 865 to 867
flip-flops. Chain i runs through the top's segment i and then through segment
(i mod 5) of partition (i div 5). Lockup latches sit where a chain enters a
partition or passes between clk and coef_clk.

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - Mode
     - test_mode, scan_en
     - Clocks
   * - shift
     - 1, 1
     - clk and coef_clk at 25 MHz (40 ns), both from one tester source,
       because the chains pass between them through lockup latches
   * - capture
     - 1, 0
     - clk at 165 MHz and coef_clk at 100 MHz

In test_mode the reset synchronizers are bypassed, and every clock gate is
enabled by scan_en. Keep rst_n, coef_rst_n and jtag_trst_n released during
shift and capture, and move a reset only with the clocks stopped. The TAP and
the rest of the jtag_tck domain are not on the chains, so jtag_trst_n may also
stay asserted during a scan test. The order of every chain, with its lockup
latches and each register's clock, is in ``dmu_top_scan_chains.csv``. Bit 1 of
a chain is next to its scan input.

The TAP follows IEEE 1149.1 with a 4-bit instruction register, and IDCODE reads
0x1D3A0001. Memory BIST is started and read through the TAP and runs at speed
on clk. Load MBIST_START and shift in a 1, and give at least one rising edge
of jtag_tck in Run-Test/Idle after Update-DR, which raises the request. Wait
about 2,600 cycles of clk after the pipelines have drained, then read
MBIST_RESULT. It holds a done bit, a busy
bit, and a fail flag and first failing address for each of the 12 SRAMs. A
BIST run ends the frame in progress and clears the node rows. The
instructions, register lengths and bit positions are in ``dmu_top_tap.txt``
and in the interface page, under Test access port.

Hand-off views
--------------

``make handoff`` writes the views of both levels from their final layouts into
``build/handoff/dmu_top/`` and ``build/handoff/dmu_stripe/``, and lists every
file with its SHA-256 and size in ``build/handoff/manifest.txt``. It rebuilds
no step of the flow, so run ``make gds-dmu_stripe views-stripe gds-dmu_top``
first. It then times the hand-off netlist, parasitics and constraints in every
mode and compares the worst slack with the sign-off run of the same layout,
and fails where the two disagree. The partition's files carry the same names
with ``dmu_stripe``. You need them only to time the block flat. The partition
has no jtag mode and no TAP file. Its timing views give the earliest and
latest clock latency of its registers and SRAM banks, behind its clock
gates, as the clk pin's clock tree arcs, so a tree that takes these arcs as
the pin's latency balances against the partition's registers
(specification, section "Clock insertion delays"). The top's views give
the latency of the top's own clk registers in the same way, which leaves
out the partitions' registers, up to 0.25 ns earlier at the slow corner
(the insertion delay table under Clocks). Their coef_clk and jtag_tck arcs
are as the timer writes them.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Contents
   * - ``dmu_top.gds``
     - Layout, with the four partitions and the twelve SRAMs merged in, and
       the fill of both levels
   * - ``dmu_top.v``
     - Final netlist with scan, the partitions as instances of ``dmu_stripe``
   * - ``dmu_top.lef``
     - Abstract with the L outline and obstructions described under Outline
   * - ``dmu_top_slow.lib``, ``dmu_top_typ.lib``, ``dmu_top_fast.lib``
     - Timing views at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C,
       each written in a session with that corner alone
   * - ``dmu_top_slow.spef``, ``dmu_top_typ.spef``, ``dmu_top_fast.spef``
     - Parasitics of the top level, extracted from the final layout with the
       kit's nominal rules, capacitance scaled by 1.12 (slow) and 0.88 (fast)
       as in sign-off
   * - ``dmu_top_func.sdc``, ``_shift``, ``_capture``, ``_mbist``, ``_jtag``
     - One file a mode, with every value resolved and the reason of each
       exception
   * - ``dmu_top_scan_chains.csv``, ``dmu_top_scan_chains.txt``
     - Chain order, and a summary of each chain's length and segments
   * - ``dmu_top_tap.txt``
     - TAP instructions and the bits of every data register
   * - ``dmu_top_slack.tsv``
     - Worst setup and hold slack of the hand-off views in every mode and
       corner

Open points
-----------

- The top's sign-off runs the kit's main DRC rules, as any release of over
  10,000 cells does. ``make repair-signoff-extra`` runs the top's whole
  sign-off of release 1.5 with the extra rules as well. Its drc ran the kit's
  862 main and extra rules and the density rules and found no marker, and
  the run gave SIGNOFF PASS (run record "Run 29: release 1.5 bars, hand-off
  and mutants"), as on the release 1.3.1 layout (run record "Run 22: release
  1.3.1 sign-off").
- The kit's density rules are judged at both levels, on the filled GDS, and
  pass. The thinnest 800 um windows, under the notch, hold 26.46% on
  Metal2 and 26.76% on Activ against 25% (Fill and density).
- Memory BIST on the final netlist is simulated with idle pipelines. BIST
  started in mid-frame is tested on the RTL only.
- With the release bars, sign-off's mutants check of the release 1.5
  partition fails: the top bench alone catches 25 of 30 mutants (83.3%,
  against 85%), and 28 of 30 with the partition bench. Three of the five
  survivors show only with a faulty SRAM cell, which sign-off does not let
  the top bench plant; the other two change no output at the block's ports
  (run record "Run 29: release 1.5 bars, hand-off and mutants").
- Sign-off's mutants check catches 29 of 30 and 19 of 20 partition mutants of
  release 1.3 and 1.3.1, against bars of 85% and 70%, with the partition bench
  as well; the top bench alone, which binds at a release, catches 26 of 30 and
  18 of 20, and the partition bench catches four more. Two survivors are left.
  A prefetch slot whose landed flag is not cleared is always refilled before
  it is read, by reasoning, and two proof attempts in release 1.1 ended
  undecided. A core clock gate held open in every cycle changes power alone,
  and the check's proof did not decide it in its time. The top's check catches
  27 of 30 and 16 of 20 mutants of the whole block, with the partitions as
  RTL, and run record "Run 21: release 1.3 sign-off" lists its survivors.
- The SPEF comes from the kit's nominal extraction rules, scaled per corner as
  sign-off does. The kit's separate minimum and maximum rule files give 2.2 to
  2.8 times the nominal capacitance and agree with no sign-off corner, so they
  are not used. A flow that extracts with them sees far more wire
  capacitance than sign-off did.
- No chip-level feed to the supply pins has been drawn. The hand-off's tap
  check shows that each pin can be reached from the south edge.
- No chip-level route to stripe 3's pixel inputs through their Metal4 slots
  has been tried.

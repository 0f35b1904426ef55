Run 6: global-route overflow at both levels
===========================================

Global routing of the top ended with 205 tracks of overflow on 115 gcell edges,
all within 80 um of the notch's southwest corner (commit 6b99ec8, rebuilt with
four threads). Detailed routing cleared it, but a corridor that is full at
global route leaves no room for a later change. The partition had four
single-track overflows.

Cause at the top
----------------

Every one of partition 3's 152 control pins lies under the notch, so each of
its wires comes down from the strip west of the notch and turns east into the
corridor at the channel between partitions 2 and 3. All of them cross that
channel's column in the corridor, which offered three kinds of track loss:

- The corridor was 41.6 um high after snapping, about 100 tracks on each of
  Metal3 and Metal5, its only east-west layers.
- Metal3 kept half of its tracks in reserve, a setting taken for the
  partition's detailed-routing speed. Detailed routing of the top takes
  seconds.
- The corridor's rows had rails, and each rail's via stack to the channel's
  TopMetal1 strap pair took Metal2 to Metal5 tracks in exactly that column.

The router's congestion report at the corner::

  violation type: Horizontal congestion
    comment: capacity:22 usage:27 congestion:5
    bbox = (4730.4000, 820.8000) - (4737.6000, 828.0000) on Layer -

.. image:: 006_congestion_before.png
   :alt: Overflowing gcell edges in red at the corridor's west end under the notch

Each fix was judged on its own and in combination, from the placed database
through global routing after the clock tree. The first column is the overflow
of the routing stage's global route.

.. list-table::
   :header-rows: 1

   * - Corridor
     - Metal3 reserve
     - Rows at the corner channel
     - Overflow (tracks)
   * - 40 um
     - 0.5
     - kept
     - 205 (before)
   * - 40 um
     - 0.3
     - kept
     - 29
   * - 40 um
     - 0.3
     - removed
     - 23
   * - 44 um
     - 0.5
     - kept
     - 95
   * - 44 um
     - 0.3
     - kept
     - 4
   * - 44 um
     - 0.3
     - removed, top row kept
     - 0 (after)

The corridor setting of 44 um gives 45.4 um after snapping, one row pitch more.
The die grows from 6,309.1 x 1,073.5 um to 6,309.1 x 1,077.3 um, a bounding box
of 6,796,815 um2 against the outline goal of 6,832,000 um2. A step taller would
exceed the goal. Removing all corridor rows at the channel left the top row's
upper rail, which runs along the notch's edge, with no strap to reach, and
sign-off's grid check failed on 450 VSS pins; that row is kept.

.. image:: 006_congestion_after.png
   :alt: The same corner after the fix, with no overflowing gcell edge

Cause in the partition
----------------------

The four overflows were single Metal2 tracks in columns under the partition's
6 um TopMetal1 straps. Each rail's via stack there was as wide as the strap and
took 12 of the 15 Metal2 tracks of the column. Limiting the stack to four cuts a
row removed all four. A lower Metal2 reserve (0.6) left one overflow, and a
lower placement density (0.60) left one.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Top, global route after the tree (tracks)
     - 205
     - 0
   * - Top, global route after placement (tracks, before legalization)
     - 199
     - 2
   * - Partition, global route after the tree
     - 4
     - 0
   * - Partition, global route after placement
     - 4
     - 0
   * - Top die
     - 6,309.1 x 1,073.5 um
     - 6,309.1 x 1,077.3 um
   * - Flat setup WNS, every mode
     - +0.369 ns
     - +0.306 ns
   * - Flat hold WNS
     - +0.031 ns
     - +0.030 ns
   * - clk skew, flat, slow corner
     - 0.345 ns
     - 0.318 ns

The placement-stage figure of 2 at the top comes from cells that global
placement leaves over the notch before legalization. It is an estimate, and the
routing stage's global route, on legal placement, is the one that the detailed
router follows. The change gives away 63 ps of flat setup slack, and hold is
unchanged within 1 ps. Every run in the tables used four threads, the flow's
setting, since the top's result differs with eight.

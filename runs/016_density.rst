Run 16: density inside each level's outline
============================================

Run 15 left three of the kit's global density minimums open in the
partition (Activ 34.67%, Metal2 34.13%, TopMetal2 0%) and Activ, TopMetal2 and
eight notch windows open at the top. This run closes the partition's and
judges the top inside its L. Both levels were built from the release 1.2 RTL
with ``NUM_THREADS=4 make gds-dmu_stripe views-stripe gds-dmu_top``.

Cause and fix
-------------

Own square fill stood on one grid for the whole level, so a gap between two
Metal2 wires took a square only where a grid column happened to fall inside
it. The fill stage now aligns each box size to every polygon of the free room
on its own, and fills Metal2 with bars of 2 x 5 and 1 x 5 um along its
north-south tracks after the 5 um squares. Shapes from two neighbouring
polygons can then come closer than the fill spacing: the first partition run
of this record failed M2Fil.b to M5Fil.b on 39 such pairs, and the stage now
leaves out both shapes of any pair under 0.42 um.

Activ takes own fill of 5 x 5 um down to 1 x 1 um boxes, 0.42 um from Activ,
1.1 um from GatPoly and Cont and 1 um from each well edge, in the room that no
cell covers. It replaces the kit's 3.4 um squares, which took half of that
room. The kit's Activ and GatPoly group no longer runs, because its GatPoly
fill would lie in the same room and GatPoly is at 24% without fill against a
minimum of 15%.

The partition's TopMetal2 is filled between the tracks of the top's power
plan, which the stage works out from ``flow/dmu_top/setup.tcl`` and draws into
the partition's scratch copy. On the top built in this run, all of the top's
TopMetal2 over each of the four partitions lies inside those tracks. The top's
fill stage checks each partition's TopMetal2 fill against the top's own::

  fill: TopMetal2 of the top kept free: 25 tracks, -1 to 32.5, 67 to 73, 97 to 103 um, ...
  fill: TopMetal2: 16516 shapes of the blocks' fill, 0 of them within 3 um of the level's own TopMetal2

The top draws its L outline on prBoundary (189/0), which the kit's density
rules take as the area of the design.

Fill
----

The partition's log::

  fill: TopMetal2: under the minimum of 25% with the kit's fill, so it takes 4129 shapes of own fill, 361150 um2, density 29.72%
  fill: Metal2: 32 shapes of own fill closer than 0.42 um to another left out
  fill: Metal2: under the minimum of 35% with the kit's fill, so it takes 32463 shapes of own fill, 337284 um2, density 38.08%
  fill: Activ: under the minimum of 35% with no fill, so it takes 3053 shapes of own fill, 23028 um2, density 35.51%
  fill of dmu_stripe took 273 s

The top's::

  fill: Activ: under the minimum of 35% with no fill, so it takes 12467 shapes of own fill, 72382 um2, density 32.88%
  fill: outline of 6452975 um2 drawn on prBoundary, 94.91% of the bounding box
  fill of dmu_top took 249 s

Each fill ran beside a sign-off run on 4 threads. Run again on the same
input, the partition's fill gave the same GDS and fill rectangles, byte for
byte (319 s beside a sign-off run), and so did the top's (246 s).

Sign-off
--------

``signoff run signoff/dmu_stripe.toml --only drc,lvs --out
build/signoff/dmu_stripe``, with the kit's main, extra and density rules::

  PASS  lvs          10 of 10 items passed, 375 s
  PASS  drc          3 of 3 items passed, 1480 s

The partition's density rules, before (run 15) and after:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Layer
     - Run 15
     - This run
     - Minimum
     - Maximum
   * - Activ
     - 34.67%
     - 35.51%
     - 35%
     - 55%
   * - Metal1
     - 36.85%
     - 37.69%
     - 35%
     - 60%
   * - Metal2
     - 34.13%
     - 38.08%
     - 35%
     - 60%
   * - Metal3
     - 35.68%
     - 36.98%
     - 35%
     - 60%
   * - Metal4
     - 37.17%
     - 38.56%
     - 35%
     - 60%
   * - Metal5
     - 38.31%
     - 36.84%
     - 35%
     - 60%
   * - TopMetal1
     - 35.23%
     - 35.22%
     - 25%
     - 70%
   * - TopMetal2
     - 0%
     - 29.72%
     - 25%
     - 70%

With that run in place, ``signoff run signoff/dmu_top.toml --only drc --out
build/so_drc_t`` takes each partition as a black box for the main rules: the
GDS that they check holds no partition. The GDS that the density rules read
holds each partition whole, cells and fill, and the rules take the top's
prBoundary as the area::

  Using prBoundary (189/0) for chip area: 6452975.2896 um^2.

The run read the pending list as it stood before this record, so it failed
on rows that no longer apply (TopMetal2 and the Activ window pass now, and the
SRAM pin markers are gone with the black boxes)::

  FAIL  drc          3 of 10 items passed, 1450 s
        fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (3155.52, 538.65) in dmu_top
        fail rule/M2Fil.h: 2 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio ...' at (5200.00, 677.30) in dmu_top, (5600.00, 677.30) in dmu_top
        fail rule/M3Fil.h: 2 of ...
        fail rule/M4Fil.h: 1 of ...
        fail rule/M5Fil.h: 2 of ...

The seven windows all reach into the notch. The rules pick them with the notch
counted as empty, but their own report gives each one's coverage inside the
prBoundary, from 30.83% to 33.78% of 464,608 um2 against 25%. These four
rules stand on the pending list, since the block leaves the notch empty by
plan and can't meet them within its own outline. The global
figures of the density report match the own measurement below to 0.01
points (Metal1 38.61% and Metal2 38.96% in the report). The own measurement
is a script run by hand, not part of the flow: 800 um windows at a 400 um
step clipped to the L.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Layer
     - Run 15, bounding box
     - This run, inside the L
     - Lowest window
     - Minimum
   * - Activ
     - 31.45%
     - 34.64%
     - 32.66%
     - 35%
   * - GatPoly
     - 24.63%
     - 25.60%
     - 23.32%
     - 15%
   * - Metal1
     - 35.17%
     - 38.60%
     - 34.46%
     - 35%
   * - Metal2
     - 36.59%
     - 38.97%
     - 29.72%
     - 35%
   * - Metal3
     - 35.98%
     - 38.73%
     - 29.82%
     - 35%
   * - Metal4
     - 36.52%
     - 39.17%
     - 30.83%
     - 35%
   * - Metal5
     - 36.91%
     - 38.65%
     - 31.38%
     - 35%
   * - TopMetal1
     - 33.59%
     - 35.41%
     - 33.99%
     - 25%
   * - TopMetal2
     - 23.68%
     - 45.35%
     - 41.47%
     - 25%

The window minimum is 25% on every layer but GatPoly, which has none. The metal
figures were taken on the top's GDS before the last fix of the own fill's
spacing, which left out two Metal5 and four Activ shapes at the top. Activ and
GatPoly were measured again on the final GDS and gave the same figures; the
measurement of the other layers on it was stopped at its time limit. Activ is
0.36 points short, about 23,000 um2, and stays on the pending list: the room
that the kit's rules leave outside the cells is 126,400 um2, and the own fill
covers 72,382 um2 of it. Closer Activ fill spacing (0.42 um) added 4,100 um2
in a trial and did not close it.

Not run
-------

A sign-off run of the top with the pending list of this record, the top's
extra rules, timing with this
fill (``make fill-timing-LEVEL``), and sign-off of any other group at either
level.

Run 15: metal fill
==================

Neither level of release 1.1 had fill, and the kit's density rules had never
been run on them. The routed layouts leave Metal2 to Metal5 at 7.3% to 12.2%
of each level's bounding box, against the kit's global minimum of 35%.

This run fills both levels in the new fill stage and judges the kit's
density rules in sign-off at both levels (``[decks] density = true``). The
layouts are those of release 1.1 (the partition's and the top's final DEF,
unchanged), so only the GDS differs.

Fill
----

``make gds-dmu_stripe`` and ``make gds-dmu_top`` now merge the GDS into
``unfilled.gds`` and then fill it into ``final.gds`` (specification, "Fill
and density"). The kit's filler runs its three groups side by side on a
scratch copy with a seal ring around the area to fill. Its metal group, run in
batch, places 1 um and 3.5 um squares 1.5 to 2 um apart, which left every
metal layer under 35%, so the stage replaced that group's fill by its own
square fill on Metal1 to Metal5 at both levels, and on TopMetal2 at the top.
The partition's log::

  fill: TopMetal1: 3770 shapes of the kit's fill, 188500 um2, density 19.71% drawn, 35.23% with the fill
  fill: Metal2: 28365 shapes of the kit's fill, 112729 um2, density 10.15% drawn, 19.43% with the fill
  fill: Metal2: under the minimum of 35%, so the kit's fill is replaced by 83261 shapes of own fill, 291281 um2, density 34.13%
  fill: Activ: 905 shapes of the kit's fill, 10462 um2, density 33.80% drawn, 34.67% with the fill
  fill of dmu_stripe took 412 s

The top's::

  fill: notch (4731.84,858.06;6309.12,1077.3) left out
  fill: TopMetal2: 1222 shapes of the kit's fill, 61100 um2, density 20.90% drawn, 21.80% with the fill
  fill: TopMetal2: under the minimum of 25%, so the kit's fill is replaced by 7550 shapes of own fill, 188750 um2, density 23.68%
  fill: Metal2: 67697 shapes of the kit's fill, 454303 um2, density 24.88% drawn, 31.57% with the fill
  fill: Metal2: under the minimum of 35%, so the kit's fill is replaced by 83893 shapes of own fill, 795982 um2, density 36.59%
  fill of dmu_top took 1075 s

The stage's own density figures decide only whether own fill replaces the
kit's. They agree with the kit's density rules to 0.01 points on every layer
but the top's TopMetal1, which the stage reads as 35.13% against the rules'
33.59%. It counts twice the 104,928 um2 of the top's TopMetal1 that lie
over the partitions' own, which is the 1.54 points of difference.

The partition's fill took 7 minutes and at most 3.9 GB, most of it the kit's
Activ and GatPoly group. The top's took 3.5 minutes on a quiet machine and 18
minutes beside two sign-off runs. Both fills give the same GDS, byte for byte,
when they run again on the same input.

Density
-------

Global density over each level's bounding box, from the kit's density rules
(before: the release 1.1 GDS; after: the sign-off runs below):

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Layer
     - Partition before
     - Partition after
     - Top before
     - Top after
     - Minimum
     - Maximum
   * - Activ
     - 33.80%
     - 34.67%
     - 30.62%
     - 31.45%
     - 35%
     - 55%
   * - GatPoly
     - 24.26%
     - 24.78%
     - 24.12%
     - 24.63%
     - 15%
     -
   * - Metal1
     - 26.10%
     - 36.85%
     - 22.12%
     - 35.17%
     - 35%
     - 60%
   * - Metal2
     - 10.15%
     - 34.13%
     - 7.74%
     - 36.59%
     - 35%
     - 60%
   * - Metal3
     - 12.15%
     - 35.68%
     - 10.31%
     - 35.98%
     - 35%
     - 60%
   * - Metal4
     - 10.21%
     - 37.17%
     - 7.70%
     - 36.52%
     - 35%
     - 60%
   * - Metal5
     - 7.62%
     - 38.31%
     - 7.26%
     - 36.91%
     - 35%
     - 60%
   * - TopMetal1
     - 19.71%
     - 35.23%
     - 15.97%
     - 33.59%
     - 25%
     - 70%
   * - TopMetal2
     - 0%
     - 0%
     - 20.90%
     - 23.68%
     - 25%
     - 70%

Sign-off
--------

``signoff run signoff/dmu_stripe.toml --only drc`` took 25 minutes, with the
kit's main and extra rules. Every rule passed but three global density
minimums, and no 800 um window broke a local limit::

  FAIL  drc          3 of 6 items passed, 1505 s
          fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (776.16, 391.23) in dmu_stripe
          fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.' at (776.16, 391.23) in dmu_stripe
          fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (776.16, 391.23) in dmu_stripe

With the three misses on the pending list, ``--only drc,lvs`` into
``build/signoff/dmu_stripe`` gave drc open and lvs passed (10 of 10 items),
which the top's run reads for the partition.

``signoff run signoff/dmu_top.toml --only drc`` took 36 minutes and at most
7.6 GB, with the kit's main rules and the density rules. The partition's run
is open, so the top's drc checked inside the partitions, where release 1.1's
top had taken the passed partition as a black box::

  FAIL  drc          3 of 11 items passed, 2131 s
          fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (3154.56, 538.65) in dmu_top
          fail rule/AFil.g2: 1 of '5.6. AFil.g2: Min. Activ coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00.' at (5909.12, 677.30) in dmu_top
          fail rule/M2Fil.h: 2 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio ...' at (5200.00, 677.30) in dmu_top, (5600.00, 677.30) in dmu_top
          fail rule/M3Fil.h: 2 of ...
          fail rule/M4Fil.h: 2 of ...
          fail rule/M5Fil.h: 1 of ...
          fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (3154.56, 538.65) in dmu_top
          fail rule/metal1_pin_Offgrid: 6144 of '3.1 metal1_pin_Offgrid: metal1_pin layer is Offgrid ...' at (6210.18, 119.20) in dmu_top ...

The database and GDS agree (``gds/wires`` and ``gds/cells`` passed). Every
one of the 6,144 off-grid markers lies inside one of the 12 SRAMs, on the
kit's own Metal1 pins, which stand 1 nm off the 5 nm grid (for example a box
from 0.001 to 0.601 um in ``RM_IHPSG13_1P_BLDRV``). Release 1.1's GDS has the
same pins. At the partition's level the SRAMs are black boxes and the rule
passes, so the markers come from checking the kit's cells as drawn one level
up, not from the fill; the pending row says so. The local windows that fail
all reach into the notch, which the rules count as empty: over the L alone
each holds 30.7% or more (integration guide, "Fill and density"). No spacing,
width or enclosure rule of the main deck found a marker at either level.

The supply tap check passes on the filled top GDS.

Misses
------

- Activ, partition 34.67% and top 31.45%. The rows are full of cells,
  fill cells too, and Activ fill may lie only outside cells, so the kit's
  filler found room in the SRAM halos and in the top's channels alone.
- Metal2, partition 34.13%. Own square fill takes all the room that keeps
  0.42 um to Metal2 and leaves the SRAMs clear, and is 10,600 um2 short. Bars
  along the Metal2 tracks would fit where squares don't, and are not drawn.
- TopMetal2, partition 0% and top 23.68%. The top draws TopMetal2 over the
  partitions and takes no fill there, so the layer is the top's 6 um straps
  at a 30 um pitch over 71% of the bounding box.

Timing
------

Sign-off extracts the final DEF, which holds no fill, so its timing doesn't
see the fill. ``make fill-timing-LEVEL`` runs the flow's extraction and timer
on the final layout twice, without the level's own fill and with every fill
rectangle added to the database as a grounded net. Floating fill couples less
than grounded fill, so the difference bounds the fill's effect. The total net
capacitance rose 10.5% in the partition (174.6 to 193.0 pF) and 10.3% at the
top (200.8 to 221.4 pF). Worst slack in mode func, flow timer, the kit's
nominal extraction at both corners:

.. list-table::
   :header-rows: 1
   :widths: 18 16 16 16 17 17

   * - Level, corner
     - Setup without fill (ns)
     - Setup with fill (ns)
     - Hold without fill (ns)
     - Hold with fill (ns)
     - Worst change
   * - Partition, slow
     - +1.107
     - +1.137
     - +0.224
     - +0.302
     - none worse
   * - Partition, fast
     - +2.105
     - +2.105
     - +0.075
     - +0.098
     - none worse
   * - Top, slow
     - +0.975
     - +0.815
     - +0.308
     - +0.299
     - setup -0.160
   * - Top, fast
     - +2.357
     - +2.311
     - +0.090
     - +0.096
     - setup -0.046

The partition's worst setup slack rises by 0.030 ns. The fill loads clock
nets as well as data nets, so a capture clock can gain more delay than its
data path; the paths were not compared one by one. Taken onto the sign-off figures of release
1.1, the top's setup slack would be about +0.66 ns and its hold slack about
+0.056 ns, and the partition's stays at +0.541 ns and +0.036 ns or better
(estimates: flow timer, grounded fill, nominal extraction). The top's timing
still uses the partition's timing views of release 1.1, which were written
without the partition's fill, and flat timing with fill was not run.

Run 18: the top's density closed
================================

Run 17 left the top SIGNOFF OPEN on five of the kit's density rules: Activ at
34.82% against 35% inside the L, and one 800 um window at the notch (x 4,800
to 5,600 um, y 262 to 1,062 um) under 25% on Metal2 to Metal5. This run finds
the cause of each, changes the finishing stage and the partition's fill, and
signs off release 1.2 again. The layouts up to the routed and repaired
databases (``eco.odb``) are those of run 17; only the finishing stage and the
fill were run again.

Cause
-----

**Activ.** The top's own cells, 206,836 um2, fill about a sixth of its
364,285 um of row (1.38 mm2), and they stand in groups in the strip west of
the notch. Every other site held fill cells, which carry 28% Activ in their
well ties and dummy gates (``sg13g2_fill_8``: 5.33 of 18.97 um2), and
front-end fill may lie only where no cell lies. The rows thus held the top
at 28% Activ over most of its own area, where own fill reaches about 50%.

**The notch window.** Inside the L, that window holds 431,344 um2 of
partition 3 and 36,288 um2 of the top's corridor and channel; the notch is the
rest, 172,368 um2. The window therefore needs about 33.5% inside partition 3.
The partition's own fill was spread at one pitch over the whole partition
until the partition as a whole reached 36.5%. The SRAMs' own metal, which the
fill keeps out of, lifted the average, so the logic above them stayed lower.
An own estimate on run 17's GDS, which places 800 um windows from the die's
corner at a step of 400 um, with the extra row and column at the top and right
edges as the kit's density deck does, gave for that part of partition 3
(x 125 to 925 um, y 228 to 771 um in the partition):

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Layer
     - Drawn
     - Fill
     - Total
     - Window at the notch
   * - Metal2
     - 8.43%
     - 23.23%
     - 31.65%
     -
   * - Metal3
     - 10.59%
     - 19.77%
     - 30.35%
     - 23.17%
   * - Metal4
     - 8.11%
     - 23.57%
     - 31.68%
     -
   * - Metal5
     - 7.11%
     - 23.58%
     - 30.69%
     -

Fix
---

- The finishing stage takes out each stretch of the top's rows that holds no
  cell over at least 100 um, keeping 50 um of row beside every cell for later
  changes (``flow/dmu_top/finish.tcl``). The fill cells then go into the
  rows that are left, and the fill stage's Activ fill into the room freed.
  The first attempt also cut the corridor's top row under the notch, and
  sign-off's grid check (``--only placement,grid,routing``) failed: 146 fill
  cells' VDD pins were cut off. That row's VDD rail stops at the notch's
  edge, and east of it the cells reach VDD only through their neighbours'
  rails. A row that runs along a Metal1 obstruction now stays whole, and the
  same check passed: 192,067 um of row out of 78 rows taken out, one row
  kept whole.
- The partition's own fill on Metal2 to Metal5 goes towards 40% in every tile
  of 100 um where the room allows (``--tile-target 0.40 --tile-layers Metal2
  Metal3 Metal4 Metal5``), in place of one pitch for the whole partition.
  The first try with squares alone left 83 of the Metal3 tiles short for want
  of room and the logic at 33.3% on Metal3. Metal3 and Metal5 now take bars
  of 5 x 2 and 5 x 1 um along their east-west tracks, and Metal4 bars of
  2 x 5 and 1 x 5 um along its north-south tracks, as Metal2 had since run 16.

Fill
----

The partition's fill log (``build/dmu_stripe/fill.log``), shortened::

  fill: Metal2: tiles of 100 um filled towards 40%, 74 of them short of it for want of room
  fill: Metal2: under the minimum of 35% with the kit's fill, so it takes 52978 shapes of own fill, 317905 um2, density 37.54%
  fill: Metal3: tiles of 100 um filled towards 40%, 57 of them short of it for want of room
  fill: Metal3: under the minimum of 35% with the kit's fill, so it takes 46532 shapes of own fill, 309718 um2, density 38.84%
  fill: Metal4: tiles of 100 um filled towards 40%, 21 of them short of it for want of room
  fill: Metal4: under the minimum of 35% with the kit's fill, so it takes 33263 shapes of own fill, 346364 um2, density 40.44%
  fill: Metal5: tiles of 100 um filled towards 40%, 9 of them short of it for want of room
  fill: Metal5: under the minimum of 35% with the kit's fill, so it takes 28782 shapes of own fill, 378476 um2, density 40.62%
  fill: Activ: under the minimum of 35% with no fill, so it takes 3024 shapes of own fill, 22983 um2, density 35.76%

The top's (densities over the bounding box, of which the L is 94.93%)::

  fill: Metal2: under the minimum of 35% with the kit's fill, so it takes 24773 shapes of own fill, 619325 um2, density 36.65%
  fill: Activ: density 28.91% drawn
  fill: Activ: under the minimum of 35% with no fill, so it takes 21536 shapes of own fill, 502775 um2, density 36.51%

In run 17 the top's drawn Activ was 32.00% and its own Activ fill 69,743
um2.

The own estimate of the 800 um windows on the new top GDS, worst three of each
layer, all at y 262.18 um (the top row of windows, which reaches into the
notch):

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Layer
     - x 4,800 um
     - x 5,200 um
     - x 5,426.6 um (east edge)
   * - Activ
     - 26.89%
     - 27.41%
     - 26.67%
   * - Metal1
     - 29.31%
     - 27.90%
     - 25.25%
   * - Metal2
     - 26.37%
     - 27.12%
     - 26.81%
   * - Metal3
     - 27.37%
     - 28.53%
     - 28.47%
   * - Metal4
     - 27.98%
     - 29.22%
     - 28.98%
   * - Metal5
     - 28.38%
     - 28.95%
     - 28.95%

Metal1 is unchanged from run 17, where the same estimate also gives 25.25% at
the east edge and the kit's rule passed; it is the thinnest margin of the
block's density.

Fill and timing
---------------

``make fill-timing-dmu_stripe fill-timing-dmu_top`` (the flow's own timer,
fill extracted as grounded metal, nominal rules, mode func), in ns:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level, corner
     - Setup without fill
     - Setup with fill
     - Hold without fill
     - Hold with fill
   * - dmu_stripe, slow
     - 0.992
     - 0.995
     - 0.237
     - 0.230
   * - dmu_stripe, fast
     - 1.990
     - 1.993
     - 0.081
     - 0.082
   * - dmu_top, slow
     - 1.197
     - 1.019
     - 0.305
     - 0.282
   * - dmu_top, fast
     - 2.552
     - 2.534
     - 0.097
     - 0.099

The top loses 0.178 ns of setup at the slow corner (run 17: 0.188 ns) and the
partition none, and hold moves by at most 23 ps (the top, slow corner) and
stays positive. These are estimates of the flow's timer;
sign-off's timing reads the database, which holds no fill.

Release run
-----------

Release 1.2 is commit f56da14. A clean clone of it, with ``build/`` a copy of
the build of this run's layouts, ran ``make signoff`` (sign-off at six jobs),
``signoff run --release`` at both levels in folders of their own beside it,
and ``make handoff``, on 15 cores. No stage of the flow before the finishing
stage ran again in the clone: the content sums of every stage matched. The GDS
merges and both fills ran again, and each gave the same densities as above.

``make signoff`` ended with this summary (figure lines shortened)::

  Sign-off summary
    dmu_stripe             SIGNOFF PASS dmu_stripe: 31 passed; not applicable: frozen, rebuilt, levels (31 PASS, 3 N/A)
    dmu_top                SIGNOFF PASS dmu_top: 31 passed; not applicable: frozen, rebuilt, faults (31 PASS, 3 N/A)
    flat-timing            passed
                           PASS flat_timing: setup WNS 0.503 ns (func slow), hold WNS 0.043 ns (func fast), ...
    clock-skew             passed
                           PASS clock_skew: clk skew 0.411 ns at corner slow (slow 0.411, fast 0.182), limit 0.600 ns, ...
    hold-buffers           passed
                           PASS hold_buffers: hold buffers dmu_stripe 0.66%, dmu_top 1.78%, block 0.78% of cell area, limit under 8%
    utilization            passed
                           PASS utilization: utilization 51.98%, target 52 +- 1 points
    ir-sum                 passed
                           PASS ir_sum: IR drop of both levels VDD 0.295% (u_stripe3), VSS 0.246% (u_stripe0), limit 1.6% per rail
    tap-currents           passed
    supply-taps            passed
    signoff-idle           passed
    idle-power             passed
                           PASS idle-power: 5.60 mW idle, 101.83 mW at the workload, 5.5% against 25% (at most 25.46 mW)
    sim-scan               passed
    sim-reset              passed
    sim-mbist              passed
    sim-tap                passed
    bench-full-frame       passed
                           pixels checked: 7168000 of 7168000
    bench-stripe           passed
    prove-mutants          passed
                           PASS prove-mutants: 17 passed, 0 failed
    commit f56da144bbdcec32e9c569d3206556ca92196fe8
  make signoff: PASS

The partition's run took 49 minutes and the top's 31. The top's drc, with the
kit's main and density rules, passed in 28 minutes::

  PASS  drc          3 of 3 items passed, 1667 s

Every figure of both levels is that of run 17 (sign-off's record check
passed at both levels): power 101.83 mW at the top and 24.245 mW a partition,
setup +0.6214 ns and hold +0.0666 ns in the partition, setup +0.5716 ns and
hold +0.0674 ns at the top. The mutants check caught 29 of 30 and 19 of 20 in
the partition and 27 of 30 and 16 of 20 at the top, with the same survivors
as in run 17; coverage is 99.7% and 99.6% in the partition and 99.5% and
98.1% at the top.

The kit's density rules on the filled GDS, from sign-off's density report
(global density inside each level's outline; the top counts each partition
whole):

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Layer
     - Partition, run 17
     - Partition
     - Top, run 17
     - Top
     - Minimum
     - Maximum
   * - Activ
     - 35.76%
     - 35.76%
     - 34.82%
     - 38.47%
     - 35%
     - 55%
   * - GatPoly
     - 24.13%
     - 24.13%
     - 25.33%
     - 21.17%
     - 15%
     -
   * - Metal1
     - 36.70%
     - 36.70%
     - 39.60%
     - 39.60%
     - 35%
     - 60%
   * - Metal2
     - 37.08%
     - 37.54%
     - 38.80%
     - 38.61%
     - 35%
     - 60%
   * - Metal3
     - 36.77%
     - 38.84%
     - 38.86%
     - 38.55%
     - 35%
     - 60%
   * - Metal4
     - 38.73%
     - 40.44%
     - 39.32%
     - 40.01%
     - 35%
     - 60%
   * - Metal5
     - 36.93%
     - 40.62%
     - 38.73%
     - 38.99%
     - 35%
     - 60%
   * - TopMetal1
     - 35.47%
     - 35.47%
     - 35.62%
     - 35.62%
     - 25%
     - 70%
   * - TopMetal2
     - 30.31%
     - 30.31%
     - 46.15%
     - 46.15%
     - 25%
     - 70%

GatPoly at the top falls by 4.2 points with the fill cells that left, whose
dummy gates carried it. Every window rule of both levels passed, the notch
window included.

``signoff run --release``::

  SIGNOFF PASS dmu_stripe: 31 passed; not applicable: frozen, rebuilt, levels     (38.5 minutes)
  SIGNOFF PASS dmu_top: 31 passed; not applicable: frozen, rebuilt, faults        (30.4 minutes)

``make handoff`` first stopped at its own guard: the partition's views were
older than its final database, because the finishing stage had run again and
written the same database (the views' input sums, which hold the database's
content, were unchanged). The views were made again from it with ``make
views-stripe`` (12 s; the same views and the same sums, byte for byte), and
``make handoff`` then passed::

  largest difference 0.5 ps with the hand-off parasitics, 0.5 ps with sign-off's own
  PASS handoff_slack dmu_stripe: every figure within 10 ps of sign-off
  largest difference 0.0 ps with the hand-off parasitics, 0.0 ps with sign-off's own
  PASS handoff_slack dmu_top: every figure within 10 ps of sign-off

The guard compares dates, not content; it stays as it is in this release.

Extra rules and CI
------------------

``make signoff-extra`` (the top's whole sign-off with the kit's extra DRC
rules, in its own output folder, three jobs) started once the partition's
sign-off had passed, beside the top's two runs, and took 66 minutes::

  PASS  drc          3 of 3 items passed, 2304 s
  PASS  mutants      2 of 2 items passed, 3974 s
  SIGNOFF PASS dmu_top: 31 passed; not applicable: frozen, rebuilt, faults

Its drc reports, read with KLayout's report reader, hold no marker in any
category: 540 in the main deck's back end, 41 in its front end, 9 in its
well rules, 272 in the extra decks (179, 1, 1, 1, 2 and 88 in its six
parts) and 7 in the density deck.

``.ci/run`` passed with an empty HOME in a clean clone of f56da14 in 19.2
minutes (1,152 s), beside the end of the sign-off-extra run.

Probe: antennas across the partitions' edges
--------------------------------------------

Sign-off's antenna check reads the database, where the partition is an
abstract without antenna values, and the kit's antenna deck counts a gate
as protected by a diode that only a higher metal joins. As a probe, outside
``make signoff``, a stricter copy of the kit's antenna deck was written at
run time from the kit's own (the diode's protection taken out of the ratio
and of the presence test by three substitutions, nothing of it kept in the
repository) and run on the release GDS of the top, partitions merged, with
KLayout on 8 threads (14.5 minutes). It ran rules Ant.a to Ant.i on Metal1
to TopMetal2 and Via1 to TopVia2 and reported no marker. The same deck on a
small layout drawn for the purpose, a 0.13 um gate whose poly joins a 2 mm
Metal2 line with no diode, reported Ant.b on Metal2 to TopMetal2, so it does
find such a net. The antenna diodes that the routing stage puts beside each
partition input (``flow/lib/partition_diodes.tcl``) are what it finds in
place.

Layout
------

.. image:: ../doc/dmu_top.png
   :alt: The release 1.2 layout of dmu_top, with the top's empty stretches of
         row taken out east of its logic and in the corridor

The partition's layout is that of run 17 (``doc/dmu_stripe.png``).

Run 12: supply taps from the power grid
=======================================

Release 1.1 drew the supply taps by a metal-only ECO of the release 1.0
layout, which the flow rebuilt as a base for it. Release 1.2 changes the
cells, so the top is laid out anew and that base no longer exists. The taps
must therefore come from the top's own power plan.

Fix
---

The top's power grid stage (``flow/dmu_top/power.tcl``) now draws the taps
right after pdngen. It finds each rail's bus and TopVia2 cuts, places the ten
24 um columns from the die's edge to their own bus with the rules of release
1.1, cuts the other rail's TopMetal2 3 um clear of each column, and makes the
southmost 10 um of each column a pin, in place of the five pins that it put on
each bus before. It stops with an error if any metal or TopVia2 of the other
rail is left within a column's clearance, or if ``check_power_grid`` finds a
shape that the pins do not reach. The supply stage, the base build
(``FINISH_STAGE=base`` and ``make gds-dmu_top-1.0``), the tap check on
release 1.0 and sign-off's frozen check are gone. Releases 1.0 and 1.1 are
built from their own commits.

Both levels were built from the release 1.1 RTL with ``NUM_THREADS=4 make
gds-dmu_stripe views-stripe gds-dmu_top``. The stage log::

  power: VDD bus at y 47.74 to 62.74 um
  power: VSS bus at y 27.74 to 42.74 um
  power: tap 0 VDD at x 10.56 to 34.56 um, 10.56 um from its even place
  power: tap 1 VSS at x 688.80 to 712.80 um, 0.00 um from its even place
  ...
  power: tap 9 VSS at x 6271.68 to 6295.68 um, -13.44 um from its even place
  [INFO PSM-0040] All shapes on net VDD are connected.
  [INFO PSM-0040] All shapes on net VSS are connected.

The first two taps at the west end (pins framed in black, VDD red, VSS blue;
TopMetal1 and the partitions' pins in light hatching; ``make
supply-picture``):

.. image:: 012_taps.png
   :alt: A VDD column at the west end through gaps in the VSS bus and margin
         strip, and a VSS column at x 688.80 um through a gap in the VDD
         margin strip

Results
-------

The top was built once from the release 1.1 RTL as above, then ``make
supply-taps tap-currents`` ran on it, and ``signoff run signoff/dmu_top.toml
--only grid,ir,routing,drc --out build/so_taps`` after the partition's whole
sign-off run of the same build, which gave SIGNOFF PASS (31 passed). The
partition's GDS has the same content digest as in release 1.0 and 1.1
(``00f5548f...``).

The stage puts every tap where release 1.1 has it, and the tap check passes::

  PASS supply-taps: 10 taps reach the south edge on TopMetal2, alternating: VDD at 10.56, VSS at 688.80, ...

The top's sign-off checks::

  PASS  grid         7 of 7 items passed, 49 s
  PASS  routing      6 of 6 items passed, 199 s
  PASS  ir           2 of 2 items passed, 415 s
          note: static, with ideal supplies: VDD over its 5 pin shapes on TopMetal2; VSS over its 5 pin shapes on TopMetal2
  PASS  drc          3 of 3 items passed, 437 s
          note: black boxes, not checked inside: dmu_stripe (passed in build/signoff/dmu_stripe/report.json)
          note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
          note: density was not checked
  SIGNOFF PARTIAL dmu_top (not signed off): 4 passed; not run: lock, design, ...

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (ECO, run 9)
     - Power grid stage, release 1.1 RTL
   * - Top drop, VDD and VSS (limit 0.9%, estimate: typical corner)
     - 0.78%, 0.67%
     - 0.781%, 0.674%
   * - Sum at the worst partition, VDD and VSS (limit 1.6%, ``make ir-sum``)
     - 0.42% (u_stripe2), 0.34% (u_stripe0)
     - 0.421% (u_stripe2), 0.344% (u_stripe0)
   * - Most loaded tap at 1.25 times the workload
     - 39.7 mA, 1.65 mA/um
     - 39.65 mA, 1.652 mA/um (VSS at x 688.80 um)
   * - Most loaded TopVia2 array at 1.25 times the workload
     - 0.97 mA a cut
     - 0.974 mA a cut, VDD at (1,581.80, 787.24) um, 3 cuts
   * - Top cells with antenna diodes, cell area without fill
     - 12,013, 215,754 um2
     - 12,016, 215,774 um2
   * - Global-route overflow at routing
     - 0
     - 2
   * - Detailed router's violations; sign-off routing and drc
     - 0; pass
     - 0; pass

``make tap-currents`` on this run (estimates: typical corner)::

  rail          tap x, um  workload mA   x1.25 mA   mA/um
  VDD     10.56 to   34.56        14.79      18.49   0.770
  VSS    688.80 to  712.80        31.72      39.65   1.652
  VDD   1389.60 to 1413.60        25.55      31.94   1.331
  VSS   2090.88 to 2114.88        30.69      38.37   1.599
  VDD   2786.88 to 2810.88        27.62      34.52   1.439
  VSS   3492.96 to 3516.96        27.85      34.81   1.450
  VDD   4179.36 to 4203.36        28.77      35.96   1.498
  VSS   4895.04 to 4919.04        23.15      28.93   1.206
  VDD   5607.84 to 5631.84        29.45      36.81   1.534
  VSS   6271.68 to 6295.68        12.64      15.79   0.658
  PASS tap-currents: 10 taps and every TopVia2 array within the kit's limits at 1.25 times the workload's power

The layout is not that of release 1.1. Floorplan, global and detailed
placement are the same, but the router's timing repair after the clock tree
moves cells off the supply rails that sag most, and it now sees the supply
pins at the edge, not on the buses (38 cells moved against 35). From there
the clock tree, repair and routing differ a little. Release 1.1, rebuilt
from commit 307f02e in a clean folder for this comparison, gave the figures
of run 9 again (12,013 cells, 215,754 um2, overflow 0).

Misses and checks not run
-------------------------

- Global routing at the routing stage overflows by one track on two gcell
  edges at the notch's corner (Metal5 at (4,723.2, 849.6) um and Metal2 at
  (4,730.4, 885.6) um), against a target of none. Detailed routing and
  sign-off's routing check find no violation there. The overflow is not
  mended in this run.
- Only grid, ir, routing and drc of the top's sign-off ran. The top's whole
  sign-off, LVS among it, the own checks other than ``supply-taps``,
  ``tap-currents`` and ``ir-sum``, and the netlist simulations have not run
  on this layout.
- The kit's extra DRC rules and metal density were not checked. The drop and
  current figures rest on the typical corner (estimates).

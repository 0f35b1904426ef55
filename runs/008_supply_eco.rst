Run 8: supply taps on the south edge
====================================

Release 1.0 could not be connected to the chip's supply. Its ten supply pins
were boxes on the two TopMetal2 buses, VSS at y 27.74 to 42.74 um and VDD at
y 47.74 to 62.74 um, and 3.75 um TopMetal2 strips of both rails ran along the
south margin. TopMetal2 is the kit's top routing layer, so any feed from the
south edge to a VDD pin crossed VSS, and a feed to a VSS pin crossed the VDD
margin strip. The drop figures of release 1.0 were measured from ideal sources
at pins that no chip wire could reach.

Fix
---

Release 1.1 moves the taps to the south edge by a metal-only ECO of the
release 1.0 layout. The unchanged flow rebuilds that layout as
``build/dmu_top/base.odb`` (``make gds-dmu_top-1.0``), and the supply stage
(``flow/lib/supply.tcl`` with ``flow/dmu_top/supply.tcl``) reads it and:

- finds each rail's bus as its tallest TopMetal2 wire, and its TopVia2 cuts;
- places ten 24 um TopMetal2 columns from the die's edge to the top of their
  own bus, VDD and VSS alternating from the west, at an even pitch of a ninth
  of the die's width from edge to edge, each moved to the nearest place where
  its gaps cut no TopVia2 of the other rail;
- cuts the other rail's TopMetal2 wires 3 um clear of each column;
- replaces the pins on the buses by one 24 x 10 um pin a tap at the edge.

The stage log::

  supply: tap 0 VDD at x 10.56 to 34.56 um, 10.56 um from its even place
  supply: tap 1 VSS at x 688.80 to 712.80 um, 0.00 um from its even place
  ...
  supply: tap 9 VSS at x 6271.68 to 6295.68 um, -13.44 um from its even place
  [INFO PSM-0040] All shapes on net VDD are connected.
  [INFO PSM-0040] All shapes on net VSS are connected.

Release 1.0 at the first two taps of release 1.1 (pins framed in black, VDD
red, VSS blue; TopMetal1 and the partitions' pins in light hatching):

.. image:: 008_taps_1.0.png
   :alt: Release 1.0: both pins stand on the buses, VDD north of VSS

Release 1.1, the same area:

.. image:: 008_taps_1.1.png
   :alt: Release 1.1: a VDD column at the west end through a gap in the VSS bus and strip, and a VSS column further east

Review
------

A first placement put the taps at the middles of ten even shares of the edge,
VSS first. The design review of the plan (design review, "Supply taps on the
south edge") found that the VSS bus east of the last VDD tap then kept no VSS
tap, over 293 um of partition 3's VSS pins, and that the VDD bus ran 915 um
one-sided west of its first tap. The taps now start at the die's ends, VDD
first, so that every piece of a cut wire holds a tap of its own rail, apart
from three pieces about 3 um long at the ends that hold only a margin strap's
via. The clearance of 5 um left no place for a VDD column at the west end and
is now 3 um, since a cut end faces a column over 15 um at most and
TopMetal2's 2 um spacing applies there.

Results
-------

The ECO's figures come from sign-off runs of the top on the ECO layout of
commit e0a7006 (``--only frozen`` and ``--only power,ir``, the partition's
whole sign-off run of the same build before them), ``make tap-currents``,
``make supply-taps`` and ``make supply-taps-1.0``. The release's own
figures are in run record 9.

Sign-off's frozen check held the ECO layout to ``base.def``, the layout of
release 1.0: 19 of 19 items passed (ports, netlist, clock tree, placement,
base layers, pin order, outline, and every layer from Metal1 to TopVia2).

.. list-table::
   :header-rows: 1

   * - Frozen figure
     - Value
   * - Cells added, removed, resized, moved
     - 0, 0, 0, 0
   * - Nets rerouted
     - 2 (VDD and VSS, on TopMetal2 alone)

The partition is not touched. Built from commit 2153c4b (release 1.0) in a
separate checkout and from the ECO's commit, its GDS gives the same content
digest, and so does the top's ``base.gds`` against the final GDS of release
1.0 (``scripts/gds_digest.py``, which leaves out the write time stamps)::

  00f5548fc51db3bf1ef9161c010072caaac43e1e7762caeb5c28e6566c8e529b  dmu_stripe final.gds, release 1.0
  00f5548fc51db3bf1ef9161c010072caaac43e1e7762caeb5c28e6566c8e529b  dmu_stripe final.gds, release 1.1
  fa25c7848a57d6d67c7bff76124c537c3eb89ee5dfbe046f3c169f4cb4fa0f54  dmu_top final.gds, release 1.0
  fa25c7848a57d6d67c7bff76124c537c3eb89ee5dfbe046f3c169f4cb4fa0f54  dmu_top base.gds, release 1.1

The partition's final database and the top's base DEF are also equal byte for
byte between the two builds.

Sign-off's ir check now takes its sources at the ten new pins, with no listed
sources::

  note: static, with ideal supplies: VDD over its 5 pin shapes on TopMetal2; VSS over its 5 pin shapes on TopMetal2
  drop/VDD  0.78083 % (at most 0.9), 9.37 mV at _09211_ (1988.53, 959.788)
  drop/VSS  0.674 % (at most 0.9), 8.09 mV at _07356_ (2190.47, 903.156)

.. list-table::
   :header-rows: 1

   * - Drop at the workload's power (estimate: typical corner)
     - Release 1.0, pins on the buses
     - Release 1.1, pins at the edge
   * - Top, VDD and VSS (limit 0.9%)
     - 0.71%, 0.64%
     - 0.78%, 0.67%
   * - Sum at the worst partition, VDD and VSS (limit 1.6%)
     - 0.35%, 0.31%
     - 0.42% (u_stripe2), 0.34% (u_stripe0)

The top's drop rose by 0.07% on VDD and 0.03% on VSS, as the current now
enters at the die's edge and crosses the tap columns and the cut VSS bus. The
worst points stay in the strip, as in release 1.0. Each tap's current from sign-off's current report (``make
tap-currents``), against the technology LEF's DC limits of 16 mA per um of
TopMetal2 width and 10 mA a TopVia2 cut:

.. list-table::
   :header-rows: 1

   * - Tap
     - Rail
     - Column (x, um)
     - Workload (mA)
     - 1.25 times (mA)
     - mA per um
   * - 0
     - VDD
     - 10.56 to 34.56
     - 14.8
     - 18.5
     - 0.77
   * - 1
     - VSS
     - 688.80 to 712.80
     - 31.7
     - 39.7
     - 1.65
   * - 2
     - VDD
     - 1,389.60 to 1,413.60
     - 25.6
     - 31.9
     - 1.33
   * - 3
     - VSS
     - 2,090.88 to 2,114.88
     - 30.7
     - 38.4
     - 1.60
   * - 4
     - VDD
     - 2,786.88 to 2,810.88
     - 27.6
     - 34.5
     - 1.44
   * - 5
     - VSS
     - 3,492.96 to 3,516.96
     - 27.8
     - 34.8
     - 1.45
   * - 6
     - VDD
     - 4,179.36 to 4,203.36
     - 28.8
     - 36.0
     - 1.50
   * - 7
     - VSS
     - 4,895.04 to 4,919.04
     - 23.1
     - 28.9
     - 1.21
   * - 8
     - VDD
     - 5,607.84 to 5,631.84
     - 29.4
     - 36.8
     - 1.53
   * - 9
     - VSS
     - 6,271.68 to 6,295.68
     - 12.6
     - 15.8
     - 0.66

The rails draw 126.2 and 126.1 mA, the block's 151.4 mW at 1.2 V. The most
loaded TopVia2 array, a channel strap's at (1,581.8, 787.2) um, carries
2.92 mA over 3 cuts at 1.25 times the power, 0.97 mA a cut.

The tap check passes on the ECO layout and fails on release 1.0 with 45
faults, among them::

  LEF: VSS pin shape (3135.6,27.74;3165.6,42.74) lies between the VDD tap at x 3140.60 um and the edge
  GDS: VDD pin at x 623.72 to 653.72 um stops 47.74 um short of the south edge
  GDS: VSS tap at x 618.72 and VDD tap at x 623.72 um overlap along the edge
  FAIL supply-taps: 45 faults; taps VSS at 618.72, VDD at 623.72, ...
  PASS supply-taps: 10 taps reach the south edge on TopMetal2, alternating: VDD at 10.56, VSS at 688.80, ...

The kit's extra DRC rules
-------------------------

The top had never been checked with the kit's extra DRC rules, which a
release of over 10,000 cells leaves out. One whole sign-off run of the top
with them (``signoff/dmu_top_extra.toml``, patience 5, its own output folder,
four jobs) ran on the ECO layout of commit e0a7006, in a separate checkout whose
build was a copy of the one above, the partition's sign-off report included.
Its GDS has the same content digest as the ECO layout's. It took 69 minutes::

  PASS  drc          3 of 3 items passed, 4160 s
          note: black boxes, not checked inside: dmu_stripe (passed in build/signoff/dmu_stripe/report.json)
          note: density was not checked
  SIGNOFF FAIL dmu_top_extra (not signed off): 31 passed; failed: record; not applicable: rebuilt, faults

The deck ran 862 rules, the main ones in tiles and the extra ones in six
parts of one core each, the longest 60 minutes, and every part reported 0
markers (``Number of DRC errors for maximum rule set: 0``). All 31 other
checks passed. The one failure was the record check, since the new
configuration had no row in ``runs/signoff.csv`` under its own name; it now
signs under the name dmu_top, whose rows it shares. Metal density was not
checked, as at every run. ``make signoff-extra`` repeats this run.

Not run
-------

No chip-level feed to the new pins was drawn. Metal density was not checked
at either level. The drop and current figures rest on the typical corner and
on the partition's power from its own run (estimates).

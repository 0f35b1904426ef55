Run 17: release 1.2 sign-off
============================

Release 1.2 is commit @@COMMIT@@. A clean clone of the repository, with
``build/`` an empty folder, was built from the RTL to the filled GDS of both
levels, and then ran ``make signoff``, ``make signoff-extra``, ``make
handoff`` and ``signoff run --release`` on each level, on 15 cores with the
flow at four threads. The build and the partition's sign-off run started on
commit a976d7d; the commits after it up to the release change the recorded
top figures (``runs/signoff.csv``) and documents only, which no stage or
partition check reads.

make signoff
------------

@@SUMMARY@@

Power
-----

Sign-off's power at the full-rate workload, by kind (mW, typical corner,
estimates; ``scripts/power_breakdown.py`` on the power reports of run 9 and of
this run):

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Kind
     - Partition 1.1
     - Partition 1.2
     - Top's own 1.1
     - Top's own 1.2
   * - Clock tree (buffers and clock gates)
     - 7.21
     - 4.17
     - 6.98
     - 2.22
   * - Clock pins of registers
     - 11.75
     - 6.81
     - 9.46
     - 1.20
   * - Other sequential
     - 6.06
     - 4.66
     - 0.13
     - 0.42
   * - Combinational
     - 7.13
     - 7.34
     - 1.13
     - 1.01
   * - SRAMs
     - 1.27
     - 1.26
     -
     -
   * - Total, with leakage
     - 33.43
     - 24.25
     - 17.70
     - 4.85

The block draws 101.83 mW at the workload, against 151.41 mW in release 1.1
and the goal of 128.7 mW, which sign-off's goals check judged. By unit, the
partition's pixel path now takes most of it: the plane interpolator 6.86 mW,
the cross-talk mix 4.75, the gray blend 2.97 and the clock tree's cells 3.73.
The registers that are clocked on 90% of the cycles while changing on under
1% of them fell from 312 to 40 in each partition (0.22 mW; the configuration
port's pin registers and single control flags on the free clock) and from
1,409 to 98 at the top (0.55 mW; the line and BIST sequencers' views of the
partitions, the copy control).

@@IDLE@@

Timing
------

@@TIMING@@

Fill
----

The flow's timer, with each level's fill extracted as grounded metal, against
the same extraction without it (``make fill-timing-LEVEL``, mode func,
nominal extraction; estimates, since sign-off's timing reads the database,
which holds no fill):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - Slow setup (ns)
     - Slow hold (ns)
     - Fast setup (ns)
     - Fast hold (ns)
   * - Partition, without fill
     - +0.992
     - +0.237
     - +1.990
     - +0.081
   * - Partition, with fill
     - +1.007
     - +0.240
     - +1.997
     - +0.086
   * - Top, without fill
     - +1.197
     - +0.305
     - +2.552
     - +0.097
   * - Top, with fill
     - +1.009
     - +0.280
     - +2.520
     - +0.095

The fill costs the top 0.188 ns of setup at the slow corner, which would
leave sign-off's +0.572 ns at about +0.38 ns, and moves the partition's
figures by under 0.02 ns (207,821 fill rectangles in the partition, 299,938 at
the top). The fill timing was run on this release's layouts.

Layouts
-------

.. image:: ../doc/dmu_top.png
   :alt: The release 1.2 layout of dmu_top

.. image:: ../doc/dmu_stripe.png
   :alt: The release 1.2 layout of dmu_stripe

Not run
-------

@@NOTRUN@@

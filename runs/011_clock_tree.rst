Run 11: a smaller clock tree
============================

The breakdown of release 1.1 (run 10) gave the partition's clock tree
7.2 mW of its 33.4 mW, from 2,082 cells in 18 levels for 4,018 sinks. The
tree builder's report of that run::

  [INFO CTS-0016]  Fanout distribution for the current clock = 1:337, 2:338, 3:125, 4:172, 5:109, 6:122, 7:71, 8:21..
  [INFO CTS-0017]  Max level of the clock tree: 18.
  [INFO CTS-0901]  Latency 2084.4 - 2199.9 ps, skew 115.4 ps, largest slew at a register 101.6 ps, wire 144779 um

Half of the cells drove one or two sinks. The tree was built with leaf
clusters of at most 60 um across, cells at most 151 um apart and the
library's slew aim, which gave 0.10 ns at the slow corner and 0.065 ns at the
typical one, against sign-off's limit of 0.15 ns there.

Trials
------

Each trial rebuilt the partition's tree from the release 1.1 placement,
repaired it as the flow does, and priced the tree with the activity of run 9
in the router's power report at the typical corner (an estimate from
placement parasitics).

.. list-table::
   :header-rows: 1
   :widths: 34 10 14 14 14 14

   * - Settings
     - Cells
     - Latency (ns)
     - Skew (ps)
     - Tree (mW)
     - Partition (mW)
   * - 60 um clusters, 100 um spans (release 1.1)
     - 2,082
     - 2.08 to 2.20
     - 115
     - 7.54
     - 28.9
   * - skew limit 0.25 ns
     - 2,069
     - 1.98 to 2.19
     - 210
     - 7.90
     - 29.3
   * - 150 um clusters
     - 1,307
     - 2.02 to 2.11
     - 87
     - 7.41
     - 29.8
   * - slew aim 0.25 ns
     - 1,954
     - 2.50 to 2.65
     - 154
     - 5.79
     - 27.3
   * - 150 um clusters, 300 um spans
     - 1,045
     - 1.65 to 1.76
     - 114
     - 6.22
     - 27.7
   * - the same, slew aim 0.25 ns
     - 935
     - 1.57 to 1.78
     - 212
     - 4.60
     - 25.8
   * - the same, slew aim 0.18 ns
     - 954
     - 1.44 to 1.61
     - 171
     - 4.73
     - 26.1
   * - 200 um clusters, 500 um spans, slew aim 0.18 ns
     - 837
     - 1.24 to 1.41
     - 170
     - 4.67
     - 26.5

Wider clusters alone filled the leaves but kept the depth. Longer spans cut
the levels, and a looser slew aim let each cell drive more. The aim of 0.25 ns
gave 0.157 ns at the typical corner, over the limit, so the flow takes
0.18 ns (0.116 ns typical) with 200 um clusters and 500 um spans, which gave
the shortest latency. The partition's total moves by about 0.5 mW between
trials with the registers' own clock-pin power, which follows the slew at
their pins.

Result
------

Both levels were then built from the release 1.1 RTL with the new settings,
the top with the same ones, and measured by sign-off (``--only power``, and
``--only timing,clocks``):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Release 1.1
     - New tree
   * - Partition power at the workload (mW)
     - 33.43
     - 30.37
   * - Partition clock tree (mW)
     - 7.21
     - 4.30
   * - Top's own power at the workload (mW)
     - 17.70
     - 14.65
   * - Top's clock tree (mW)
     - 6.98
     - 4.03
   * - Partition clock latency, slow corner (ns)
     - 2.14
     - 1.31
   * - Partition clock skew (ns)
     - 0.149
     - 0.164
   * - Partition clock slew, typical (ps; limit 150)
     - 64.7
     - 101.5
   * - Partition worst setup / hold at sign-off (ns)
     - 0.541 / 0.036
     - 1.278 / 0.051
   * - Top worst setup / hold at sign-off (ns)
     - 0.821 / 0.065
     - 0.909 / 0.088
   * - Top clock latency and skew, slow corner (ns)
     - 4.76, 0.175
     - 3.02, 0.289

The block's power at the workload would fall from 151.4 to 136.1 mW with the
tree alone. The top's tree has 301 cells instead of 603 for its 1,517 sinks,
and its latency is 3.0 ns rather than 4.8, since the partitions' own latency
fell by 0.8 ns. The margins given up are the partition's clock slew (48 ps
below the limit instead of 85) and the top's own skew (0.289 ns instead of
0.175). Flat skew across the levels was not run on these trial layouts.

The top's electrical check then failed on test_mode::

  fail slew/func/slow_1p08V_125C: 4 pins over; worst diode_u_stripe3_511/A 2.814 ns (at most 2.507)

Case analysis holds test_mode at 0 or 1 in every mode, and both port
buffering and repair pass over a constant net, so the port's own driver fed
all four partitions across the die. It had passed narrowly in release 1.1.
The place stage now lifts the case analysis on the inputs that the level's
settings list (test_mode at the top) before buffering and repair, and the
next run passed all 46 electrical items.

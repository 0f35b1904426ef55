Run 2: first placement of both levels
=====================================

The first real netlists (P = 5) went through floorplan, scan swap, power grid
and placement at both levels (``make place-dmu_stripe``, ``make views-stripe
place-dmu_top``).

Partition. The core was sized from the post-scan area to 1,591.7 x 797.6 um.
Placement gave 48.1% utilization, a global-route overflow of 5 and a setup
slack of +1.18 ns at the slow corner with ideal clocks. The worst register
paths were in the gray blend (stage 5 to 6)::

  g_channel[2].u_blend.upper_product_s6[19]$_DFF_PP0_/D   6.71   5.53   1.18 (MET)
  g_channel[1].u_xtalk.second_lower_s8[17]$_DFF_PP0_/D    6.73   5.49   1.24 (MET)

Top. The first floorplan stopped in the power grid::

  [ERROR PDN-0191] Pitch of 81.0640 um does not fit the manufacturing grid of 0.0050 um.

The TopMetal1 pitch is the partition pitch over 20 strap pairs, which did not
fall on the grid. The pitch is now snapped to 5 nm, which moves the pairs by
under 0.1 um over the four partitions.

Scan stitching. Stitching by placement after global placement replaced one tie
cell per scan input and changed the figures as follows.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition before
     - Partition after
     - Top before
     - Top after
   * - Cells after placement
     - 29,114
     - 24,897
     - 12,560
     - 10,742
   * - Utilization
     - 50.48%
     - 48.07%
     - 75.70%
     - 75.52%
   * - Setup WNS (ns)
     - +1.259
     - +1.176
     - -0.259
     - -0.237
   * - Global-route wire length (mm)
     - 1,648
     - 1,747
     - 1,545
     - 1,591

The top's negative slack is on scan_out[19] and scan_out[9] in functional mode,
where a partition's last scan register drives a block port across the die with
no repair yet. The CI flow check then found the stitcher's new latches, ties and
buffers without supply connections (10 pins in the partition, 96 at the top);
the stitcher now calls global_connect.

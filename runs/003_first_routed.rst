Run 3: both levels routed at P = 4
==================================

With P = 4, both levels went from synthesis to GDS (``make gds-dmu_stripe
views-stripe gds-dmu_top``, 4 threads). The partition takes about a minute and
the top about 45 seconds on this machine.

Partition. The first routed run showed a hold slack of -0.69 ns after detailed
routing, on SRAM A_DIN paths at the fast corner, because the only hold repair
ran at the clock tree stage on estimated wires. The ECO stage now repairs hold on
the routed database with extracted wires and routes the change incrementally,
and fill and GDS follow it. The growth allowance of the floorplan was measured
as 12% (419,620 um2 of cells after scan replacement, 471,009 um2 at the end),
so the core shrank from 1,558.1 x 782.5 to 1,542.7 x 774.9 um and the final
utilization rose from 50.8% to 51.5%.

Top. The first routed top missed setup by 0.96 ns on a scan input::

  Startpoint: scan_in[1] (input port clocked by clk)
  Endpoint: u_coef_cdc.storage[2][0]$_DFFE_PP_ (clocked by coef_clk)
                     3.650    7.823 v input external delay
            0.026    0.000    7.931 v u_coef_cdc.storage[2][0]$_DFFE_PP_/SCD
                     7.299    7.299   max_delay
                             -0.962   slack (VIOLATED)

The scan inputs are timed against clk, and the segments that began with the
coefficient FIFO's coef_clk registers made a clock crossing out of the port, whose
bound the port's own delay and the clock latency already used up. Segments now
begin with clk registers, and a segment that has none takes one from its
neighbour in exchange for another register, which keeps the lengths even. The
TAP's registers, which stay off the chains, are no longer replaced by scan
registers. The first-route overflow of the top (193 after global routing, at
the notch's southwest corner where partition 3's control wires turn into the
corridor) was resolved by detailed routing with no violation.

.. list-table::
   :header-rows: 1

   * - Figure (flow reports, extracted wires)
     - Partition, before
     - Partition, after
     - Top, before
     - Top, after
   * - Setup WNS at the ECO stage (ns)
     - +1.144
     - +1.113
     - -1.847
     - +0.496
   * - Hold WNS at the ECO stage (ns)
     - +0.100
     - +0.100
     - +0.101
     - +0.105
   * - Utilization
     - 50.8%
     - 51.5%
     - 75.6%
     - 75.5%
   * - Detailed-routing violations
     - 0
     - 0
     - 0
     - 0

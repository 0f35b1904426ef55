Run 7: release sign-off
=======================

Release 1.0 is commit 2153c4b. A clean checkout of it,
with ``build/`` an empty folder, ran ``make signoff``, then ``make handoff``,
then ``signoff run --release`` on each level, on 15 cores with the flow at four
threads. Nothing was built before the run and nothing is on the pending lists.

make signoff
------------

The flow took both levels from the RTL to GDS in about two minutes. The
partition's whole sign-off run took 36 minutes, with the kit's extra DRC rules
and the planted loader fault, and the top's took 18. The netlist simulations
and the full-height frame ran beside them. The whole target took 58 minutes and
ended with this summary::

  Sign-off summary
    dmu_stripe     SIGNOFF PASS dmu_stripe: 31 passed; not applicable: frozen, rebuilt, levels
    dmu_top        SIGNOFF PASS dmu_top: 31 passed; not applicable: frozen, rebuilt, faults
    flat-timing    PASS flat_timing: setup WNS 0.306 ns (func slow), hold WNS 0.030 ns
                   (func fast), across partitions setup 0.306 hold 0.095 ns, over 5 modes at 2 corners
    clock-skew     PASS clock_skew: clk skew 0.318 ns at corner slow (slow 0.318, fast 0.132),
                   limit 0.600 ns, over 17541 flip-flop clock pins of both levels
    hold-buffers   PASS hold_buffers: hold buffers dmu_stripe 0.69%, dmu_top 0.96%, block 0.71%
    utilization    PASS utilization: utilization 51.51%, target 52 +- 1 points
    ir-sum         PASS ir_sum: IR drop of both levels VDD 0.347% (u_stripe0), VSS 0.312% (u_stripe0)
    sim-scan       PASS scan: in 3 s
    sim-reset      PASS reset: in 3 s
    sim-mbist      PASS mbist: in 3 s
                   PASS mbist_fault: in 4 s
    sim-tap        PASS tap: in 5 s
    bench-full-frame
                   PASS full_frame: in 106263 ms
    commit 2153c4bb372fa721786211f2c66afea2cc95d5a6
  make signoff: PASS

The summary of the release commit gives each simulation's verdict but not its
figures. Those stand in the simulations' logs, and the summary now prints them
too::

  SCAN PASS: every chain flushed 1024 bits end to end
  after all resets: 691 clk cycles checked, 0 with an unknown control output, 800 output pixels, 0 of them unknown
  SRAM  7 (stripe 2, bank 1): fail, first failing address 0xa5
  pixels checked: 7168000 of 7168000

The partition's faults check planted ``tests/faults/row_number_bit7.patch``
and saw the full-height frame fail, which passes on a clean copy.

make handoff
------------

The hand-off took three minutes and wrote 34 files and the manifest. Each SDC,
read back with the hand-off netlist and parasitics, gave every mode's worst
setup and hold slack at every corner within 0.4 ps of sign-off at the
partition and 0.7 ps at the top::

  PASS handoff_slack dmu_stripe: every figure within 10 ps of sign-off
  PASS handoff_slack dmu_top: every figure within 10 ps of sign-off

Release runs
------------

Both release runs passed, each with its own output folder, in 25 and 17
minutes::

  SIGNOFF PASS dmu_stripe: 31 passed; not applicable: frozen, rebuilt, levels
  SIGNOFF PASS dmu_top: 31 passed; not applicable: frozen, rebuilt, faults

A release of over 10,000 cells leaves out the kit's extra DRC rules, so the
partition's release run checked the main rules only, where its ``make
signoff`` run had checked both. The work tree was unchanged after every step.

Continuous integration
----------------------

``.ci/run`` passed on a clean clone of the release commit, with an empty HOME,
in 10.9 minutes, and on a clean clone of the commit that adds this record in
10.5 minutes. The full-height frame ran in both.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 5
     - Run 7
   * - Partition setup slack, worst mode and corner
     - +0.630 ns
     - +0.541 ns (shift, slow)
   * - Partition hold slack
     - +0.033 ns
     - +0.036 ns
   * - Top setup slack
     - +1.001 ns
     - +0.821 ns
   * - Top hold slack
     - +0.101 ns
     - +0.065 ns
   * - Flat setup and hold slack
     - +0.369 ns, +0.031 ns
     - +0.306 ns, +0.030 ns
   * - clk skew, flat, slow and fast
     - 0.345 ns, 0.146 ns
     - 0.318 ns, 0.132 ns
   * - Global-route overflow, partition and top
     - 4, 193
     - 0, 0
   * - Top die
     - 6,309.1 x 1,073.5 um
     - 6,309.1 x 1,077.3 um (6,796,815 um2, goal 6,832,000)
   * - Partition die
     - 1,552.3 x 782.5 um
     - 1,552.3 x 782.5 um (1,214,628 um2, goal 1,226,000)
   * - Partition utilization
     - 51.48%
     - 51.51%
   * - Static IR drop, partition and top (typical corner, estimate)
     - 0.18%, 0.67%
     - 0.23%, 0.71%
   * - IR sum at the worst partition
     - 0.29%
     - 0.35%
   * - Hold buffers, share of the block's cell area
     - 0.69%
     - 0.71%
   * - Mutants caught, partition and top
     - 26 of 30 and 18 of 20; 28 of 30 and 17 of 20
     - the same
   * - Power at the workload (typical, estimate)
     - 151.0 mW
     - 151.4 mW

The overflow fix of run 6 and the partition's narrower via stacks gave away
89 ps of the partition's setup slack, 180 ps of the top's and 63 ps of the
flat figure, and 36 ps of the top's hold slack. Every mode and corner stays
positive at both levels and in flat timing. The partition's drop rose from
0.18% to 0.23%, since each rail's via stack to the TopMetal1 straps now has
four cuts a row instead of fourteen.

Not run
-------

The top's DRC ran the kit's main rules only, as every run of it does.
Sign-off's DRC notes that it did not check metal density at either level. No
chip-level connection to the supply taps or to stripe 3's pixel inputs was
drawn.

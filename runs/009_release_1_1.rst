Run 9: release 1.1 sign-off
===========================

Release 1.1 is commit 307f02e. A clean checkout of it, with ``build/`` an
empty folder, ran ``make signoff``, then ``make handoff``, then ``signoff run
--release`` on each level, on 15 cores with the flow at four threads. Nothing
was built before the run and nothing is on the pending lists.

make signoff
------------

The flow took both levels from the RTL to GDS, through the top's supply ECO,
in about two minutes. The partition's whole sign-off run took 47 minutes,
with the kit's extra DRC rules, its new bench and the planted loader fault,
and the top's took 20, with the frozen check against the layout of release
1.0. The netlist simulations, the full-height frame, the partition bench and
the mutant proofs ran beside them. The whole target took 68 minutes and ended
with this summary (figure lines shortened)::

  Sign-off summary
    dmu_stripe     SIGNOFF PASS dmu_stripe: 31 passed; not applicable: frozen, rebuilt, levels (31 PASS, 3 N/A)
    dmu_top        SIGNOFF PASS dmu_top: 32 passed; not applicable: rebuilt, faults (32 PASS, 2 N/A)
    flat-timing    PASS flat_timing: setup WNS 0.306 ns (func slow), hold WNS 0.030 ns (func fast), ...
    clock-skew     PASS clock_skew: clk skew 0.318 ns at corner slow (slow 0.318, fast 0.132), limit 0.600 ns, ...
    hold-buffers   PASS hold_buffers: hold buffers dmu_stripe 0.69%, dmu_top 0.96%, block 0.71% of cell area, ...
    utilization    PASS utilization: utilization 51.51%, target 52 +- 1 points
    ir-sum         PASS ir_sum: IR drop of both levels VDD 0.421% (u_stripe2), VSS 0.344% (u_stripe0), limit 1.6% per rail
    tap-currents   PASS tap-currents: 10 taps and every TopVia2 array within the kit's limits at 1.25 times the workload's power
    supply-taps    PASS supply-taps: 10 taps reach the south edge on TopMetal2, alternating: VDD at 10.56, VSS at 688.80, ...
    supply-taps-1.0
                   PASS supply-taps-1.0: the check fails on the layout of release 1.0
    sim-scan       SCAN PASS: every chain flushed 1024 bits end to end
    sim-reset      after all resets: 691 clk cycles checked, 0 with an unknown control output, 800 output pixels, 0 of them unknown
    sim-mbist      PASS mbist; SRAM  7 (stripe 2, bank 1): fail, first failing address 0xa5; PASS mbist_fault
    sim-tap        PASS tap: in 3 s
    bench-full-frame
                   PASS full_frame: in 124399 ms; pixels checked: 7168000 of 7168000
    bench-stripe   PASS tall_frame, late_row, line_limit, mbist_fault, frame_2056
    prove-mutants  PASS prove-mutants: 10 passed, 0 failed
    commit 307f02ee2f9db38eefbe4daff37df2f3fdc6035c
  make signoff: PASS

The top's frozen check passed all 19 items with no cell added, removed,
resized or moved and two nets rerouted, and its ir check measured from the
ten new pins: 0.78% on VDD and 0.67% on VSS. The GDS of both levels has the
same content digest as the layouts of run 8: the partition's as release 1.0's
(``00f5548f...``) and the top's as the layout that passed the extra DRC rules
(``92a43fd9...``).

make handoff
------------

The hand-off took four and a half minutes and wrote 34 files and the
manifest. Each SDC, read back with the hand-off netlist and parasitics, gave
every mode's worst setup and hold slack at every corner within 0.4 ps of
sign-off at the partition and 0.7 ps at the top::

  PASS handoff_slack dmu_stripe: every figure within 10 ps of sign-off
  PASS handoff_slack dmu_top: every figure within 10 ps of sign-off

The tap check, run on the hand-off's own ``dmu_top.lef`` and ``dmu_top.gds``,
passed as it did on the build's::

  PASS supply-taps: 10 taps reach the south edge on TopMetal2, alternating: VDD at 10.56, VSS at 688.80, ...

signoff run --release
---------------------

Both levels passed the release bars, side by side with four jobs each and
their own output folders, reading the partition's report of the
``make signoff`` run::

  SIGNOFF PASS dmu_stripe: 31 passed; not applicable: frozen, rebuilt, levels   (41 minutes)
  SIGNOFF PASS dmu_top: 32 passed; not applicable: rebuilt, faults              (33 minutes)

At a release the mutants check counts the design's own bench alone, so the
partition's bench does not count there: the partition catches 26 of 30 and 18
of 20, the top 28 of 30 and 17 of 20, both above the bars. Both runs note that
the kit's extra DRC rules were left out, as for every release of over 10,000
cells.

CI
--

``.ci/run`` with an empty HOME on a clean clone of commit 307f02e passed in
14.0 minutes, beside the two release runs::

  ci-flow passed
  PASS prove-mutants: 10 passed, 0 failed
  pixels checked: 7168000 of 7168000
  ci passed

It passed again on commit a59f7b7, in 10.6 minutes. That commit adds only
documents to the release commit: this record, the README, the table of runs,
the integration guide's open points and the layout picture.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 7)
     - Release 1.1
   * - Supply pins
     - on the buses, VDD north of VSS
     - at the south edge, alternating, reachable
   * - Top drop, VDD and VSS
     - 0.71%, 0.64%
     - 0.78%, 0.67%
   * - Sum at the worst partition, VDD and VSS
     - 0.35%, 0.31%
     - 0.42%, 0.34%
   * - Mutants, partition
     - 26 of 30, 18 of 20
     - 29 of 30, 19 of 20
   * - Mutants, top
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20, four survivors proved equivalent
   * - Coverage, partition lines and branches
     - 99.2%, 99.0%
     - 99.7%, 99.5%
   * - Top DRC with the extra rules
     - never run
     - clean (run 8, same layout)
   * - Setup and hold slack, timing, cells, area, utilization, skew
     - as in run 7
     - unchanged

Not run
-------

Metal density was not checked at either level. No chip-level feed to the
supply pins was drawn. The release runs leave out the kit's extra DRC rules,
as every release of over 10,000 cells does; the top's were run once on the
same layout in run 8.

Run 22: release 1.3.1 sign-off
==============================

Release 1.3.1 is commit da8032a. It mends the top testbench's throughput
figure (design review, finding B-2), bounds the top's throughput goal at
659.9 Mpixel/s and records the new figures; nothing that builds the layout
changed from release 1.3 (c528d3c). A clean clone of da8032a, with
``build/`` a link to an empty folder, was built from the RTL to the filled
GDS of both levels by ``make signoff`` on 15 cores with the flow at four
threads, and then ran ``signoff run --release`` on each level and ``make
handoff``. The commits after da8032a change documents only.

The bench
---------

The diff of ``tb/dmu_tb.sv`` against release 1.3 (commit 9380d0d) is the
workload run's rate and one more figure line::

  -    rate = real'(STRIPES * STRIPE_WIDTH * 36) / real'(end_cycle - start_cycle + 1) * 137.0;
  +    rate = real'(STRIPES * STRIPE_WIDTH * 36) / (real'(end_cycle - start_cycle + 1) * period_ns) * 1000.0;
       $display("FIGURE mpixel_per_s %0.1f", rate);
  +    $display("FIGURE pixels_per_cycle %0.3f", real'(STRIPES * STRIPE_WIDTH * 36) / real'(end_cycle - start_cycle + 1));

The workload run in Verilator (``make bench BENCH_TESTS=workload
BENCH_PERIOD_NS=P``) printed, at 6.061 ns::

  FIGURE mpixel_per_s 660.0
  FIGURE pixels_per_cycle 4.000

and at 7.299 ns::

  FIGURE mpixel_per_s 548.0
  FIGURE pixels_per_cycle 4.000

The 137 MHz grade's figure is unchanged, so the mend changes the scaling
alone. At 6.061 ns (164.99 MHz) the 4.000 pixels a cycle are 659.96
Mpixel/s, which the print rounds to 660.0. The top's goal is at least
659.9, four pixels a cycle at 6.061 ns; the locked limits keep the 137 MHz
grade's 548, and sign-off judges both in one run.

The bench's clock toggles every half period on a 1 ps grid, so sign-off
reports that its runs applied 6.062 ns to clk. The rate counts clock cycles
and scales them by the stated period, as the bench's ``+period_ns`` gives
it; scaled by the applied 6.062 ns, the same cycles would give 659.85
Mpixel/s, under the bound. The figure is the design's rate at a 6.061 ns
clock, and the simulator's rounding of the half period does not change the
cycle count.

Before the release commit
-------------------------

- 1c8bc59 (the bench's mend and the goal) passed CI (``.ci/run`` with an
  empty HOME, 14 minutes).
- ``make signoff`` on a clean clone of 1c8bc59 was stopped during the
  partition's sign-off run: the sign-off record (``runs/signoff.csv``)
  still held ``bench_mpixel_per_s`` = 548 at both levels and the top's
  ``mpixel_per_s_at_clk``, and the record check, which the release bars
  include, fails on a figure more than 2% from the record and on a recorded
  figure that the run no longer measures.
- On that clone's build, whose GDS digests equal release 1.3's, ``signoff
  run --only bench --record`` renewed the bench figures of both levels, the
  partition's whole run gave SIGNOFF PASS (31 passed), and the top's whole
  run with ``--record`` gave SIGNOFF PASS (30 passed) and dropped
  ``mpixel_per_s_at_clk`` from the record. da8032a commits that record.
- The 137 MHz grade and the fill timing ran on the same build (below).

make signoff
------------

The build from the empty folder took 13 minutes, the partition's whole
sign-off run 25 and the top's 18; the target took 58 minutes, with the
partition's ``--release`` run beside it from the end of the build. It ended
with this summary (figure lines shortened)::

  Sign-off summary
    dmu_stripe     SIGNOFF PASS dmu_stripe: 31 passed; not applicable: frozen, rebuilt, levels (31 PASS, 3 N/A)
    dmu_top        SIGNOFF PASS dmu_top: 31 passed; not applicable: frozen, rebuilt, faults (31 PASS, 3 N/A)
    flat-timing    PASS flat_timing: setup WNS 0.108 ns (func slow), hold WNS 0.098 ns (func fast), ...
    clock-skew     PASS clock_skew: clk skew 0.479 ns at corner slow (slow 0.479, fast 0.188), limit 0.600 ns, ...
    scan-enable-timing
                   PASS scan_enable_timing: 17945 of 17945 scan enable pins reached from scan_en in mode shift,
                   setup slack 1.467 ns at u_stripe3/u_core_gate.u_cell/SCE (slow), hold slack 0.144 ns ...
    hold-buffers   PASS hold_buffers: hold buffers dmu_stripe 1.05%, dmu_top 4.80%, block 1.44% of cell area, ...
    utilization    PASS utilization: utilization 52.22%, target 52 +- 1 points
    ir-sum         PASS ir_sum: IR drop of both levels VDD 0.375% (u_stripe3), VSS 0.327% (u_stripe0), limit 1.6% per rail
    tap-currents   PASS tap-currents: 10 taps and every TopVia2 array within the kit's limits at 1.25 times ...
    supply-taps    PASS supply-taps: 10 taps reach the south edge on TopMetal2, alternating: ...
    signoff-idle   PASS signoff-idle: both idle power runs passed
    idle-power     PASS idle-power: 6.37 mW idle, 118.89 mW at the workload, 5.4% against 25% (at most 29.72 mW)
    sim-scan       SCAN PASS: every chain flushed 1024 bits end to end
    sim-reset      after all resets: 771 clk cycles checked, 0 with an unknown control output, ...
    sim-mbist      PASS mbist; SRAM  7 (stripe 2, bank 1): fail, first failing address 0xa5; PASS mbist_fault
    sim-tap        PASS tap
    bench-full-frame
                   PASS full_frame: in 110101 ms; pixels checked: 7168000 of 7168000
    bench-stripe   PASS tall_frame, late_row, line_limit, mbist_fault, frame_2056
    prove-mutants  PASS prove-mutants: 17 passed, 0 failed
    commit da8032aeda1cf4703ce6a7702445618c40c0a375
  make signoff: PASS

The top's goals, all judged in the run::

  pass bench_mpixel_per_s 660 (at least 548)        the locked limits, 137 MHz grade
  pass die_area_um2 6.6158e+06 (at most 6.832e+06)
  pass period_clk_ns 6.061 (at most 6.061)
  pass bench_mpixel_per_s 660 (at least 659.9)      the 165 MHz grade
  pass power_mw 118.89 (at most 155)                estimate: typical corner

The partition's goals (die area, and the period at most 6.061 ns) passed.
Sign-off's density rules ran in the drc check of both levels, and the lock
check compared the 16 locked files at both levels, with ``tb/pending``
empty. The record check found every figure within 2% of
``runs/signoff.csv`` and no recorded figure unmeasured.

Every figure of both sign-off reports equals release 1.3's (run record
"Run 21: release 1.3 sign-off") but the bench's: ``bench_mpixel_per_s``
660 for 548, the new ``bench_pixels_per_cycle`` of 4, the bench's run time,
and the top's ``mpixel_per_s_at_clk``, which is gone.

Mutants and coverage with every bench: the partition caught 29 of 30 and 19
of 20 with 99.7% of lines and 99.2% of branches, and by the design's own
bench alone, which binds at a release, 26 of 30 and 18 of 20 with 99.3% and
98.8%; the top caught 27 of 30 and 16 of 20 with 99.5% and 97.9%. These
equal release 1.3's.

GDS digests
-----------

Nothing that builds the layout changed, and both GDS files came out as in
release 1.3::

  31851f8fc4ceacc9c960dc894533bdae7aacefa275762327d0dae01b5c2fd94c  build/dmu_stripe/final.gds
  ec321fae7beba54d0cf7ce140e0339f0a0e281a1f4644abed2edc848a71e3631  build/dmu_top/final.gds

The clone of 1c8bc59 gave the same two digests. The pictures of release 1.3
in ``doc/`` therefore show these layouts.

Global routing of both levels ended one track over the capacity that the
layer adjustments reduce, on one gcell edge, with no edge short of its
physical tracks. The flow's aim of no overflow is missed by that one track
at each level; it stands because the detailed routes of both levels are
clean and sign-off's routing check passes.

signoff run --release
---------------------

Each level's run with the release bars, in a folder of its own::

  signoff run signoff/dmu_stripe.toml --release -j 6 --out DIR/dmu_stripe
  SIGNOFF PASS dmu_stripe: 31 passed; not applicable: frozen, rebuilt, levels   (22 minutes)

  signoff run signoff/dmu_top.toml --release -j 6 --out DIR/dmu_top
  SIGNOFF PASS dmu_top: 31 passed; not applicable: frozen, rebuilt, faults   (20 minutes)

The partition's ran beside ``make signoff`` from the end of the build, and
the top's beside the top's sign-off run, once the partition's report of
``make signoff`` was written.

make handoff
------------

``make handoff`` took 2 minutes 15 seconds and listed 34 files in its
manifest. Each SDC, read back with the hand-off netlist and parasitics,
gave every mode's worst setup and hold slack at every corner within 0.9 ps
of sign-off at the partition and 1.7 ps at the top::

  PASS handoff_slack dmu_stripe: every figure within 10 ps of sign-off
  PASS handoff_slack dmu_top: every figure within 10 ps of sign-off

The 137 MHz grade and the fill
------------------------------

On the build of the 1c8bc59 clone, with the same GDS digests:

- ``signoff run signoff/LEVEL.toml --only slack -D clk_period=7.299``:
  partition +0.935 ns setup and +0.126 ns hold (78 of 78 items), top
  +1.199 and +0.109 (108 of 108); ``CLK_PERIOD=7.299 make flat-timing``:
  +0.727 and +0.098 ns.
- ``make fill-timing-LEVEL``: setup at the slow corner with the fill
  +0.020 ns at the partition and +0.115 ns at the top, hold at the fast
  corner +0.111 and +0.110 ns (estimates: the flow's extraction with the
  fill as grounded metal).

Each equals run 21's figure.

CI
--

``.ci/run`` with an empty HOME passed on clean clones of 1c8bc59 (14
minutes) and of da8032a (14 minutes), each with the lock compared, the
bench of both levels and the full-height frame.

Density windows
---------------

``scripts/density_windows.py`` on the GDS that sign-off's density rules
read at the top (estimates: the kit's deck gives no window's figure) found
the thinnest 800 um windows, all under the notch or at the east edge, at
28.92% on Metal1, 26.46% on Metal2 and 26.76% on Activ, against 25%, as in
release 1.3. It passed.

The extra rules
---------------

``make signoff-extra NUM_THREADS=8`` ran the top's whole sign-off with the
kit's extra DRC rules as well, after ``make signoff`` and beside ``make
handoff``, in 21 minutes. Its drc ran 862 KLayout rules and the density
deck and found no marker, with the partition a black box that its own
report passed::

  SIGNOFF PASS dmu_top: 31 passed; not applicable: frozen, rebuilt, faults

Pictures
--------

``make pictures`` on the release build drew ``doc/dmu_top.png`` and
``doc/dmu_stripe.png`` byte for byte as release 1.3 committed them:

.. image:: ../doc/dmu_top.png
   :alt: Final layout of dmu_top at release 1.3.1

.. image:: ../doc/dmu_stripe.png
   :alt: Final layout of dmu_stripe at release 1.3.1

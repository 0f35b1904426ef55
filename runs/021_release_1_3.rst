Run 21: release 1.3 sign-off
============================

Release 1.3 is commit c528d3c. A clean clone of it, with ``build/`` a link
to an empty folder, was built from the RTL to the filled GDS of both levels
by ``make signoff`` on 15 cores with the flow at four threads, and then ran
``signoff run --release`` on each level and ``make handoff``. The commits
after c528d3c change documents only.

Three earlier candidates ran in another clone, on one build:

- 6eef371 gave the same verdicts as the release, but its recorded top power
  (``runs/signoff.csv``) came from a partial run without a passing
  partition report (5.59 mW where the block draws 118.89 mW). 914c1b5
  records the top's figures again from that build (``signoff run
  signoff/dmu_top.toml --only ... --record``).
- On 914c1b5, ``make signoff`` and both ``--release`` runs gave the
  release's verdicts, and ``make handoff`` stopped at the top's timing
  views::

    Error: views.tcl, 40 views: no rising arrival of clk at u_jtag_reset_sync.stage1$_DFF_PN0_/CLK

  The views' clock tree arc patch, new in this release, took every
  register, and the TAP's have no arrival of clk. bd0a224 takes clk's
  registers alone, leaves out the partitions' clk pins and patches clk's
  arcs only. A first try of the fix also left out the SRAM banks' clock
  pins and moved the partition's min_clock_tree_path arc by 0.318 ns at the
  slow corner. The top's synthesis and floorplan reran on that view, but
  its placement and later stages did not, because their content sums held
  only the floorplan, which a change of timing alone leaves as it was.
  bd0a224 therefore adds the partition's views to the sums of the top's
  timed stages. With it the partition's views came out byte for byte as
  before, and the top's placement, tree, routing and ECO stages reran and
  gave the same final DEF and GDS (SHA-256 b30fef81... and ec321fae...).
- ``make signoff`` on bd0a224 in that clone then failed the own check
  hold-buffers alone: "build/dmu_top/place.def is newer than
  build/dmu_top/final.def, so they come from different runs". The rerun
  placement had rewritten place.def, while the final stage, whose input
  came out the same, had not run again. c528d3c makes
  the check follow the stage chain by the digests in the stages' sums
  instead of the dates (on a copy with route.odb changed by one byte it
  fails with "route.odb is not the input that eco.sum was built from"),
  and the release was built afresh.

The release build's GDS files have the same SHA-256 digests as that
clone's (31851f8f... for the partition, ec321fae... for the top). The fill
timing, the flat run at 7.299 ns, the comparison of the flow with sign-off
and the density windows below ran on that clone's build; the sign-off
timing at 7.299 ns ran on both builds and gave the same figures.

make signoff
------------

The build from the empty folder took 12 minutes, the partition's whole
sign-off run 32 and the top's 20, the partition with the kit's main, extra
and density rules and the top with its main and density rules. The own
checks, the idle power runs, the netlist simulations, the full-height
frame, the partition bench and the proofs ran beside and after them. The
target took 68 minutes, with the partition's ``--release`` run beside it,
and ended with this summary (figure lines
shortened)::

  Sign-off summary
    dmu_stripe     SIGNOFF PASS dmu_stripe: 31 passed; not applicable: frozen, rebuilt, levels
    dmu_top        SIGNOFF OPEN dmu_top (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, faults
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
                   PASS full_frame: in 138652 ms; pixels checked: 7168000 of 7168000
    bench-stripe   PASS tall_frame, late_row, line_limit, mbist_fault, frame_2056
    prove-mutants  PASS prove-mutants: 17 passed, 0 failed
    commit c528d3c6a600adca35916fbe1df8318bf4402f30
  make signoff: FAIL (dmu_top)

The top's one open item is the throughput goal::

  OPEN  goals        4 of 5 items passed, 0 s
        fail bench_mpixel_per_s: 548 (at least 660) [open: testbench fault, not mended
        because the bench is locked: ...]

The locked top bench computes ``mpixel_per_s`` as the pixels of lines 2 to
37 over the cycles that they take, times a fixed 137.0 MHz, so it prints
548.0 at any period (design review, finding B-2). Its 4.00 pixels a cycle
give 660 Mpixel/s at 165 MHz, and sign-off records that figure as
``mpixel_per_s_at_clk`` = 659.96 (6.061 ns is 164.99 MHz). The goal stays
open in ``tb/pending``, and ``make signoff`` counts an OPEN level as a miss.
The period goal (``period_clk_ns`` at most 6.061) and the power goal
(``power_mw`` at most 155.0) passed at the top, and the period goal at the
partition. The lock check compared the locked files at both levels.

Mutants and coverage with every bench: the partition caught 29 of 30 and 19
of 20 (survivors 17 and 106, as in release 1.2) with 99.7% of lines and
99.2% of branches; the top caught 27 of 30 and 16 of 20, with 99.5% of
lines and 97.9% of branches. By the design's own bench alone, which binds at
a release, the partition caught 26 of 30 and 18 of 20 with 99.3% of lines
and 98.8% of branches (its ``--release`` run lists survivors 5, 10, 17, 21,
100 and 106), and the top's figures are the same as above. This paragraph
first gave the figures with every bench as the own bench's; the reports say
otherwise.

Timing at 6.061 ns by class
---------------------------

``scripts/timing_classes.py --every`` on this run's sign-off timing, at the
slow corner, in the at-speed modes (func, capture, mbist, and jtag at the
top), beside the failing classes of run record "Run 19: release 1.2 at
6.061 ns". Each class's worst setup or recovery slack, with the number of
its ends:

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Class
     - Run 19 (ns)
     - Release 1.3 (ns)
     - Worst path in release 1.3
   * - Partition reset in shift and capture
     - -0.617 (143 failing)
     - +1.244 (153 gate enables), +1.338 (3,876 recovery)
     - rst_n to ``u_prefetch.g_slot[0].g_plane[3].u_gate`` GATE
   * - Coefficient distribution to partition 3 (top)
     - -0.666 (8 failing)
     - +1.043 (49)
     - ``u_coef_dist.ld_data[24]`` to ``u_stripe3/ld_data[24]``
   * - Shadow registers and sequencer to the partitions (top)
     - -0.474, -0.358
     - +0.962 or more
     - ``u_stripe2/seq_line_count[1]`` to ``u_line_seq.line_limit[8]``
   * - Pixel pipeline (partition)
     - -0.134 (14 failing)
     - +0.263 (1,438)
     - ``g_channel[0].u_interp.interp_hi_s5[0]`` to
       ``g_channel[0].u_blend.product_s6[21]``
   * - SRAM read (partition)
     - -0.091 (96 failing)
     - +0.183 (96)
     - ``u_bank1.u_macro/A_DOUT[2]`` to ``u_prefetch.g_dout[1].word_q[2]``
   * - SRAM inputs (partition)
     - passed
     - +1.223 (258)
     - ``u_mbist.sram_bist_data`` to ``u_bank2.u_macro/A_BIST_DIN[31]``
   * - BIST compare (partition)
     - passed
     - +1.125 (183)
     - ``bist_start`` to ``u_mbist.start_q``
   * - Partition output ports
     - passed
     - +0.316 (86)
     - ``u_cfg.g_curve[63].curve_q[0]`` to ``scan_out[2]``
   * - Partition outputs to the top's pins (top)
     - passed
     - +0.490 (152)
     - ``u_stripe0/pix_out_data[16]`` to ``pix_out_data[16]``
   * - Top's lockup latches on the chains (top)
     - passed
     - +0.608 (24)
     - ``u_mbist_seq.stripe_done_seen[2]`` to ``scan_lockup_18_0``

The partition's worst check is the SRAM read, which the bank's early clock
answers: the bank's clock pins now arrive at 2.72 to 3.02 ns at the slow
corner against the partition's flip-flops at 3.04 to 3.30 ns. The top's
worst is a pixel output of partition 0, which leaves the partition 2.46 ns
after its clock pin and crosses the top's port buffer, a delay cell since
hold repair, and a hold buffer to the pin (0.33 and 0.73 ns).

Flat timing across the hierarchy (``make flat-timing``, both levels' final
netlists with the flow's parasitics scaled per corner), every mode at the
slow and fast corners: setup +0.108 ns (func, slow, from partition 3's
``u_cfg.g_curve[63].curve_q[0]`` to ``scan_out[17]``),
hold +0.098 ns (func, fast); across the partitions' ports +0.108 and
+0.183 ns.

The 137 MHz grade
-----------------

The same layouts timed by sign-off at 7.299 ns (``signoff run
signoff/LEVEL.toml --only slack -D clk_period=7.299 --out DIR``), every mode
at the slow, typical and fast corners, and flat (``CLK_PERIOD=7.299 make
flat-timing``):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Worst slack (ns)
     - 165 MHz (6.061 ns)
     - 137 MHz (7.299 ns)
     - Release 1.2 at 137 MHz
   * - Partition setup / hold
     - +0.183 / +0.126
     - +0.935 / +0.126
     - +0.621 / +0.067
   * - Top setup / hold
     - +0.490 / +0.109
     - +1.199 / +0.109
     - +0.572 / +0.067
   * - Flat setup / hold
     - +0.108 / +0.098
     - +0.727 / +0.098
     - +0.503 / +0.043

The partition's run at 7.299 ns passed 78 of 78 items in 110 s and the
top's 108 of 108 in 83 s; the flat run took 33 s.

Flow against sign-off
---------------------

The flow's last timing, at the end of its ECO stage, every mode at the slow
and fast corners on its own extraction with sign-off's capacitance scales
and via resistance:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Level
     - Flow, setup / hold (ns)
     - Sign-off (ns)
     - Difference (ns)
   * - dmu_stripe
     - +0.171 / +0.118
     - +0.183 / +0.126
     - 0.012 / 0.008
   * - dmu_top
     - +0.364 / +0.109
     - +0.490 / +0.109
     - 0.126 / 0.000

The partition's difference is the flow's and sign-off's extraction. The
top's lies in the port budgets: the constraints give the ports' delays
against the mean clock arrival at the registers through a reference pin
(``at_mean_arrival``), which is chosen when the constraints are read. The
flow reads them before the extracted parasitics, so it picks
``u_line_seq.discard_count[28]`` (3.290 ns at the slow corner, with
0.126 ns of common-path credit), where sign-off picks
``u_shadow_regs.curve[47][5]`` (3.507 ns, no credit). On the worst output,
``pix_out_data[16]``, the flow reads +0.394 ns and sign-off +0.490 ns. The
flow is thus the more pessimistic at the top, by 0.1 ns on port paths, and
repairs them beyond what sign-off needs.

Fill timing
-----------

``make fill-timing-LEVEL`` extracts the final layout with and without the
level's fill as grounded metal, every mode, on the flow's extraction
(estimates; grounded fill couples more than floating fill, so this bounds
its effect):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - Setup, slow, no fill
     - Setup, slow, filled
     - Hold, fast, no fill
     - Hold, fast, filled
   * - dmu_stripe
     - +0.175
     - +0.020
     - +0.118
     - +0.111
   * - dmu_top
     - +0.368
     - +0.115
     - +0.109
     - +0.110

Both stay at or above 0 with the fill, so the fill keeps no distance from
any net. The partition's 20 ps are thin.

Power and energy per pixel
--------------------------

Sign-off's power at the full-rate workload, typical corner, on the bench's
activity at 6.061 ns (estimates), by kind (``scripts/power_breakdown.py`` on
this run's reports; release 1.2's figures from run record "Run 17: release
1.2 sign-off"):

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Kind (mW)
     - Partition 1.2
     - Partition 1.3
     - Top's own 1.2
     - Top's own 1.3
   * - Clock tree (buffers and clock gates)
     - 4.17
     - 4.61
     - 2.22
     - 2.39
   * - Clock pins of registers
     - 6.81
     - 7.97
     - 1.20
     - 1.39
   * - Other sequential
     - 4.66
     - 5.52
     - 0.42
     - 0.46
   * - Combinational
     - 7.34
     - 8.76
     - 1.01
     - 1.34
   * - SRAMs
     - 1.26
     - 1.46
     -
     -
   * - Total, with leakage
     - 24.25
     - 28.33
     - 4.85
     - 5.59

The block draws 118.89 mW at the workload, against the goal of 155.0 mW,
which sign-off's goals check judged, and 101.83 mW in release 1.2 at
137 MHz. The clock alone would scale every dynamic term by 165/137 = 1.204
(122.6 mW). The increase by cause:

- the clock frequency, on every dynamic term: +20.4%;
- fewer clk cycles do work in the bench's run: the coefficient loads take
  the same 6.6 us at 100 MHz, so the frame start pause grows from 904 to
  1,085 cycles and the run from 28,560 to 29,145 cycles (+2.0%), and the
  gated core clocks stop for a larger share of them;
- the partition's clock tree rose 10.5%, less than the clock; its cells
  changed too, since each bank now hangs on one buffer and the leaf buffers
  that this emptied were removed;
- the top's combinational power rose 33%: repair at 6.061 ns in every mode
  on the corner's parasitics gave the top's long wires larger repeaters,
  and its cell area grew from 206,836 to 214,618 um2 (+3.8%); the
  partition's from 455,609 to 458,588 um2 (+0.7%).

Energy: per pixel at the throughput, 118.89 mW over 660 Mpixel/s is
180.1 pJ, against release 1.2's 185.8 pJ (101.83 mW over 548 Mpixel/s).
Over the whole workload run, which moves the same pixels, the energy is
118.89 mW x 29,145 x 6.061 ns = 21.00 uJ against 101.83 mW x 28,560 x
7.299 ns = 21.23 uJ (-1.1%); the rest of the per-pixel difference is the
larger share of gated cycles in the run at 165 MHz. These are estimates:
typical corner, activity from the bench's run without cell delays.

Idle power, on the window from 229,000 to 245,000 ns of the bench's mbist
run at 6.061 ns (``make signoff-idle``): 6.37 mW for the block, 5.4% of the
workload's against the limit of a quarter (release 1.2: 5.60 mW, 5.5%).

IR drop and taps
----------------

``make ir-sum`` and ``make tap-currents`` on this run's reports, at the
workload's power (estimates: typical corner):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Partition drop, VDD / VSS (limit 0.7%)
     - 0.17% / 0.16%
     - 0.229% / 0.232%
   * - Top's worst cell, VDD / VSS (limit 0.9%)
     - 0.37% / 0.24%
     - 0.302% / 0.273%
   * - Sum at the worst partition, VDD / VSS (limit 1.6%)
     - 0.30% / 0.25%
     - 0.375% (u_stripe3) / 0.327% (u_stripe0)
   * - Most loaded tap at 1.25 times the power (limit 16 mA/um)
     - 26.1 mA, 1.09 mA/um
     - 30.5 mA, 1.27 mA/um
   * - Most loaded TopVia2 array (limit 10 mA a cut)
     - 0.43 mA a cut
     - 0.50 mA a cut

The partitions draw 17% more current, and their own drop rose with it. The
top's worst VDD cell is now a clock buffer in the corridor above
``u_stripe1`` (``clkbuf_2_0_0_clk``, 3.63 mV), where release 1.2's lay in
the corridor under the notch.

Density
-------

Sign-off's drc ran the kit's density deck on both filled GDS files, and
every rule passed, the 800 um windows included. Its global figures:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18

   * - Layer
     - Partition
     - Top, inside the L
     - Minimum
   * - Activ
     - 35.79%
     - 38.45%
     - 35%
   * - GatPoly
     - 24.07%
     - 21.26%
     - 15%
   * - Metal1
     - 41.91%
     - 39.89%
     - 35%
   * - Metal2 to Metal5
     - 37.52% to 40.72%
     - 38.55% to 39.91%
     - 35%
   * - TopMetal1, TopMetal2
     - 35.46%, 30.31%
     - 35.63%, 46.14%
     - 25%

The kit's deck reports no window's figure, so ``scripts/density_windows.py``
measured the top's 800 um windows on the GDS that sign-off checked, placed
as the deck places them (estimates; 2 minutes a layer). The thinnest lie
under the notch: x 4,800 to 5,600 um on Metal2 (26.46%), Metal3 (27.26%),
Metal4 (28.23%) and Metal5 (28.34%), and at the east edge, x 5,428 to
6,228 um, on Activ (26.76%) and Metal1 (28.92%, release 1.2: 25.25%), all
against 25%. The script ended with FAIL because its one limit of 25% was
applied to GatPoly too (16.75% in its thinnest window), whose only rule is
the global one of 15%.

make handoff
------------

``make handoff`` took two and a half minutes and wrote 34 files and the
manifest. Each SDC, read back with the hand-off netlist and parasitics, gave
every mode's worst setup and hold slack at every corner within 0.9 ps of
sign-off at the partition and 1.7 ps at the top::

  PASS handoff_slack dmu_stripe: every figure within 10 ps of sign-off
  PASS handoff_slack dmu_top: every figure within 10 ps of sign-off

The top's timing views give its own clk flip-flops' latency as the clk
pin's clock tree arcs (3.178 to 3.411 ns at the slow corner), and keep the
arcs of coef_clk and jtag_tck as the timer wrote them.

signoff run --release
---------------------

Each level's run with the release bars, in a folder of its own beside
``make signoff``::

  signoff run signoff/dmu_stripe.toml --release -j 7 --out DIR/dmu_stripe
  SIGNOFF PASS dmu_stripe: 31 passed; not applicable: frozen, rebuilt, levels   (27 minutes)

  signoff run signoff/dmu_top.toml --release -j 7 --out DIR/dmu_top
  SIGNOFF FAIL dmu_top (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, faults   (19 minutes)

The top fails on the throughput goal alone, since ``--release`` lets no
item stay open. ``make signoff-extra`` ran the top's whole sign-off with
the kit's extra DRC rules as well on the same layout (its GDS digest equal)
in 40 minutes. Its drc ran 862 rules and the density deck and found no
marker, and it ended OPEN on the same goal.

CI
--

``.ci/run`` with an empty HOME passed on a clean clone of 6eef371 in 14
minutes, of 914c1b5 in 15 and of bd0a224 in 16, each with the locked bench
and the full-height frame. c528d3c changes only the hold-buffer check,
which CI doesn't run.

Pictures
--------

``make pictures`` drew both final layouts from the release build, and the
README and the integration guide show them:

.. image:: ../doc/dmu_top.png
   :alt: Final layout of dmu_top at release 1.3

.. image:: ../doc/dmu_stripe.png
   :alt: Final layout of dmu_stripe at release 1.3

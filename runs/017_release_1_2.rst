Run 17: release 1.2 sign-off
============================

Release 1.2 is commit 2f291bd. A clean clone of the repository, with
``build/`` an empty folder, was built from the RTL to the filled GDS of both
levels, and then ran ``make signoff``, ``make signoff-extra``, ``make
handoff`` and ``signoff run --release`` on each level, on 15 cores with the
flow at four threads. The build and the partition's sign-off run started on
commit a976d7d; the commits after it up to the release change the recorded
top figures (``runs/signoff.csv``) and documents only, which no stage or
partition check reads.

make signoff
------------

The partition's whole sign-off run took 44 minutes, with the kit's main,
extra and density rules, and the top's 36, with its main and density rules.
The own checks, the idle power runs, the netlist simulations, the full-height
frame, the partition bench and the proofs ran beside and after them. The
target ended with this summary (figure lines shortened)::

  Sign-off summary
    dmu_stripe             SIGNOFF PASS dmu_stripe: 31 passed; not applicable: frozen, rebuilt, levels (31 PASS, 3 N/A)
    dmu_top                SIGNOFF OPEN dmu_top (not signed off): 30 passed; open: drc; not applicable: frozen, rebuilt, faults (30 PASS, 1 OPEN, 3...
    flat-timing            passed
                           PASS flat_timing: setup WNS 0.503 ns (func slow), hold WNS 0.043 ns (func fast), across partitions setup 0.503 hold 0.04...
    clock-skew             passed
                           PASS clock_skew: clk skew 0.411 ns at corner slow (slow 0.411, fast 0.182), limit 0.600 ns, over 16997 flip-flop clock p...
    hold-buffers           passed
                           PASS hold_buffers: hold buffers dmu_stripe 0.66%, dmu_top 1.78%, block 0.78% of cell area, limit under 8%
    utilization            passed
                           PASS utilization: utilization 51.98%, target 52 +- 1 points
    ir-sum                 passed
                           PASS ir_sum: IR drop of both levels VDD 0.295% (u_stripe3), VSS 0.246% (u_stripe0), limit 1.6% per rail
    tap-currents           passed
                           PASS tap-currents: 10 taps and every TopVia2 array within the kit's limits at 1.25 times the workload's power
    supply-taps            passed
                           PASS supply-taps: 10 taps reach the south edge on TopMetal2, alternating: VDD at 10.56, VSS at 679.68, VDD at 1371.36, V...
    signoff-idle           passed
                           PASS signoff-idle: both idle power runs passed
    idle-power             passed
                           PASS idle-power: 5.60 mW idle, 101.83 mW at the workload, 5.5% against 25% (at most 25.46 mW)
    sim-scan               passed
                           SCAN PASS: every chain flushed 1024 bits end to end
                           PASS scan: in 2 s
    sim-reset              passed
                           after all resets: 691 clk cycles checked, 0 with an unknown control output, 800 output pixels, 0 of them unknown
                           PASS reset: in 2 s
    sim-mbist              passed
                           PASS mbist: in 2 s
                           SRAM  7 (stripe 2, bank 1): fail, first failing address 0xa5
                           PASS mbist_fault: in 2 s
    sim-tap                passed
                           PASS tap: in 3 s
    bench-full-frame       passed
                           PASS full_frame: in 158592 ms
                           pixels checked: 7168000 of 7168000
    bench-stripe           passed
                           PASS tall_frame: in 3415 ms
                           PASS late_row: in 101 ms
                           PASS line_limit: in 67 ms
                           PASS mbist_fault: in 80 ms
                           PASS frame_2056: in 6735 ms
    prove-mutants          passed
                           PASS prove-mutants: 17 passed, 0 failed
    commit 2f291bdf94491758f5c382681a4daf06c175b294
  make signoff: FAIL (dmu_top)

The partition signs off. The top's run is OPEN: every check passes but drc,
whose five failing items are the density rows of ``tb/pending`` and nothing
else::

  OPEN  drc          3 of 8 items passed, 2165 s
        fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' ...
        fail rule/M2Fil.h: 1 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio ...
        (and M3Fil.h, M4Fil.h, M5Fil.h on the same window)

The kit's density report of the top, inside its L of 6,278,334 um2, gives
Activ 34.82% (11,385 um2 short of 35%), and the one flagged window, x 4,800 to
5,600 um and y 262 to 1,062 um, reaches into the notch and holds 31.7% to
32.3% of its 467,632 um2 inside the L on Metal2 to Metal5. The pending rows
were written before this run with the figures of run 16 and now give these.
``make signoff`` counts an OPEN level as a miss and so ended with FAIL.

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

Idle power, on the window from 248,000 to 264,000 ns of the bench's mbist
run (``make signoff-idle``):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Level (mW)
     - Release 1.1
     - Release 1.2
   * - One partition
     - 18.50
     - 0.67
   * - Top's own cells
     - 17.52
     - 2.91
   * - Block
     - 91.53
     - 5.60

The block's idle power is 5.5% of its workload power, against the limit of a
quarter (``make idle-power``). What stays clocked while idle is the top's tree
to the partitions and its ungated flip-flops, and in each partition the root
clock gate, the tree to the registers on the free clock and their clock pins.

make handoff
------------

The hand-off took four and a half minutes and wrote every view and the
manifest. Each SDC, read back with the hand-off netlist and parasitics, gave
every mode's worst setup and hold slack at every corner within 0.5 ps of
sign-off at the partition and 0.0 ps at the top::

  PASS handoff_slack dmu_stripe: every figure within 10 ps of sign-off
  PASS handoff_slack dmu_top: every figure within 10 ps of sign-off

Timing
------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Partition setup / hold at sign-off (ns)
     - +0.541 / +0.036
     - +0.621 / +0.067
   * - Top setup / hold at sign-off (ns)
     - +0.821 / +0.065
     - +0.572 / +0.067
   * - Flat setup / hold across the hierarchy (ns)
     - +0.306 / +0.030
     - +0.503 / +0.043
   * - Flat skew of clk, slow / fast (ns; limit 0.6)
     - 0.318 / 0.132
     - 0.411 / 0.182
   * - Partition clock slew, typical (ps; limit 150)
     - 64.7
     - 102.2
   * - Hold buffers (share of cell area; limit 8%)
     - 0.71%
     - 0.78%

The margins that release 1.2 gives up are the top's setup slack (0.25 ns),
the flat skew (0.09 ns more, 0.19 ns below the limit), the partition's clock
slew (37 ps more, 48 ps below the limit) and 0.07 points of hold buffers. The
top's worst setup path runs from ``u_coef_dist.ld_data[15]`` to partition
3's ``ld_data[15]`` pin, and its worst hold path from the FIFO's read pointer
into a BIST result register's scan input. Flat across the hierarchy the worst
setup path runs from partition 2's loader buffer to the ``scan_out[13]``
port. Every mode's slack is above +0.10 ns at the slow corner at
both levels and flat.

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

- The top does not sign off: its five density rows stay open, so ``make
  signoff`` ends with FAIL on the top, and ``signoff run --release``, which
  allows no open item, failed there on them alone, with its 30 other checks passing (59
  minutes). The partition's release run passed
  (SIGNOFF PASS, 49 minutes).
- Glitch power is not counted by sign-off, and the power figures rest on the
  typical corner alone.
- Sign-off's timing reads the database, which holds no fill; the fill's
  effect above comes from the flow's own timer.
- ``.ci/run`` passed with an empty HOME in a clean clone of commit f61a8b1,
  which changes only documents after 2f291bd, in 26.9 minutes on the loaded
  machine.
- ``make signoff-extra`` (the top's whole sign-off with the kit's extra DRC
  rules, its own output folder) ran beside the release runs. Its drc took 87
  minutes and found no marker on any of the main deck's 590 rule categories
  or the extra decks' 272, and only the same five density items (OPEN).
  Every check before its drc passed, 30 of them, gatesim included. Its
  mutants check was still running when this record was written, so the
  run's final verdict is not recorded; the top's ``make signoff`` run, on
  the same RTL, passed its mutants check.

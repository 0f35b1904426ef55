Run 14: clock gating of the partition
=====================================

The partition was gated for release 1.2, whose target is 15% less power for
the block at the full-rate workload (151.4 mW to at most 128.7 mW) with
nothing else changed. The gates are described in the specification's section
"Power management". Every figure below comes from ``signoff run`` on layouts that
``make gds-dmu_stripe`` built from the RTL on four threads: the layout of
release 1.1 (commit 3d85950) before, and the working tree's after. Power is
sign-off's estimate at the typical corner, from the netlist simulation of the
workload.

Power at the workload
---------------------

The workload is the top bench's ``workload`` run, from which sign-off takes
the activity of ``u_stripe0`` (``signoff run signoff/dmu_stripe.toml --only
power``). The breakdown is ``scripts/power_breakdown.py``'s.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Kind (mW)
     - Release 1.1
     - Gated
     - Change
   * - Clock tree
     - 7.206
     - 6.086
     - -1.120
   * - Clock pins of registers
     - 11.753
     - 6.968
     - -4.785
   * - Other sequential
     - 6.061
     - 4.526
     - -1.535
   * - Combinational
     - 7.129
     - 7.323
     - +0.194
   * - SRAMs
     - 1.274
     - 1.264
     - -0.010
   * - Total, with leakage
     - 33.43
     - 26.17
     - -7.26 (-21.7%)

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Unit (mW)
     - Release 1.1
     - Gated
   * - Clock tree (buffers and gates)
     - 6.954
     - 5.656
   * - Synthesis and repair cells
     - 7.131
     - 7.338
   * - Plane interpolator
     - 4.337
     - 4.124
   * - Stripe control and input buffer
     - 4.019
     - 1.598
   * - Crosstalk mix
     - 3.384
     - 2.498
   * - Node prefetch
     - 2.692
     - 1.700
   * - Gray-level blend
     - 1.964
     - 1.413
   * - Node-row SRAM banks
     - 1.274
     - 1.264
   * - Coefficient loader
     - 0.707
     - 0.176
   * - MBIST engine
     - 0.552
     - 0.011
   * - Stripe configuration
     - 0.400
     - 0.382
   * - Reset synchronizer
     - 0.013
     - 0.013

The registers that the breakdown counted as clocked on 90% of the cycles
while changing on under 1% of them went from 312 (1.735 mW of clock-pin
power) to 40 (0.221 mW). Of those 40, 23 are the configuration port's
address and data pin registers, which stay on clk (see below), and the rest
are single pin, output and control registers on clk.

If the top's 17.7 mW is unchanged, four gated partitions give a block of
about 122.4 mW, 19% below release 1.1 (estimate: typical corner, the top not
rebuilt).

Idle power
----------

The top bench's ``mbist`` run ends with a long stretch in which only the TAP
works: its last frame has drained and no coefficient word is sent. A probe
bound into the RTL simulation found the last pixel, node-row word,
configuration write, sequencing event and BIST activity of every stripe at
247,605 ns and the end of the run at 264,469 ns. A scratch configuration
outside ``signoff/``, a copy of ``signoff/dmu_stripe.toml`` with::

  [power]
  mode = "func"
  workload = "test=mbist"
  from_ns = 248000
  to_ns = 264400

gave the partition's power over that window of 16.4 us (2,247 cycles):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Kind (mW)
     - Release 1.1
     - Gated
   * - Clock tree
     - 6.894
     - 0.638
   * - Clock pins of registers
     - 11.549
     - 0.284
   * - Other sequential
     - 0.054
     - 0.001
   * - Total, with leakage
     - 18.50
     - 0.93

Idle power is 3.6% of the workload's, against the limit of a quarter. What
stays is the tree to the registers on clk and the core gate, and the clock
pins of those 48 registers: the pin registers of the configuration port take
0.142 mW of it.

Function
--------

``make bench``: all 11 runs passed. ``make bench-stripe``: all 5 runs passed,
the 2,056-line frame among them. ``make prove-mutants``: 13 passed, 0 failed,
with the new proofs ``core_clock_gate`` (8 s) and the BIST engine's gate in
``mbist_engine_flags``, each with a control that failed as it must.
``make bench-full-frame``: 7,168,000 of 7,168,000 pixels checked, in 113 s.
``signoff run signoff/dmu_stripe.toml --only design,bench,coverage,mutants``
passed every item::

  mutants all      29 of 30 caught (96.7%; 26 of 30, 86.7%, by the design's own bench alone)
  mutants control  19 of 20 caught (95%; 90% by the design's own bench alone), 5 proved equivalent, 2 set aside
  coverage         lines 99.7% (662 of 664), branches 99.6% (237 of 238)

Two mutants survived. One is release 1.1's: a prefetch slot whose landed flag
is not cleared. The other is new: the core gate's ``!reset_n`` term stuck at
1, which keeps the core gate open in every cycle. It changes power alone, and
no output, but the check's proof on the whole partition did not decide it in
its time, and the testbenches, which may not be changed, cannot see it.

Timing
------

``signoff run signoff/dmu_stripe.toml --only timing`` failed one item in two
modes::

  setup/func/slow_1p08V_125C      +0.915 ns  seq_line_limit[7] to u_ctrl.u_limit_gate.u_cell/GATE
  setup/shift/slow_1p08V_125C     +0.276 ns  rst_n to u_prefetch.g_slot[3].g_plane[3].u_gate.u_cell/GATE
  hold/func/fast_1p32V_m40C       +0.077 ns  u_loader.write_data[23] to u_bank1.u_macro/A_DIN[23]
  recovery/shift/slow_1p08V_125C  -0.111 ns  rst_n to u_cfg.g_xtalk_channel[1].g_xtalk_band[6].xtalk_q[8]/RESET_B,
                                             8 of 3876 endpoints
  recovery/capture/slow_1p08V_125C  the same

Setup is above +0.10 ns in every mode, and the clock gate checks pass. The
miss is the bound of rst_n to one clk period in the scan modes, where the
reset synchronizer is bypassed. The constraint's input delay counts from the
mean clock arrival at the registers, and that reference moved from 2.25 ns
(release 1.1, a CURVE register) to 2.92 ns (a node cache register), since
most registers now sit behind two gates. The reset net itself is as fast as
before: 4.12 ns from the pin to the worst RESET_B against 4.25 ns at release
1.1. The flow repairs timing in mode func only, where this path is not
timed, so nothing shortens the net for the scan modes. The miss stands in
``signoff/pending``.

The mean clock arrival at the partition's registers grew by about 0.67 ns at
the slow corner, so the clock insertion delays of the specification's table,
measured flat on release 1.1, no longer hold for this layout. The top and the
flat skew check (``make clock-skew``) were not run on it.

Area
----

Synthesis gave 21,733 cells (21,054 at release 1.1) and 512,242 um2 (509,695),
with 3,876 registers (4,012). The flow sized the die at 1,552.8 x 782.5 um,
1,215,003 um2 against the goal of 1,226,000 um2, and routed it with no
overflow and no violation: 26,448 placed cells (26,019), 469,106 um2 of cells
without fill (467,266) and 51.64% utilization.

Not run
-------

The whole sign-off run of the partition, ``make signoff`` and the top were
not run on this layout, nor the netlist simulations, the full-height frame
and the equivalence check.

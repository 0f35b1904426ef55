Run 10: power breakdown of release 1.1
======================================

Release 1.1 had never been looked at for power. Its sign-off run (run 9)
gives 151.4 mW at the full-rate workload at the typical corner, of which the
four partitions take 133.7 mW, 33.4 mW each. This record splits that figure
and measures the block's idle power, as the basis of the power plan in the
specification's "Power management" section.

Method
------

``scripts/power_breakdown.py`` reads sign-off's per-instance power table
(``power/instances.tsv``) and the activity it was computed with
(``activity/activity.tcl``) from the sign-off folders of run 9. It sorts each
instance by kind and by unit of the specification. The units come from the
instances' hierarchical names. Synthesis flattens the design, so
combinational cells and the repair buffers keep no unit's name and stand as
"unattributed". The clock-pin share of a register is an estimate: each cell
type's energy per clock edge is taken from the registers of that type whose D
and Q never toggle (21.5 fJ for ``sg13g2_sdfrbpq_1``), times each register's
own clock-pin activity. All figures are at the typical corner from Liberty
and extracted parasitics, without glitches, so they are estimates.

Idle power was measured in the same way on a window of the bench's
``mbist`` run, from 248,000 to 264,000 ns. In that window the last frame has
drained, the configuration is loaded, no pixel is valid and no coefficient
word is offered, and only the TAP works, for 2,192 clock cycles, nearly seven
line times. ``signoff/dmu_stripe_idle.toml`` and ``signoff/dmu_top_idle.toml``
hold the window, and ``make signoff-idle`` runs them with ``--only power``.

Workload
--------

.. list-table:: By kind, mW and share of the block's 151.4 mW
   :header-rows: 1
   :widths: 34 22 22 22

   * - Kind
     - One partition
     - Top's own cells
     - Block
   * - Clock tree (buffers and clock gates)
     - 7.21
     - 6.98
     - 35.8 (23.6%)
   * - Clock pins of registers
     - 11.75
     - 9.46
     - 56.5 (37.3%)
   * - Other sequential
     - 6.06
     - 0.13
     - 24.4 (16.1%)
   * - Combinational
     - 7.13
     - 1.13
     - 29.6 (19.6%)
   * - SRAMs
     - 1.27
     - 0
     - 5.1 (3.4%)
   * - Leakage
     - 0.006
     - 0.003
     - 0.03 (0.0%)
   * - Total
     - 33.43
     - 17.70
     - 151.4

.. list-table:: By unit, mW (tree: the clock gates that the unit holds)
   :header-rows: 1
   :widths: 40 12 14 14 12 8

   * - Unit
     - Tree
     - Register clock
     - Register other
     - Comb. and SRAM
     - Total
   * - Partition: clock tree
     - 6.95
     -
     -
     -
     - 6.95
   * - Partition: unattributed logic
     -
     -
     -
     - 7.13
     - 7.13
   * - Partition: plane interpolator
     -
     - 3.04
     - 1.30
     -
     - 4.34
   * - Partition: stripe control and input buffer
     - 0.02
     - 2.70
     - 1.31
     -
     - 4.02
   * - Partition: crosstalk mix
     -
     - 2.23
     - 1.16
     -
     - 3.38
   * - Partition: node prefetch
     - 0.04
     - 1.14
     - 1.52
     -
     - 2.69
   * - Partition: gray-level blend
     -
     - 1.33
     - 0.64
     -
     - 1.96
   * - Partition: node-row SRAM banks
     -
     -
     -
     - 1.27
     - 1.27
   * - Partition: coefficient loader, MBIST engine, configuration
     - 0.20
     - 1.32
     - 0.15
     -
     - 1.66
   * - Top: clock tree
     - 6.98
     -
     -
     -
     - 6.98
   * - Top: shadow registers
     -
     - 5.02
     - 0.01
     -
     - 5.04
   * - Top: coefficient FIFO, distributor and packet parser
     -
     - 2.28
     - 0.11
     -
     - 2.39
   * - Top: MBIST sequencer, line sequencer, TAP
     -
     - 2.01
     -
     -
     - 2.01
   * - Top: unattributed logic
     -
     -
     -
     - 1.13
     - 1.13

Every pipeline register of the partition carries random gray levels at one
pixel a clock, so its Q changes on about 45% of the cycles: the pixel path
is busy in the workload, and gating it would save little there. The clock
network is another matter. It takes 92 mW of the block's 151 mW: the trees'
buffers 36 mW and the registers' clock pins 57 mW. Two parts of it do no
work:

- Registers clocked on every cycle while their value does not change: 312 in
  each partition (1.7 mW of clock-pin power; MBIST engine, loader row
  numbers, control line counters and limits, configuration staging) and
  1,409 of the top's 2,039 (7.5 mW; shadow registers 970, MBIST results and
  snapshot, discard counters, FIFO storage, skid data). They are named by
  ``scripts/power_breakdown.py``, which lists each group whose clock pin
  toggles on at least 90% of the cycles and whose Q changes on fewer than
  1%. The longest entries::

    dmu_top   u_mbist_seq.bist_result            108 bits   0.636 mW
    dmu_top   u_mbist_seq.status_snapshot         72 bits   0.424 mW
    dmu_top   u_line_seq.discard_count            64 bits   0.377 mW
    dmu_top   u_coef_dist.skid_data               30 bits   0.141 mW
    dmu_top   u_shadow_regs.xtalk[*], ...        970 bits   5.02 mW
    dmu_stripe u_loader.row_number                27 bits   0.149 mW
    dmu_stripe u_mbist.compare_addr               24 bits   0.141 mW
    dmu_stripe u_mbist.bist_fail_addr             24 bits   0.141 mW

- The partition's clock tree has 2,082 cells and 18 levels for 4,018 sinks.
  The tree builder kept leaf clusters within 60 um and cells within 151 um
  of each other and aimed at a 0.10 ns slew, so 337 of its cells drive a
  single sink and 338 drive two, and the clock reaches the registers 2.1 ns
  after the partition's pin. 724 of its cells toggle on every cycle.

Idle
----

.. list-table:: Idle power of release 1.1, mW
   :header-rows: 1
   :widths: 40 20 20 20

   * - Level
     - Workload
     - Idle
     - Idle share
   * - One partition
     - 33.43
     - 18.50
     - 55%
   * - Top's own cells
     - 17.70
     - 17.52
     - 99%
   * - Block
     - 151.41
     - 91.53
     - 60%

In the idle window the partition's power is all clock: 6.89 mW in the tree
and 11.55 mW on the registers' clock pins, and no data moves. Nothing in
release 1.1 stops a clock when there is no work, apart from the
configuration and node-cache gates, which are closed most of the time in
both windows.

Not run
-------

Glitch power is not counted by sign-off and was not estimated. The
unattributed combinational power was not split by unit.

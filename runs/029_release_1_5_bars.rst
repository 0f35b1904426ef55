Run 29: release 1.5 bars, hand-off and mutants
===============================================

Release 1.5's layouts of run 28 were taken through the release work that run
28 left open: the partition's survivors of sign-off's mutants check, the
sign-off of both levels with the release bars, the hand-off views and the
top's sign-off with the kit's extra DRC rules. The runs used the clean clone
of run 28 (commit a2b8d39 and its build), brought to the commits of this
record. None of these commits changes the RTL, the constraints or a layout
stage, so every layout, netlist and parasitic file is run 28's.

Mutant survivors
----------------

With the release bars only the design's own bench (the top bench) counts.
Run 28's draw left five survivors in the partition, so 25 of 30 were caught
(83.3%, at least 85%). Each survivor had three attempts at the block's
ports. Every attempt ran on the mutated partition netlist of this record's
``--release`` run, with the probe runs of ``tests/probes/mutant_probe.patch``
added to a copy of the top bench, which also hashes every output port in
every clk cycle::

  python3 scripts/mutant_probe.py --mutants DIR/dmu_stripe-repair/mutants --work WORK \
    --numbers 5 10 17 22 27 26 --expect-caught 26 --tests workload vectors reset_clk reset_coef \
    reset_jtag frames late_rows blanking mbist backpressure held_stripe black_level \
    probe_late_rows probe_late_rows_gaps probe_cfg_reset probe_bist_reset
  mutant 5: every run passed with the unmutated trace
  mutant 10: every run passed with the unmutated trace
  mutant 17: every run passed with the unmutated trace
  mutant 22: every run passed with the unmutated trace
  mutant 27: every run passed with the unmutated trace
  mutant 26: seen in late_rows (PASS, trace differs), blanking (FAIL, trace differs)
  PASS mutant_probe: 112 runs, every test passed on the unmutated design

Mutant 26 (LINES bit 9 stuck at 1 in the prefetch), which the bench catches,
is the probe's control. Naming mutant 27 with ``--expect-caught`` made the
probe fail, as it must.

.. list-table::
   :header-rows: 1
   :widths: 18 27 55

   * - Survivor
     - Cause
     - Attempts and results
   * - 5: BIST compare address bit 1 stuck at 1; 10: bank 2's BIST address
       bit 4 inverted; 22: BIST write enable stuck at 1
     - Each changes nothing while every SRAM cell is sound. A March on a
       permuted address order passes, a wrong compare address is only
       recorded on a failing read, and with the write enable held a read is
       a write-through of the expected word.
     - (1) ``probe_bist_reset``: rst_n 100, 600, 1,100, 1,600, 2,100 and
       2,500 cycles into a run, one in each March element, then a whole run
       and a 16-line frame: same trace. (2) The stuck-cell model: the top
       bench's result test now also plants a cell at address 0xA5 of bank 2
       in stripe 1. Built with the model (``--fault-model``, as ``make
       repair-bench`` builds it), ``mbist`` and ``bist_result_reset`` fail on
       all three. Sign-off refuses the model's bind in the design's bench and
       builds it without the model. (3) The trace of all twelve bench runs
       and four probes: same as the unmutated design's.
   * - 17: ``pop_one || pop_two`` stuck at 0 in the landed-flag clear of the
       prefetch's slot ring
     - The draw hits the clear of slot 3 alone, which then stays set after
       slot 3 is given back as the head. At a block-row boundary slot 3
       holds column 40, which the line's last give-back clears as the head's
       neighbour. Elsewhere the prefetch refills the slot before the pixel
       side reaches it (specification, "Depth and schedule").
     - (1) ``probe_late_rows``: the row of every block-row boundary of a
       48-line frame held on every stripe until the line's first pixel is
       held. (2) ``probe_late_rows_gaps``: the same with 30% idle cycles in
       every pixel stream. (3) The trace of all twelve bench runs and four
       probes. Every run passed with the unmutated trace.
   * - 27: LINES never reset
     - A frame starts only once the frame-start copy has written every
       register since the last rst_n, and the copy runs only when every
       stripe holds a start-of-frame pixel. LINES is read only inside a
       frame.
     - ``probe_cfg_reset``: (1) rst_n with clk running once the copy is made
       and the frame waits for its rows; (2) the same with clk stopped
       through rst_n, so that the mutant's LINES keeps the copied 24 lines;
       (3) rst_n in the copy. Each is followed by a frame of the same plan.
       Every run passed with the unmutated trace, as did the twelve bench
       runs.

The second stuck cell lands in the top bench (``eco/repair_bench.patch``).
With the model::

  python3 scripts/mutant_probe.py ... --fault-model --numbers 5 10 17 22 27 --tests mbist bist_result_reset \
    --expect-caught 5 10 22
  BIST: SRAM 5 (stripe 1, bank 2) failed at address a7, expected a5           (mutant 5)
  BIST: SRAM 5 (stripe 1, bank 2) failed at address b5, expected a5           (mutant 10)
  BIST: SRAM 0 (stripe 0, bank 0) passed, expected it to fail at address 5a  (mutant 22)

``make repair-bench`` passed all 15 runs on the unmutated design with the
model. The partition's release bar therefore stays missed at 83.3%, and
release 1.5 is not signed off.

Sign-off with the release bars
------------------------------

Each level's run with the release bars, on the clone's build at commit
51ed923 (the second stuck cell in the bench), in a folder of its own and side
by side::

  signoff run signoff/dmu_stripe_repair.toml --release -j 5 --out DIR/dmu_stripe-repair
  FAIL  mutants      1 of 2 items passed, 2000 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
  SIGNOFF FAIL dmu_stripe-repair (not signed off): 31 passed; failed: mutants; not applicable: rebuilt, levels   (48 minutes)

  signoff run signoff/dmu_top_repair.toml --release -j 5 --out DIR/dmu_top-repair
  PASS  mutants      2 of 2 items passed   (90%, 27 of 30; 85%, 17 of 20)
  SIGNOFF PASS dmu_top-repair: 32 passed; not applicable: rebuilt, faults   (37 minutes)

The partition's survivors are run 28's five, and its control mutants reach
90% (18 of 20) by the design's bench alone. Every other check of both levels
passed, with run 28's figures (partition setup +0.18909 ns, hold
+0.12141 ns, 28.816 mW).

CI (``.ci/run`` with an empty HOME, in a clean clone of 3252d4c) passed in
1,315 s.

Top with the kit's extra DRC rules
----------------------------------

``make repair-signoff-extra NUM_THREADS=8`` ran the whole sign-off of
``signoff/dmu_top_repair_extra.toml`` in 1,350 s::

  PASS  drc          3 of 3 items passed, 972 s   (ran 862 KLayout rules, density)
  SIGNOFF PASS dmu_top-repair: 32 passed; not applicable: rebuilt, faults

Hand-off views
--------------

``make repair-handoff`` wrote release 1.5's GDS, LEF, Liberty, netlists, SPEF
of each corner, SDC of each mode and chain order of both levels, and timed
them back against run 28's sign-off::

  largest difference 0.8 ps with the hand-off parasitics, 0.8 ps with sign-off's own
  PASS handoff_slack dmu_stripe: every figure within 10 ps of sign-off
  largest difference 2.9 ps with the hand-off parasitics, 2.9 ps with sign-off's own
  PASS handoff_slack dmu_top: every figure within 10 ps of sign-off

The hand-off GDS files equal the repair's final GDS files byte for byte, and
the partition's LEF equals release 1.4's. The TAP description had read
release 1.3.1's sources. It now reads the release's patched copy, and ``make
repair-handoff`` on commit 3252d4c wrote the same description, since the
repair changes no instruction, with the same timing differences.

The 137 MHz grade
-----------------

On the same layouts at 7.299 ns (``signoff run ... --only slack -D
clk_period=7.299``, and ``CLK_PERIOD=7.299 make flat-timing`` on the repair's
levels), with the hold slack of 6.061 ns:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Setup slack at 7.299 ns
     - Release 1.4
     - Release 1.5
   * - Partition
     - +0.937 ns
     - +0.937 ns
   * - Top
     - +1.191 ns
     - +1.191 ns
   * - Flat across the hierarchy
     - +0.728 ns
     - +0.728 ns

Copy-only frame start at P = 6
------------------------------

A scratch copy of release 1.5's sources and top bench with PLANES = 6 ran
``+test=black_level``. At 7.299 ns the frame start after the disabled frame,
whose successor's rows are in, took 120 cycles (``FIGURE
frame_start_copy_cycles 120``), two more than at P = 4 for the copy's two
more PLANE_LEVEL words. At 6.061 ns it took 122. That start was not traced; the
likely cause is that the next frame's rows, 247 words each at P = 6, were not
all in when the shorter disabled frame ended, so that it waited for more
than the copy. The bench's check of 118 cycles fails
in both runs, as it is written for P = 4. The interface page gives 120 cycles
at P = 6.

Not run
-------

- ``make signoff`` was not repeated: no layout, netlist or constraint changed
  since run 28. The changed bench ran in both ``--release`` runs and in
  ``make repair-bench``.
- The hold-buffer check and the idle power runs are not made on the ECOs'
  layouts, as the README says.

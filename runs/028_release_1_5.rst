Run 28: release 1.5 sign-off
============================

``make signoff`` ran in a clean clone of commit a2b8d39 with an empty build
folder. It built release 1.3.1, release 1.4's ECO and release 1.5's repair
from the committed files, signed off release 1.3.1 and release 1.5 at both
levels, and ran the own checks, the netlist simulations, the benches and the
full-height frames.

The first pass found that ``make repair`` built neither the repaired sources
nor their synthesis, which only sign-off reads: both repair configurations
ran without their design files (``15 named files do not exist:
build/repair/src/rtl/dmu_pkg.sv, ...``). Commit a2b8d39 makes them with each
level's layout. The clone was brought to that commit, ``make repair`` added
the two files and the sources without touching a layout, and the two repair
sign-offs and the repair's own checks were run again in the same folders,
with the same commands as the target's. Everything else comes from the first
pass.

Results
-------

The target's summary ended ``make signoff: PASS``, with each of the four
configurations at SIGNOFF PASS and every own check and simulation passed.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Step
     - Result
   * - ``signoff run signoff/dmu_stripe.toml``
     - SIGNOFF PASS, 31 passed
   * - ``signoff run signoff/dmu_top.toml``
     - SIGNOFF PASS, 31 passed
   * - ``signoff run signoff/dmu_stripe_repair.toml``
     - SIGNOFF PASS, 32 passed, in 37 minutes
   * - ``signoff run signoff/dmu_top_repair.toml``
     - SIGNOFF PASS, 32 passed, in 23 minutes
   * - Own checks of release 1.3.1
     - flat-timing, clock-skew, scan-enable-timing, hold-buffers,
       utilization, ir-sum, tap-currents, supply-taps, signoff-idle and
       idle-power passed
   * - Own checks of release 1.5
     - flat-timing (setup +0.091 ns, hold +0.103 ns), clock-skew (0.478 ns),
       scan-enable-timing, utilization (52.55%), ir-sum (VDD 0.381%, VSS
       0.331%), tap-currents and supply-taps passed
   * - Simulations
     - sim-scan, sim-reset, sim-mbist and sim-tap on both releases'
       netlists, bench-full-frame, bench-stripe, prove-mutants (17 proofs),
       repair-bench (15 runs), repair-bench-full-frame, repair-bench-stripe
       and repair-model-test (79 tests) passed

Release 1.5's figures
---------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.4 (run 25)
     - Release 1.5
   * - Cells added by the ECO, partition and top
     - 205 and 58
     - 11 and 17
   * - Setup slack, partition, every mode, slow corner
     - +0.190 ns
     - +0.189 ns
   * - Hold slack, partition, fast corner
     - +0.121 ns
     - +0.121 ns
   * - Setup and hold slack, top
     - +0.416 ns, +0.109 ns
     - +0.417 ns, +0.109 ns
   * - Flat timing of both levels
     - setup +0.091 ns, hold +0.103 ns
     - setup +0.091 ns, hold +0.103 ns
   * - Main-clock skew, flat
     - 0.474 ns
     - 0.478 ns
   * - Partition power at the workload (estimate: typical corner)
     - 28.82 mW
     - 28.82 mW
   * - Block power at the workload (estimate: typical corner)
     - 120.9 mW
     - 120.9 mW
   * - Mutants caught, main and control, partition
     - 96.7% and 95%
     - 93.3% and 95%
   * - Mutants caught, main and control, top
     - 90% and 80%
     - 90% and 85%
   * - Setup with the fill, slow corner (flow's extraction)
     - +0.054 ns and +0.110 ns
     - +0.053 ns and +0.120 ns

GDS digests
-----------

The clone's repaired layouts have these SHA-256 digests (``python3
scripts/gds_digest.py``), and the development build of the same commit gave
the same::

  c12ba1682e99d7b0d3289d6d1ee9cb4c01d4451ebddb9000033ef95bb81ac63c  build/repair/dmu_stripe/final.gds
  701a564a9ade6c26b6d0fbc0d18b8fc221266924285744a9a85814c1c22d8112  build/repair/dmu_top/final.gds

On this machine release 1.3.1's layouts come out with digests
36524e5e... and 70a6f732..., and release 1.4's with 59995682... and
623da984..., not the 31851f8f..., ec321fae..., fc1f2b88... and d156b9aa...
that runs 22 and 25 recorded. Its tools report the versions that
``tools/README.rst`` gives, the Python layout module that writes and reads
the GDS is 0.30.12, and a whole sign-off of release 1.4's partition on this
machine gave SIGNOFF PASS with the figures of run 25 (setup +0.18979 ns,
hold +0.12141 ns, power 28.816 mW). The cause of the different bytes was not
found.

signoff run --release
---------------------

Each level's run with the release bars, on the clone's build, in a folder of
its own::

  signoff run signoff/dmu_stripe_repair.toml --release -j 6 --out DIR/dmu_stripe-repair
  SIGNOFF FAIL dmu_stripe-repair (not signed off): 31 passed; failed: mutants; not applicable: rebuilt, levels   (38 minutes)

  FAIL  mutants      1 of 2 items passed, 1498 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
        note: survivor 5 (all): build/repair/src/rtl/dmu_mbist_engine.sv:167: bit 1 of the value after 'RUN: begin' stuck at 1, in the logic of u_mbist.compare_addr
        note: survivor 10 (all): build/repair/src/rtl/dmu_sram.sv:31: u_mbist.sram_bist_addr[4] inverted at pin A_BIST_ADDR of u_bank2.u_macro
        note: survivor 17 (all): build/repair/src/rtl/dmu_node_prefetch.sv:278: 'pop_one || pop_two' stuck at 0 ...
        note: survivor 22 (all): build/repair/src/rtl/dmu_mbist_engine.sv:113: u_mbist.sram_bist_wen stuck at 1
        note: survivor 27 (all): build/repair/src/rtl/dmu_stripe_cfg.sv:74: u_cfg.lines is never reset

At a release only the design's own bench counts, without the partition
bench. The repaired RTL's text moved the draw, and three of the five
survivors lie on the MBIST engine's SRAM side, where the top bench can plant
no fault: sign-off refuses its bind inside the design. The whole run, with
the partition bench, caught 93.3% (28 of 30) and 95% of the control
mutants. The release bar is not met for the partition; better tests of the
engine's compare address and write enable at the block's ports are the next
work.

The top's run with the release bars passed::

  signoff run signoff/dmu_top_repair.toml --release -j 6 --out DIR/dmu_top-repair
  SIGNOFF PASS dmu_top-repair: 32 passed; not applicable: rebuilt, faults   (25 minutes)

Not run
-------

- ``make repair-handoff`` (hand-off views of release 1.5's layouts) and
  ``make signoff-extra`` (the top with the kit's extra DRC rules) were not
  run on release 1.5.
- The hold-buffer check and the idle power runs are not made on the ECOs'
  layouts, as the README says.

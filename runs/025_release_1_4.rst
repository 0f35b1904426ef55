Run 25: release 1.4 sign-off
============================

Release 1.4 is commit 6e7c06d. A clean clone of it, with ``build/`` a link to
an empty folder, was built by ``make signoff`` on 15 cores with the flow at
four threads: release 1.3.1's layouts of both levels from the RTL, then the
black-level guard's ECO of each level (runs 23 and 24), then sign-off of all
four configurations, release 1.3.1's and the ECO's side by side, the own checks
of both and the netlist simulations. ``signoff run --release`` then ran on the
ECO's configuration of each level, on that build and on the clean build of
9164205, whose layouts 6e7c06d builds byte for byte (below), and ``make
guard-handoff`` wrote the ECO's views. The commits after 6e7c06d change
documents only.

Before the release commit
-------------------------

- CI on 070ad2f failed in ``guard-function-dmu_stripe``: the sign-off runs of
  the two ECO levels share the patched sources, and one removed the other's
  new sum file (``rm: cannot remove 'build/guard/src/patches.sum.new'``). Each
  content sum is now written under its own name (9164205), with no change to
  any sum's content.
- ``make signoff`` on a clean clone of 070ad2f was stopped in its sign-off
  runs for that commit, with release 1.3.1's GDS digests already equal.
- ``make signoff`` on a clean clone of 9164205 gave SIGNOFF PASS for all four
  configurations, and every own check and simulation passed, but its summary
  failed ``guard-model-test``: the 79 model tests passed and printed no PASS
  line, which the summary needs. 6e7c06d gives the target its verdict line and
  changes nothing else.

Results
-------

The summary of ``make signoff`` on 6e7c06d::

  Sign-off summary
  dmu_stripe             SIGNOFF PASS dmu_stripe: 31 passed; not applicable: frozen, rebuilt, levels (31 PASS, 3 N/A)
  dmu_top                SIGNOFF PASS dmu_top: 31 passed; not applicable: frozen, rebuilt, faults (31 PASS, 3 N/A)
  dmu_stripe_guard       SIGNOFF PASS dmu_stripe-guard: 32 passed; not applicable: rebuilt, levels (32 PASS, 2 N/A)
  dmu_top_guard          SIGNOFF PASS dmu_top-guard: 32 passed; not applicable: rebuilt, faults (32 PASS, 2 N/A)
  flat-timing            passed
  PASS flat_timing: setup WNS 0.108 ns (func slow), hold WNS 0.098 ns (func fast), across partitions setup 0.108 hold 0.183 ns, limit 0.000 ns, over 5 modes at 2 corners
  clock-skew             passed
  scan-enable-timing     passed
  hold-buffers           passed
  utilization            passed
  ir-sum                 passed
  tap-currents           passed
  supply-taps            passed
  signoff-idle           passed
  idle-power             passed
  guard-flat-timing      passed
  PASS flat_timing: setup WNS 0.091 ns (func slow), hold WNS 0.103 ns (func fast), across partitions setup 0.091 hold 0.182 ns, limit 0.000 ns, over 5 modes at 2 corners
  guard-clock-skew       passed
  guard-scan-enable-timing passed
  guard-utilization      passed
  guard-ir-sum           passed
  guard-tap-currents     passed
  guard-supply-taps      passed
  sim-scan               passed
  sim-reset              passed
  sim-mbist              passed
  sim-tap                passed
  bench-full-frame       passed
  bench-stripe           passed
  prove-mutants          passed
  guard-sim-scan         passed
  guard-sim-reset        passed
  guard-sim-mbist        passed
  guard-sim-tap          passed
  guard-bench-full-frame passed
  guard-bench-stripe     passed
  guard-model-test       passed
  PASS guard-model-test: 79 passed in 3.44s
  commit 6e7c06d76349e5bcb3165b2055efbc7be39b2ed9
  make signoff: PASS

The four GDS of both clean builds have the same SHA-256 digests:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Layout
     - SHA-256
   * - ``dmu_stripe``, release 1.3.1
     - 31851f8fc4ceacc9... (equal to release 1.3.1's)
   * - ``dmu_top``, release 1.3.1
     - ec321fae7beba54d... (equal to release 1.3.1's)
   * - ``dmu_stripe``, ECO
     - fc1f2b88ce9c7bfaedaf150c190166b66251961bed1ddddf2d7beacea9680b7d
   * - ``dmu_top``, ECO
     - d156b9aa1bb92031d9f7d374aa8c13633a500d72a9b6593fea56ee2dac88ab21

``signoff run signoff/dmu_stripe_guard.toml --release`` and ``signoff run
signoff/dmu_top_guard.toml --release``, each in a folder of its own, gave on
the build of 6e7c06d, as on that of 9164205::

  SIGNOFF PASS dmu_stripe-guard: 32 passed; not applicable: rebuilt, levels
  SIGNOFF PASS dmu_top-guard: 32 passed; not applicable: rebuilt, faults

``make guard-handoff`` wrote the ECO's GDS, LEF, Liberty, netlists, SPEF of
each corner, SDC of each mode and chain order of both levels, and timed them
back::

  largest difference 0.7 ps with the hand-off parasitics, 0.7 ps with sign-off's own
  PASS handoff_slack dmu_stripe: every figure within 10 ps of sign-off
  largest difference 2.9 ps with the hand-off parasitics, 2.9 ps with sign-off's own
  PASS handoff_slack dmu_top: every figure within 10 ps of sign-off

Both hand-off LEFs equal release 1.3.1's byte for byte. The ECO's figures are
those of runs 23 and 24, and the README's table gives them beside release
1.3.1's. The 137 MHz grade, the fill timing and the flat timing at 7.299 ns
were run on the working build of the same layouts (runs 23 and 24).

Not run
-------

``make signoff-extra`` (the top with the kit's extra DRC rules) was not run
for the ECO's top; the ECO's partition runs them in its own configuration.
The idle power and hold-buffer checks are not run on the ECO's layouts
(README, "Open items").

CI
--

``.ci/run`` with an empty HOME passed on 6e7c06d in 1,165 s (19.4 minutes),
with the clean ``make signoff`` of 6e7c06d and both ``--release`` runs on the
machine beside it, and on 9164205 in 942 s (15.7 minutes) beside that
commit's ``make signoff`` alone. Its aim is 20 minutes, which a machine of
its own leaves more room for. It runs the lock, the
design, bench, coverage and mutant checks of both levels for release 1.3.1
and for the ECO's patched sources, the model tests of both models, the
full-height frame, the partition bench, the mutant proofs and the flow
through global placement with its checks.

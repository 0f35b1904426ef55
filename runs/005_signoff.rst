Run 5: whole sign-off of both levels
====================================

After the fixes of run 4, the partition and top were rebuilt from the RTL by
the flow and ``signoff run`` ran whole on each, with ``--record``.

Partition, commit 0e10ea8. Every check passed except mutants, which stood on the
pending list (SIGNOFF OPEN, 27 checks passed)::

  FAIL all: 80 % (at least 85), 24 of 30 caught
  SIGNOFF OPEN dmu_stripe (not signed off): 27 passed; open: mutants

Four new checks at the ports followed (a late row across a line end, next-frame
rows during a held frame end, the length of a BIST run, and rst_n in mid-BIST),
and the partition's draw rose to 26 of 30 and 18 of 20.

The partition's whole run on commit 068582f then passed every check::

  SIGNOFF PASS dmu_stripe: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The top's first whole run of this version was stopped in DRC: the kit's extra
rules run one core each and, as in run 4, had not finished after more than two
hours on the 6.8 mm2 die. The top's configuration now runs the kit's main rules,
as a release of over 10,000 cells does (the partition keeps both). Its whole run
on commit 7b61ffe, with the partition's passing run behind the levels check,
took 12 minutes on 14 cores::

  SIGNOFF PASS dmu_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The project's own checks passed on the same layouts: flat timing across the
hierarchy (setup +0.369 ns, hold +0.031 ns over five modes and two corners),
flat skew 0.345 ns, hold buffers 0.69% of the block's cell area, partition
utilization 51.48%, and the IR sum 0.294% on VDD and 0.262% on VSS. The scan,
reset, MBIST and TAP simulations of the final netlists passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - dmu_stripe
     - dmu_top
   * - Setup slack, worst mode and corner
     - +0.630 ns
     - +1.001 ns
   * - Hold slack
     - +0.033 ns
     - +0.101 ns
   * - Clock skew (own registers)
     - 0.150 ns
     - 0.131 ns
   * - Power at the workload (typical)
     - 33.4 mW
     - 151.0 mW (133.7 mW in the four partitions)
   * - Static IR drop
     - 0.18%
     - 0.67%
   * - DRC markers, router violations
     - 0, 0
     - 0, 0
   * - Placed cells
     - 25,889
     - 11,883

The power and IR figures rest on the typical corner, as sign-off computes
them, and are estimates. Not run here: the partition's mutants draw with a frame of over 1,024 lines,
which would catch one more survivor but does not fit the bench's 40-second
budget.

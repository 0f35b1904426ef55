Runs
====

Each row is one run of the flow or of sign-off that decided something. Slack and
hold are the flow's own reports at the slow and fast corners unless the row says
sign-off; overflow is the global router's; DRC counts the detailed router's
violations; area is the standard-cell area without fill. The records beside this
table give the paths, the diagnosis and the fix. The flow aims at no overflow;
from run 20 on it misses that aim by one track at each level, one gcell edge
over the capacity that the layer adjustments reduce, with free tracks left. The
miss stands because the detailed routes are clean and sign-off's routing check
passes.

.. list-table::
   :header-rows: 1
   :widths: 8 12 14 9 9 9 10 8 12 9

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 1
     - dmu_stripe
     - synthesis, P = 4, 5, 6
     - -0.93, -0.75, -1.21 (estimate)
     -
     -
     -
     -
     - 361,090 / 381,345 / 399,127
     - Run 1
   * - 2
     - dmu_stripe
     - placement, P = 5
     - +1.176
     - 0
     - -0.496 (no tree)
     - 5
     -
     - 461,790
     - Run 2
   * - 2
     - dmu_top
     - placement, P = 5
     - -0.237
     - -0.279
     - +0.057 (no tree)
     -
     -
     - 201,277
     - Run 2
   * - 3
     - dmu_stripe
     - GDS, P = 4
     - +1.113
     - 0
     - +0.100
     - 4
     - 0
     - 466,999
     - Run 3
   * - 3
     - dmu_top
     - GDS, P = 4
     - +0.496
     - 0
     - +0.105
     - 193
     - 0
     - 211,102
     - Run 3
   * - 4
     - dmu_stripe
     - first whole sign-off
     - +0.630
     - 0
     - +0.033
     - 4
     - 0
     - 466,999
     - Run 4
   * - 4
     - dmu_top
     - first whole sign-off
     - +0.496 (flow)
     - 0
     - -2.689 (shift, sign-off)
     - 193
     - 0
     - 211,102
     - Run 4
   * - 5
     - dmu_stripe
     - SIGNOFF PASS
     - +0.630
     - 0
     - +0.033
     - 4
     - 0
     - 466,999
     - Run 5
   * - 5
     - dmu_top
     - SIGNOFF PASS
     - +1.001
     - 0
     - +0.101
     - 193
     - 0
     - 213,849
     - Run 5
   * - 6
     - dmu_stripe
     - routed, via stacks of four cuts
     - +1.033 (flow, before ECO)
     - 0
     - -0.879 (flow, before ECO)
     - 0
     - 0
     - 466,486
     - Run 6
   * - 6
     - dmu_top
     - routed, corridor 44 um, Metal3 reserve 0.3
     - +1.538 (flow, before ECO)
     - 0
     - -0.243 (flow, before ECO)
     - 0
     - 0
     - 215,598
     - Run 6
   * - 7
     - dmu_stripe
     - release 1.0, SIGNOFF PASS and release
     - +0.541
     - 0
     - +0.036
     - 0
     - 0
     - 467,266
     - Run 7
   * - 7
     - dmu_top
     - release 1.0, SIGNOFF PASS and release
     - +0.821
     - 0
     - +0.065
     - 0
     - 0
     - 215,754
     - Run 7
   * - 8
     - dmu_top
     - supply ECO of release 1.0; sign-off with the extra DRC rules, all
       checks passed but record
     - +0.821
     - 0
     - +0.065
     - 0
     - 0
     - 215,754
     - Run 8
   * - 9
     - dmu_stripe
     - release 1.1, SIGNOFF PASS and release
     - +0.541
     - 0
     - +0.036
     - 0
     - 0
     - 467,266
     - Run 9
   * - 9
     - dmu_top
     - release 1.1, SIGNOFF PASS and release
     - +0.821
     - 0
     - +0.065
     - 0
     - 0
     - 215,754
     - Run 9
   * - 10
     - both
     - release 1.1 layouts, sign-off power at the workload and idle only:
       151.4 and 91.5 mW
     - +0.541 (sign-off)
     - 0
     - +0.036
     - 0
     - 0
     - 215,754
     - Run 10
   * - 11
     - both
     - new clock trees, release 1.1 RTL; sign-off power, timing and clocks
       only: partition 30.4 mW, top's own 14.6 mW
     - +0.909 (sign-off)
     - 0
     - +0.051
     - 0
     - 0
     - not recorded
     - Run 11
   * - 12
     - dmu_top
     - taps from the power grid, release 1.1 RTL; sign-off grid, ir,
       routing and drc passed, the rest not run
     - +1.538 (flow)
     - 0
     - not run
     - 2
     - 0
     - 215,774
     - Run 12
   * - 13
     - dmu_top
     - clock gating at the top; sign-off power and timing
     - +0.554
     - 0
     - +0.075
     - 0
     - 0
     - 219,775
     - Run 13
   * - 14
     - dmu_stripe
     - clock gating; sign-off's timing and power only
     - +0.915 (sign-off, func); -0.111 recovery (shift)
     - 0
     - +0.077 (sign-off)
     - 0
     - 0
     - 469,106
     - Run 14
   * - 15
     - dmu_stripe
     - release 1.1 filled; sign-off drc and lvs, density open on the pending
       list; slack with the fill extracted as grounded metal
     - +1.137
     - 0
     - +0.098
     - 0
     - 0
     - 467,266
     - Run 15
   * - 15
     - dmu_top
     - release 1.1 filled; sign-off drc, density open and the kit's SRAM pins
       checked inside the partitions; slack with the fill extracted as
       grounded metal
     - +0.815
     - 0
     - +0.096
     - 0
     - 0
     - 215,754
     - Run 15
   * - 16
     - both
     - release 1.2 filled; partition sign-off drc and lvs passed with density;
       top's drc open on Activ (34.64%) and seven notch windows
     - not run
     -
     - not run
     -
     - 0
     - not recorded
     - Run 16
   * - 17
     - both
     - release 1.2, commit 2f291bd: make signoff, partition SIGNOFF PASS,
       top SIGNOFF OPEN on five density rows; 101.8 mW at the workload,
       5.6 mW idle
     - +0.572 (sign-off, top); +0.503 flat
     - 0
     - +0.067; +0.043 flat
     - 0
     - 0
     - 455,609 and 206,836
     - Run 17
   * - 18
     - both
     - release 1.2, commit f56da14: the top's empty rows out, the
       partition's metals filled by tiles; make signoff, SIGNOFF PASS at
       both levels, ``--release`` PASS at both
     - +0.572 (sign-off, top); +0.503 flat
     - 0
     - +0.067; +0.043 flat
     - 0
     - 0
     - 455,609 and 206,836
     - Run 18
   * - 19
     - both
     - release 1.2 layouts timed by sign-off at 6.061 ns in every mode; flat
       timing of both levels
     - -0.617 (partition), -0.666 (top); -0.646 flat
     - -38.98 flat
     - +0.067; +0.043 flat
     - 0
     - 0
     - 455,609 and 206,836
     - Run 19
   * - 20
     - both
     - flow repairs at 6.061 ns in every mode on sign-off's parasitics, banks
       clocked early, scan-out budget, the top's delay cells removed, setup
       margins; sign-off slack and the flat checks
     - see the record
     -
     - see the record
     - 0 to 1
     - 0
     - see the record
     - Run 20
   * - 21
     - both
     - release 1.3, commit c528d3c, at 6.061 ns: make signoff, partition
       SIGNOFF PASS, top SIGNOFF OPEN on the throughput goal alone (bench
       fault B-2); 118.9 mW at the workload, 6.4 mW idle; the 137 MHz grade
       timed on the same layouts
     - +0.183 (partition), +0.490 (top); +0.108 flat
     - 0
     - +0.126, +0.109; +0.098 flat
     - 1 track at each level
     - 0
     - 458,588 and 214,618
     - Run 21
   * - 22
     - both
     - release 1.3.1, commit da8032a, at 6.061 ns: the bench's throughput
       figure mended (B-2), make signoff, SIGNOFF PASS at both levels,
       ``--release`` PASS at both levels; GDS digests equal to release 1.3's
     - +0.183 (partition), +0.490 (top); +0.108 flat
     - 0
     - +0.126, +0.109; +0.098 flat
     - 1 track at each level (aim of none missed; detailed routes clean)
     - 0
     - 458,588 and 214,618
     - Run 22
   * - 23
     - dmu_stripe
     - black-level guard ECO on release 1.3.1's routed partition: 205 cells
       added in filler sites, 467 nets rerouted, sign-off of the ECO
       configuration SIGNOFF PASS
     - +0.190 (sign-off)
     - 0
     - +0.121 (sign-off)
     - incremental route
     - 0
     - 462,385
     - Run 23
   * - 24
     - dmu_top
     - black-level guard ECO on release 1.3.1's routed top with run 23's
       partition: 58 cells added, 156 nets rerouted, SIGNOFF PASS
     - +0.416 (sign-off); +0.091 flat
     - 0
     - +0.109 (sign-off); +0.103 flat
     - incremental route
     - 0
     - 215,803
     - Run 24
   * - 25
     - both
     - release 1.4, commit 6e7c06d: make signoff from an empty build, SIGNOFF
       PASS for release 1.3.1 and the guard ECO at both levels, release
       1.3.1's GDS digests unchanged; ``--release`` PASS on the ECO at both
       levels
     - ECO +0.190 (partition), +0.416 (top); +0.091 flat
     - 0
     - ECO +0.121, +0.109; +0.103 flat
     - incremental route
     - 0
     - 462,385 and 215,803
     - Run 25
   * - 26
     - dmu_stripe
     - release 1.5 repair on release 1.4's routed partition: 11 cells added,
       24 nets rerouted, SIGNOFF PASS
     - +0.190 (sign-off)
     - 0
     - +0.121 (sign-off)
     - incremental route
     - 0
     - 462,516
     - Run 26
   * - 27
     - dmu_top
     - release 1.5 repair on release 1.4's routed top with run 26's
       partition: 17 cells added, 114 registers off rst_n, 49 nets rerouted,
       SIGNOFF PASS
     - +0.417 (sign-off)
     - 0
     - +0.109 (sign-off)
     - incremental route
     - 0
     - 215,928
     - Run 27
   * - 28
     - both
     - release 1.5, commit a2b8d39: make signoff from an empty build, SIGNOFF
       PASS for release 1.3.1 and the repair at both levels
     - repair +0.189 (partition), +0.417 (top); +0.091 flat
     - 0
     - repair +0.121, +0.109; +0.103 flat
     - incremental route
     - 0
     - 462,516 and 215,928
     - Run 28
   * - 29
     - both
     - release 1.5: sign-off with the release bars (top SIGNOFF PASS,
       partition FAIL on mutants at 83.3%), the top with the kit's extra
       rules SIGNOFF PASS, hand-off within 2.9 ps, three attempts on each
       of the five mutant survivors
     - +0.189 (partition), +0.417 (top); +0.091 flat
     - 0
     - +0.121, +0.109; +0.103 flat
     - incremental route
     - 0
     - 462,516 and 215,928
     - Run 29

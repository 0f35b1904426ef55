Run 24: the black-level guard ECO of dmu_top
============================================

The top's guard was added to release 1.3.1's routed top (``make
guard-dmu_top``) with the changed partition of run 23 in place of the
released one, and the top's ECO configuration was signed off whole
(``signoff run signoff/dmu_top_guard.toml``): SIGNOFF PASS, 31 checks passed,
with the partition's run of the same layout read by its levels check.

The edit
--------

The top's guard logic (``flow/guard/dmu_top_patch.sv``) synthesized to 45
cells: the write decode of BLACK_LEVEL with its hold multiplexers, the compares
of the copy address with 0x67 and 0x68, the next states of ``copy_issue`` and
``settle`` at those two addresses, and an OR of BLACK_LEVEL into bits [9:0] of
the copied word at 0x68, where release 1.3.1's word is 0. The release's own
compare with 0x67 stays in place and in use. The edit added the logic, the
ten BLACK_LEVEL registers on the register map's gated clock, two new leaf
buffers of that tree and one buffer for ``copy_address[2]``::

  guard_eco: input copy_address[2] through a buffer of its own
  guard_eco: new leaf buffer guard_clock_0 on clknet_4_5__f__00224_ for the tree of u_shadow_regs.u_write_gate.u_cell
  guard_eco: 58 cells and 22 fill cells added, 135 fill cells removed, chain additions {9: 2, 8: 1, 13: 1, 14: 2, 4: 2, 18: 1, 19: 1}
  guard_hold: 0 of 47 pins under the hold margin of 0.1 ns

The new registers went to the top segments of the chains whose partition
segments are the shortest, and the 20 chains hold 868 to 877 flip-flops
(mean 872.4, at most 0.53% from it). The incremental route rerouted 156 nets,
with no violation. The top's abstract (``make guard-handoff``) equals release
1.3.1's byte for byte, as the partition's does. The new cells (red) stand
beside the shadow registers in the strip above the partitions (``make
runs/024_guard_cells.png``):

.. image:: 024_guard_cells.png
   :alt: The top's own cells in grey in the strip above the four partitions, and the ECO's 58 new cells in red among the shadow registers

What failed first
-----------------

The edit's first chain trace stopped: ``scan_in[3]: u_stripe0/scan_out[3]
drives 'ANTENNA_48/A {scan_out[3]}', not scan_out[3]``. The diodes that the
routing stage puts beside the partitions' pins came after the chains were
first traced, and the trace took them for loads of the scan outputs. The edit
leaves antenna diodes out of the chains' loads. The first share of the new
registers then put six on one top segment (96 registers, 5.8% from the mean
of the segments), and the top's segments now take an even share with no
slack.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3.1
     - ECO
   * - Placed cells of the top's own
     - 11,676
     - 11,734 (58 added, 0 removed, resized or moved)
   * - Setup slack, every mode, slow corner
     - +0.490 ns
     - +0.416 ns, ``copy_address[0]`` to ``cfg_data[4]`` through the new OR
   * - Hold slack, every mode, fast corner
     - +0.109 ns
     - +0.109 ns
   * - Setup with the fill, slow corner (flow's extraction)
     - +0.115 ns
     - +0.128 ns (``make guard-fill-timing-dmu_top``; hold with the fill
       +0.110 ns)
   * - Flat timing of both levels
     - setup +0.108 ns, hold +0.098 ns
     - setup +0.091 ns, hold +0.103 ns
   * - Power of the block at the workload (estimate: typical corner)
     - 118.9 mW
     - 120.9 mW
   * - Static drop, both levels (own sum)
     - VDD 0.375%, VSS 0.327%
     - VDD 0.381%, VSS 0.331%
   * - Main-clock skew, flat
     - 0.479 ns
     - 0.474 ns
   * - Mutants, main and control
     - 90% and 80%
     - 90% and 80%

At 7.299 ns the same layouts give setup +0.937 ns at the partition, +1.191 ns
at the top and +0.728 ns flat, with the hold slack of 6.061 ns (``signoff run
... --only slack -D clk_period=7.299``).

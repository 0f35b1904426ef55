Run 23: the black-level guard ECO of dmu_stripe
===============================================

The guard was added to release 1.3.1's routed partition (``make
guard-dmu_stripe``) on the build of release 1.3.1's commit da8032a, and the
partition's ECO configuration was signed off whole (``signoff run
signoff/dmu_stripe_guard.toml``): SIGNOFF PASS, 31 checks passed.

The edit
--------

The guard's own logic (``flow/guard/dmu_stripe_patch.sv``) synthesized to 150
cells: the input buffer's head multiplexer, three 10-bit compares, the gate of
each of the 36 X-register bits that reach the output (``mix_s9[23:12]`` of each
channel) and the decode of BLACK_LEVEL's write. The edit added these with the
34 registers that the patched RTL's synthesis names, the new clock gate, two
clock buffers behind it, 17 new leaf buffers of the stage gates' trees and one
buffer for ``read_pointer``, whose net had no spare load. From the edit's log::

  guard_eco: input read_pointer through a buffer of its own
  guard_eco: new leaf buffer guard_clock_1 on clknet_0__00251_ for the tree of u_ctrl.g_stage_gate[1].u_gate.u_cell
  guard_eco: 205 cells and 60 fill cells added, 385 fill cells removed, chain additions {0: 10, 2: 11, 1: 11, 3: 2}
  guard_hold: 0 of 139 pins under the hold margin of 0.1 ns
  scan: chain 0 length 785 from scan_in[0] to scan_out[0]
  ...
  scan: 5 chains, 3910 registers, 0 lockup latches, 0 registers left off

The incremental route took 8 s on 8 threads and rerouted 467 nets, with no
detailed-route violation and no antenna violation. The abstract equals
release 1.3.1's, byte for byte.

The new cells (red) stand in two groups: by the input buffer and the
configuration registers in the northwest, and by the three channels' X
registers in the middle. The flags of stages 1 to 7 lie between them
(``make runs/023_guard_cells.png``, drawn by ``scripts/guard_picture.py``):

.. image:: 023_guard_cells.png
   :alt: The partition's cells in grey, its three SRAMs along the south edge, and the ECO's 205 new cells in red

What failed first
-----------------

- The first edit hung each new register on the nearest leaf of its clock with a
  spare load, up to 400 um away. Sign-off's clocks check failed at the typical
  corner: ``slew/func/typ_1p20V_25C: 262.3 ps (at most 150),
  u_ctrl.guard_pipe[6]$_DFF_PP0_/CLK; 43 of 3910 pins over``. A register now
  takes a leaf within 25 um, or else a new leaf buffer on the net above the
  tree's leaves.
- The new scan links then missed the flow's hold margin (-0.040 ns at
  ``u_ctrl.guard_pipe[0]$_DFF_PP0_/SCD``). The edit gained its hold round,
  which put five delay cells on that layout.
- One of the new leaf buffers stood on the stage-0 gate's own output, whose
  tree is a single buffer. It loaded the gate, and with the metal fill the
  stage-0 registers missed hold by 0.113 ns (``u_ctrl.slot_pipe[0]$_DFF_PP0_/SCD``).
  A gate's output now takes no new buffer: the stage-0 flags take that tree's
  leaf, which had three spare loads, and are drawn to its registers. The hold
  round then found no pin under its margin.
- The frozen table first listed the removed fill cells as exceptions. Sign-off
  failed it (``368 frozen.except names that match no change``), because its
  comparison leaves fill cells out, so the list moved to the edit's summary.

Before and after
----------------

Sign-off figures of release 1.3.1's partition run and of this run:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3.1
     - ECO
   * - Placed cells
     - 25,750
     - 25,955 (205 added, 0 removed, resized or moved)
   * - Cell area
     - 458,588 um2
     - 462,385 um2
   * - Setup slack, every mode, slow corner
     - +0.183 ns
     - +0.190 ns
   * - Hold slack, every mode, fast corner
     - +0.126 ns
     - +0.121 ns
   * - Setup with the fill, slow corner (flow's extraction)
     - +0.020 ns
     - +0.054 ns (``make guard-fill-timing-dmu_stripe``; hold with the fill
       +0.112 ns)
   * - Power at the workload (estimate: typical corner)
     - 28.33 mW
     - 28.82 mW (clock 4.81 mW against 4.67)
   * - Static drop on VDD
     - 0.232%
     - 0.235%
   * - Wire length
     - 1,299,524 um
     - 1,324,680 um
   * - Mutants, main and control
     - 96.7% and 95%
     - 96.7% and 95%

The worst setup path is release 1.3.1's (``coefficients_s7[10]`` to
``second_product_s8[21]`` in channel 2). The guard's own paths stand clear of
it: the X registers, which take the new gate, kept 0.835 ns in release 1.3.1.

Not checked here
----------------

The hold buffer share (``make hold-buffers``) follows the release flow's
stages and is not run on the ECO's layout. The ECO adds no hold buffer of the
flow's kind, and its hold round added none on this layout.

Run 26: the release 1.5 repair of dmu_stripe
============================================

The repair was made on release 1.4's routed partition (``make
repair-dmu_stripe``). The partition's repair configuration, run whole in run
record "Run 28: release 1.5 sign-off", gave SIGNOFF PASS with 32 checks
passed; the figures below come from that run.

The fault
---------

``dmu_coef_loader`` rolled the expected row over to row 0 of the next frame
when it exceeded ``last_row``, ceil(LINES/8) of the stripe's active LINES. Outside
a frame, and in a correction-disabled frame, that register still holds the
LINES of the frame before. After rows 0 to 2 of a 24-line frame that followed
a 16-line one, row 3 counted as beyond the last row, its header no longer
matched and the packet was dropped. The bench test ``+test=row3_wait`` on
release 1.4::

  BENCH FAIL at 68030.795 ns: row 3 after a 16-line frame: row 3 of stripe 0 was taken before frame 2 started, expected it held until line 7 of that frame
  BENCH FAIL at 310510.795 ns: frame 2 stripe 0: 5120 outputs, expected 7680

The repaired RTL rolls over only inside a correction-enabled frame.

The edit
--------

In the netlist, ``last_row`` feeds two groups of gates: the compare that
enables its own clock gate and the row comparator. The script
(``scripts/repair_eco.py``) takes every gate on ``last_row`` whose outputs
reach the clock gate's enable as the enable's compare, checks that none of them
reaches anything else, and gives the other gates a gated copy of the register
from the patch logic (``flow/repair/dmu_stripe_patch.sv``): 11 cells, which show
row 511 to the comparator outside a correction-enabled frame. They are placed
at twice the drive that synthesis maps, and take ``in_frame`` and
``correction_enable`` from the registers' own nets. Synthesis holds
bits 1 to 4, 6 and 8 of ``last_row``, which reset to 1, as their complement
(``$_DFF_PP1_``); the patch takes that polarity, and the script stops if the
register names say otherwise. From the edit's log::

  repair_eco: _18145_/A takes last_row_seen[0]
  ...
  repair_eco: _18158_/A1 takes last_row_seen[8]
  repair_eco: 11 cells and 4 fill cells added, 16 fill cells removed, 15 pins reconnected
  guard_hold: 0 of 71 pins under the hold margin of 0.1 ns

The incremental route rerouted 24 nets with no detailed-route or antenna
violation. The abstract equals release 1.4's, byte for byte, and the scan
chains are unchanged. The new cells (red) stand in one group in the west half,
among the loader's gates (``make runs/026_repair_cells.png``, drawn by
``scripts/guard_picture.py``):

.. image:: 026_repair_cells.png
   :alt: The partition's cells in grey, its three SRAMs along the south edge, and the repair's 11 new cells in red

What failed first
-----------------

- The first check of the enable's gates required each of them to drive only
  gates of the enable. It failed on the adder of LINES that also drives the
  registers' inputs (``_18989_ computes the last_row enable and also drives
  ['u_loader.last_row[2]$_DFF_PP1_']``). The check now follows each gate on
  ``last_row`` forward to the register and clock-gate pins that it reaches.
- The first edit took the gates at the drive that synthesis mapped for area,
  and ``correction_enable`` from behind a hold buffer of the flow. Sign-off
  passed, but with the fill extracted as grounded metal the new path was the
  partition's worst, -0.034 ns at the slow corner
  (``correction_enable`` through ``hold9740``, ``repair__06_`` and
  ``repair__07_`` into the comparator, to ``u_loader.expect_row[8]``). With
  the stronger gates on the register's own net it leaves the worst list:
  +0.180 ns without the fill and +0.053 ns with it, against release 1.4's
  +0.18 and +0.054 (``make repair-fill-timing-dmu_stripe``).
- Release 1.4's ``+test=frames`` failed on the repaired RTL (frame 5's first
  pixel wrong on all stripes). It sent row 0 of frame 6 while frame 5 had not
  started, after frame 5's three rows. Release 1.4 took it as row 0 of the
  frame after, by the LINES of the frame before, and held the stream; release
  1.5 drops it, so frame 6's register set reached the parser ahead of frame
  5's start. The interface page asks for a frame's rows only after the frame
  before it has started, and the repair's bench patch sends those rows once
  frame 5 has begun. Its outputs and timings are otherwise release 1.4's.

Before and after
----------------

Sign-off figures of release 1.4's partition run (run record "Run 25") and of
this run:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.4
     - Repair
   * - Placed cells
     - 25,955
     - 25,966 (11 added, 0 removed, resized or moved)
   * - Cell area
     - 462,385 um2
     - 462,516 um2
   * - Setup slack, every mode, slow corner
     - +0.190 ns
     - +0.189 ns
   * - Hold slack, every mode, fast corner
     - +0.121 ns
     - +0.121 ns
   * - Power at the workload (estimate: typical corner)
     - 28.82 mW
     - 28.82 mW
   * - Wire length
     - 1,324,680 um
     - 1,325,574 um

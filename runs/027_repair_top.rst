Run 27: the release 1.5 repair of dmu_top
=========================================

The repair was made on release 1.4's routed top with run 26's partition
(``make repair-dmu_top``). The top's repair configuration, run whole in run
record "Run 28: release 1.5 sign-off", gave SIGNOFF PASS with 32 checks
passed; the figures below come from that run.

The faults
----------

``dmu_mbist_seq`` started a run on the level of the synchronized request
while its acknowledge was low, and rst_n cleared the acknowledge. The TAP
lowers the request only once it sees the acknowledge, which takes TCK edges,
so a request left high with TCK stopped started a run after every rst_n. The
same reset cleared the BIST results at once, while the TAP's synchronized
done still read 1 for up to two TCK edges. The bench on release 1.4::

  BENCH FAIL at 47051.213 ns: BIST request: stripe 0 after rst_n 1: pix_in_ready high from cycle 5, then low for 2568 cycles with only pixels without pix_in_sof offered
  BENCH FAIL at 76578.100 ns: BIST result: rst_n 5 ns before Capture-DR: done 1 with result 000000000000000000000000000, expected the last run's 0000000000000000000000000b5

The repaired RTL keeps the requests' synchronizer and both acknowledges
through rst_n, and keeps the 108 result registers too, which then load only
out of reset.

The edit
--------

The 114 registers leave rst_n by having their reset pins tied high. The reset
tree beside them holds 38 buffers that serve only such pins, most of them
single-load buffers from the flow's repair. Disconnecting their loads would
leave start cells that drive nothing, and sign-off's frozen check forbids
removing them, so the script ties each such buffer's input high instead and
keeps the buffer. The other 43 pins are tied directly. 16 new tie cells serve
the 81 pins, eight at most each, grouped by halving the pins' spread. The
result gate's enable passes an AND gate with the synchronized reset
(``flow/repair/dmu_top_patch.sv``). From the edit's log::

  repair_eco: 114 registers off rst_n, through 38 reset buffers tied high and 43 pins tied high
  repair_eco: 16 tie cells
  repair_eco: 17 cells and 2 fill cells added, 18 fill cells removed, 82 pins reconnected
  guard_hold: 0 of 1 pins under the hold margin of 0.1 ns

Sign-off's equiv check proves the edited netlist equal to the repaired RTL's
synthesis register by register, reset pins included, and its crossings
check passed with the results' crossing reason written for the repaired
design. The new cells (red) stand by the BIST sequencer at the west end of the
top's strip (``make runs/027_repair_cells.png``):

.. image:: 027_repair_cells.png
   :alt: The top's own cells in grey above the four partitions, and the repair's 17 new cells in red

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.4
     - Repair
   * - Placed cells of the top's own
     - 11,734
     - 11,751 (17 added, 0 removed, resized or moved)
   * - Nets that the edit rerouted
     - 156
     - 49
   * - Setup slack, every mode, slow corner
     - +0.416 ns
     - +0.417 ns
   * - Hold slack, every mode, fast corner
     - +0.109 ns
     - +0.109 ns

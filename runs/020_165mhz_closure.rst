Run 20: timing closed at 6.061 ns
=================================

This record follows the plan of the specification's section "Timing closure
at 165 MHz" through the runs that decided it. Each row is a run of both
levels' flow from synthesis, judged by sign-off's timing (``--only slack``,
every mode at the slow, typical and fast corners) where the row says so, and
otherwise by the flow's own timer, which now times what sign-off times.

.. list-table::
   :header-rows: 1
   :widths: 8 42 12 12 13 13

   * - Try
     - Change
     - Partition setup (ns)
     - Partition hold (ns)
     - Top setup (ns)
     - Top hold (ns)
   * - 19
     - release 1.2 layouts at 6.061 ns, sign-off
     - -0.617
     - +0.067
     - -0.666
     - +0.067
   * - a
     - flow repairs at 6.061 ns in every mode on sign-off's parasitics;
       banks two tree levels early; flow's timer
     - -0.134
     - +0.135
     -
     -
   * - b
     - banks three levels early; sign-off at the partition, flow's timer at
       the top
     - +0.249
     - +0.127
     - -0.184
     - +0.110
   * - c
     - the partition's scan outputs budgeted for the top's wire; the TAP's
       registers kept plain; sign-off
     - +0.315
     - +0.133
     - +0.276
     - +0.109
   * - e
     - each bank's two clock pins on one buffer, emptied leaf buffers
       removed; sign-off at the partition
     - +0.307
     - +0.131
     -
     -
   * - f
     - the partition's views give the flip-flops' latency; the top's delay
       cells removed; flat timing and skew
     - see the record
     -
     -
     -
   * - g
     - setup repaired 0.05 ns (partition) and 0.2 ns (top) beyond the
       period; sign-off (the release layouts, run 21)
     - +0.183
     - +0.126
     - +0.490
     - +0.109

Try a: the flow's repair in capture and shift gave the partition's reset
bypass a tree of sg13g2_buf_8 and buf_2, 2.1 ns from the port where it had
taken 4.4 ns, and the blend stage and the top's wires closed. The read from
bank 2 still missed, because two levels took its clock only to 1.85 ns, the
extra load slowing the level that it joined::

  clkbuf_5_2_0_clk/X (sg13g2_buf_2)     0.379    1.600
  sram_clock8611/X (sg13g2_buf_8)       0.246    1.845
  u_bank2.u_macro/A_CLK                          1.848
  u_bank2.u_macro/A_DOUT[7]             5.433    7.281
                                       -0.134   slack (VIOLATED)

Try b: three levels brought the banks' clocks to about 1.5 ns and closed
the read. The top then missed only on its scan outputs 15 to 19 in the
at-speed modes. These chains end in partition 3 and leave the top at its
west edge, more than 4.5 mm away, through 18 repeaters of sg13g2_inv_16. The partition
had been given 60% of the period for them, as for every port that the top
reads, and its new layout spent it (3.07 ns from its clock pin to
scan_out[4]), where release 1.2's happened to be faster.

Try c: the partition's at-speed scan-out budget became the top's half period
plus 1.7 ns of wire, which leaves the partition about 1.1 ns. The same run
first had scan replacement follow jtag_tck through the TAP's clock gates:
the flat scan enable check had found the TAP's 182 data and status
registers swapped to scan flip-flops on no chain, with SCE on scan_en and
SCD tied low.

Try e answers the review's finding R5-6: the bank's Liberty times BIST reads
from A_CLK alone, so both clock pins of a bank now share one buffer. The
flat checks then found the leaf buffers that had driven the banks left
without a load, and unannotated; they and any buffer above them that the
move empties are removed.

Try f answers the requirement on the partition's view latency. The views now
set their clock tree arcs to the earliest and latest latency of the
flip-flops behind the partition's clock gates, measured in each view's own
session, which on this layout moves them by under 1 ps. With the views
extracted as sign-off does, the top's fixed delay cell on each of its own
branches of clk had made the top's registers up to 0.8 ns late, and the flat
skew of clk read 1.117 ns at the slow corner; with the cells removed and the
top's tree balanced against the views, 0.479 ns (``make clock-skew``).

Try g: flat timing across the hierarchy then missed by 0.042 ns on
scan_out[15] at the slow corner, where each level alone passed. The flow now
repairs setup 0.05 ns beyond the period at the partition and 0.2 ns at the
top, for the difference between the views and flat timing and for the fill
that sign-off's timing doesn't see, and the flat setup slack became
+0.108 ns. These are the release layouts of run record "Run 21: release 1.3
sign-off".

Design review
=============

The plan was reviewed against the requirements before design work, by reading
alone. Each finding below was shown with a concrete failing case, and the plan
was changed as the table says. A second reading of the plan raised the cases
R2-1 to R2-6, and writing the specification raised S-1 to S-4. The last column
names the testbench run (``+test=NAME``), assertion or layout run that covers
the finding, and whether that coverage exists yet.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 27 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-1
     - At full rate, columns 0 and 1 of row b+2 are read in the last blocks of
       line 8b+7, before the top's "row loaded" check; a late row left stale
       words in the cache, and writes met reads on the single port.
     - critical
     - Per-bank complete flags gate each partition's own prefetch; pix_in_ready
       drops until the row is complete and the reads have landed; a frame
       starts only with line 0's first columns in every cache.
     - ``late_rows``; the read/write assertion in ``dmu_sram``
   * - DR-2
     - The shadow copy started with the last line still in stages 3 to 9, and a
       curve packet right behind row 1 was copied in part.
     - critical
     - The copy starts only with every pipeline empty and no configuration
       packet in progress, and holds the parser meanwhile.
     - ``frames``
   * - DR-3
     - coef_rst_n alone moved the FIFO write pointer by several Gray bits;
       rst_n alone left coef_in_ready high while the parser was in reset.
     - critical
     - Each reset reaches the other domain through a synchronizer; either one
       empties both pointers and holds coef_in_ready low until both sides are out
       of reset; the parser expects a header; a row cut short is dropped.
     - ``reset_coef``, ``reset_clk``
   * - DR-4
     - An early start of frame on one stripe, rst_n released mid-frame, or a
       2,801-line frame held all four ready outputs low until reset.
     - critical
     - pix_in_sof is the frame boundary; an early mark ends the frame in all
       stripes; a stripe outside a frame discards unmarked pixels and counts
       them.
     - ``frames``, ``reset_clk``
   * - DR-5
     - With a plane level of 200, curve entry 12 had to give weight 1 for gray
       199 and 0 for gray 200.
     - major
     - Plane levels are multiples of 16, so the bracket never changes inside a
       curve entry.
     - ``vectors`` (gray sweep); model test of the sweep property
   * - DR-6
     - Reads in cycles 318 and 319 landed after pixel 320 needed them, so a line
       took 321 cycles.
     - major
     - The prefetch runs ahead with the three-cycle read path counted; the
       specification derives the four-slot depth for P = 4 to 6.
     - ``workload`` (320 cycles a line, ready never drops)
   * - DR-7
     - BIST started at line 1,000 broke the A_BIST_EN guard cycles and left rows
       125 to 127 marked loaded but holding zeros.
     - major
     - BIST waits for a drained stripe, keeps the guard cycles, clears every
       complete flag and ends the frame.
     - ``mbist``; the guard-cycle assertion in ``dmu_sram``; MBIST through the
       TAP on the final netlist (``make sim-mbist``, with the pipelines idle, not
       mid-frame)
   * - DR-8
     - Current reaches the strip only through TopMetal1, and the top's drop was
       1.3 to 2.0% against 0.9%.
     - major
     - TopMetal2 bus over the partitions' south ends with the taps; partition
       IR sources at its TopMetal1 pin ends; a script adds the two drops.
     - IR runs at both levels in sign-off, and ``make ir-sum``
   * - DR-9
     - Sizing left out the scan flip-flop swap, so utilization came to 57 to
       59%.
     - major
     - The core is sized from the area after scan replacement.
     - Area by cell class after the scan swap; the utilization check at
       placement
   * - DR-10
     - jtag_tdo launched on the falling edge cannot meet a 25 ns output delay.
     - major
     - jtag_tdo gets 12.5 ns, half of its half-period window.
     - jtag-mode timing at both corners in sign-off; TAP simulation on the final
       netlist (``make sim-tap``)
   * - DR-11
     - SRAM input hold is 0.94 to 1.02 ns at tree slews, not 0.849 ns; the fast
       SRAM view is at -55 C.
     - minor
     - BIST data and mask come from shared nets; the fast view stands in at
       -40 C.
     - Hold at the SRAM pins in sign-off at both corners; hold-buffer area
       (``make hold-buffers``)
   * - DR-12
     - A frame start waits about 8.2 us for four row loads, unstated.
     - minor
     - The interface page states the pause; throughput is measured inside a
       frame.
     - ``workload`` (mpixel_per_s and frame_gap_cycles)
   * - R2-1
     - A node-row packet stalled during vertical blanking kept the parser inside
       a packet, so the copy, and with it the frame start, never began.
     - critical
     - The copy waits only for a configuration packet in progress.
     - ``blanking``
   * - R2-2
     - With correction disabled and no rows sent, no frame ever started.
     - major
     - A correction-disabled frame does not wait for rows and reads none.
     - ``frames``
   * - R2-3
     - After an early end, an old row at the head of the stream blocked the next
       frame's row 0; an early end in block row 0 left old rows marked complete.
     - critical
     - An ended frame's rows are marked invalid; rows other than the expected
       one are dropped.
     - ``late_rows``
   * - R2-4
     - BIST during a row load left the row's first words holding the BIST
       pattern while the last word set its complete flag.
     - major
     - BIST cancels the row in progress; its remaining words are dropped.
     - ``mbist``
   * - R2-5
     - coef_rst_n cleared clk-domain registers asynchronously while the shadow
       registers and stripes kept running.
     - major
     - Resets from another domain are synchronized on both edges and applied
       as synchronous clears.
     - ``reset_coef``; the crossing check
   * - R2-6
     - coef_rst_n alone lost a row that the host believed sent, and the display
       stopped at that row.
     - critical
     - coef_rst_n alone ends the frame and clears every row; the host resends
       its configuration and restarts at row 0.
     - ``reset_coef``
   * - S-1
     - With a registered pix_in_ready, a start-of-frame pixel is accepted before
       the partition can see its mark, so it cannot be refused.
     - major
     - A two-entry input buffer holds it; the latency is fixed for every pixel
       that is not held, and ready is low while one is.
     - ``frames``, ``workload``
   * - S-2
     - At P = 6, freeing a cache slot only when the block's last pixel passed
       the cache read left column 1 of the next line one cycle late.
     - major
     - Slots are freed when the pixel leaves the input buffer, two cycles
       earlier; the specification derives the schedule.
     - ``workload`` at P = 4 (P = 6 not run)
   * - S-3
     - The line limit from the previous frame (2,800) let a stripe begin line 1
       of a new frame before the others began line 0.
     - major
     - The top holds seq_line_limit at 0 outside a frame and for four cycles
       after a start.
     - ``workload``, ``frames``
   * - S-4
     - jtag_trst_n during the MBIST start handshake could toggle a request and
       start a run.
     - minor
     - Four-phase handshakes start on the request's rising edge alone. From
       release 1.5 the BIST sequencer also keeps its request synchronizer and
       acknowledges through rst_n, so a request still held by the TAP is not
       taken for a new one after a reset.
     - ``reset_jtag``, ``bist_request_reset``

Supply taps on the south edge
-----------------------------

The move of the supply taps to the south edge (release 1.1) was reviewed by
reading the requirements, the specification and the plan alone, with the
kit's technology LEF and DRC decks for layer figures, before the ECO layout
was judged. The review worked each case with hand figures and small resistor
models. The plan under review put the taps at the middles of ten even shares
of the edge, VSS first, with 5 um of clearance. Drop and current figures in
the last column come from the top's sign-off ir check on the ECO layout and
``make tap-currents`` (run record "Run 8: supply taps on the south edge").

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 27 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R3-1
     - The five VDD columns cut the VSS bus and strip into six pieces for five
       VSS taps. The piece east of the last VDD tap (x 6,016.5 to 6,309.1 um)
       kept no tap, over 4 to 5 of partition 3's VSS pins (about 5 mA), and the
       VDD strip west of the first VSS tap had none either. The claim that every
       gap lies midway between the other rail's taps was false at both ends.
     - major
     - The taps start at an even pitch of a ninth of the die's width from edge
       to edge, VDD first, so that the outer columns stand at the die's ends.
       Every piece left holds a tap of its own rail, apart from three pieces
       about 3 um long that hold only a margin strap's via.
     - power grid stage log (tap places); ``check_power_grid`` in the power
       grid stage; sign-off ir
   * - R3-2
     - The specification said that a VSS partition pin under a VDD gap keeps
       its TopVia2 cuts. With no VSS metal left above a gap, such a cut would
       be bare or would short to the VDD column.
     - minor (text)
     - No gap holds a TopVia2 of the other rail, which the stage asserts when
       it places a tap; the text now says so.
     - the power grid stage's check of each column; sign-off drc and lvs
       (release 1.1: sign-off frozen, TopVia2 unchanged)
   * - R3-3
     - Partition pins on a piece without a tap are fed from the north only,
       while the partition's budget counts from the south ends of its straps.
     - risk
     - Removed with R3-1. ``make ir-sum`` adds the partition's worst drop to
       the top's worst drop at that partition's pins.
     - sign-off ir (top 0.78% VDD, 0.67% VSS); ``ir-sum`` (0.42%, 0.34%)
   * - R3-4
     - With the first VDD tap at x 912 um, the VDD bus ran 915 um one-sided to
       partition 0's west edge; a bus-only model put the drop there at 0.87%,
       and the sum 0.4 mV under 1.6%.
     - risk
     - The outer taps now stand at the ends; no point of a bus is more than
       715 um from a tap of its rail.
     - sign-off ir; ``ir-sum``
   * - R3-5
     - Under the notch, the channel between partitions 2 and 3 feeds the east
       end of the strip; a gap beside it could take its VSS strap's vias.
     - question
     - The tap search refuses any place whose gaps hold a TopVia2 of the other
       rail, channel straps included.
     - power grid stage log and its check of each column (release 1.1:
       sign-off frozen, TopVia2 unchanged)
   * - R3-6
     - The chip's cost of alternating taps (one trunk crossed by the other
       rail's feeds on TopMetal1) and the feed width that a pin accepts were
       not stated.
     - question
     - The integration guide gives the pins, the 24 um feed width, the cut ends
       beside each pin and the crossing.
     - ``make supply-taps`` on the hand-off LEF and GDS
   * - R3-7
     - No run was named for release 1.1.
     - question
     - Run record 8 and the release record give the ECO's sign-off runs.
     - sign-off of release 1.1

The review found sound, with wide margins: the most loaded tap's current
against TopMetal2's limit, the TopVia2 current a cut (either reading of the
LEF's cut-layer unit), the bus currents, TopMetal2 spacing at the cut ends,
and the wide-metal and slot rules on a column joined to a bus. It also noted
that the 5 um clearance first chosen was more than the rules need, which the
3 um clearance now uses.

Power management
----------------

The power plan of release 1.2 (the specification's section "Power
management") was reviewed by reading the requirements and the specification
alone, before the release's layouts were signed off. The review worked five
cases through the plan cycle by cycle: a gated register in scan shift and
capture, a pixel that arrives after a long gap, MBIST at speed through gated
clocks, coefficient loading while the pixel path is idle, and reset with the
gates closed. It also recomputed the plan's figures.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 27 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R4-1
     - Most of the partition's registers sit behind one or two gate cells and
       the rest on the free clock, so the spread of clock arrivals across
       both levels may exceed the 0.6 ns limit, and the specification's
       insertion delays are release 1.1's.
     - major
     - The tree builder balances the gated branches against the free ones.
       The first integrated layout measured 0.580 ns of flat skew, too close
       to the limit, so the partition's tree is built with a skew bound of
       0.05 ns instead of 0.1. The insertion delays are measured again on
       the release's layouts.
     - ``make clock-skew``; sign-off clocks, slack (shift and capture hold
       across the gates); ``make hold-buffers``
   * - R4-2
     - A seq_frame_start pulse may arrive while the core gate is closed, and
       the core request has no term for it.
     - question
     - A frame begins only when its start-of-frame pixel waits at the buffer
       head, and that pixel holds the gate open, so the pulse alone changes
       no register, as in release 1.1. The specification now says so.
     - proof ``core_clock_gate`` (every port free); ``+test=frames``,
       ``+test=blanking``
   * - R4-3
     - Case analysis holds scan_en in every mode, so its change at the gates'
       SCE pins is not timed before the first capture pulse.
     - minor
     - The specification states how the tester changes scan_en: with the
       clocks stopped, or one shift period before the capture pulse.
     - ``make scan-enable-timing`` (from release 1.3); stated in the
       specification's section "Test"
   * - R4-4
     - In shift the banks' clocks run and their enables come from scan
       flip-flops, so a scan test may write the banks at random.
     - minor (text)
     - The contents are undefined after a scan test, and BIST or a reload
       follows. This holds since release 1.0.
     - none; stated in the specification's section "Test"
   * - R4-5
     - The plan does not say what a BIST start does to a frame in progress.
     - question
     - The interface description does: a start stops pixel and coefficient
       acceptance, waits for the pipeline to drain and clears every row.
     - ``+test=mbist`` (BIST in mid-frame and during a row load)
   * - R4-6
     - The idle state was defined on pixel valid, while the core gate also
       stays open for a pixel held at the buffer head, and the measurement
       window was set by time.
     - minor (text)
     - The window was chosen by a probe of the run (the last event of every
       stripe at 247,605 ns), and the specification says that a pixel held
       at the head keeps the gate open.
     - ``make signoff-idle``, ``make idle-power``
   * - R4-7
     - Figures did not reconcile: the register counts, the top's 2,039
       registers against 2,014 flip-flops, and stage 5's products.
     - minor (text)
     - The top's 2,039 registers are 2,014 flip-flops and 25 latches. The
       pipeline table now gives the product that stage 5 registers.
     - none

The review found sound: the 12-cycle latency for a pixel that arrives after
a long gap, MBIST through the core and engine gates, coefficient loading with
the pixel path idle, and reset with every gate closed. Its recomputed
workload and idle figures agree with the plan's estimates.

Release 1.3 review
------------------

The plan for 165 MHz, in the specification's section "Timing closure at
165 MHz", was read against the requirements and the specification alone, with
the SRAM's and the cells' Liberty views for numbers, before the flow was run
on it. Its figures are hand estimates from those tables. Each finding below
names the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 27 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R5-1
     - The banks clocked 0.3 ns early sit outside the 0.6 ns spread of the
       registers' clock arrivals, so a skew figure that counts SRAM clock
       pins would read about 0.69 ns.
     - major
     - The early bank clock is scheduled skew, which the requirements' own
       change for 165 MHz names as a means. The skew figure covers the
       registers, as since release 1.0, and the banks' arrivals are
       reported beside it.
     - ``make clock-skew`` (SRAM clock pins in their own row)
   * - R5-2
     - The specification said that the constraints of shift and capture
       hold the resets at 1, so the bypass is timed in no mode, while the
       partition's misses in those modes are on its reset bypass.
     - major (text)
     - The top holds its resets in those modes, the partition's own
       constraints leave rst_n free, and the partition times its bypass. The
       section "Test" now says so.
     - sign-off slack of dmu_stripe in shift and capture
   * - R5-3
     - Partition 3's scan outputs in the at-speed modes: 1.1 ns inside the
       partition and 1.7 ns of wire against 2.81 ns leave no margin for the
       derates, so scan_out[15] to [19] may miss by 0.1 to 0.3 ns.
     - major
     - Repair in every mode on the corner's parasitics, with the partition's
       tighter scan-out budget, and judge the flat path.
     - sign-off slack of dmu_top in capture; ``make flat-timing``
   * - R5-4
     - A register stage in the coefficient distribution with the present
       ready loses a word in flight when a loader's buffer fills.
     - major
     - The stage is not built. The plan now states what it would need.
     - none needed
   * - R5-5
     - The plan gave the read's hold at the fast corner as over 2 ns. The
       fast view gives A_DOUT 1.84 ns, about 1.4 ns of slack after the early
       clock.
     - minor (text)
     - The figure is corrected.
     - sign-off slack of dmu_stripe, hold at the fast corner
   * - R5-6
     - The bank's Liberty has A_DOUT arcs from A_CLK only. Separate buffers
       on A_CLK and A_BIST_CLK would leave BIST reads timed from the wrong
       pin, and their skew unchecked.
     - minor
     - Both clock pins of a bank hang on one buffer.
     - the clock stage's log names one net for both pins of each bank
   * - R5-7
     - The plan did not say which modes the 137 MHz grade is timed in.
     - minor (text)
     - Every mode at both corners, MBIST included.
     - sign-off slack with clk_period 7.299, both levels
   * - R5-8
     - Found by the scan enable check: the TAP's 182 data and status
       registers behind its clock gates were scan flip-flops on no chain,
       with SCE on scan_en and SCD tied low, so a TCK edge in shift would
       clear them.
     - minor
     - Scan replacement follows jtag_tck through the clock gates, so these
       registers stay plain.
     - ``make scan-enable-timing``
   * - B-1
     - Testbench fault. The partition bench drives cfg_valid, cfg_addr and
       cfg_data from a task with nonblocking assignments after the clock
       edge, and in Verilator the new cfg_valid reaches a clock gate's latch
       after the edge, so a gate enabled by cfg_valid opens a cycle late.
       With addr_q and data_q behind such a gate, ``+test=late_row`` fails
       with "BENCH FAIL at 2843.350 ns: pixel (2, 0): output 2d6c3be4 sof 0,
       expected 2d6c3bff sof 0", and ``+test=tall_frame`` and
       ``+test=frame_2056`` fail at 4025.950 ns; the top bench passes.
     - minor
     - The bench is locked and is not mended. The configuration port's
       address and data pin registers load on every clk cycle, which the
       bench passes with.
     - the partition bench, run on a scratch copy of the RTL with the gate

   * - B-2
     - Testbench fault. The top bench's workload run gives its throughput as
       the pixels of lines 2 to 37 over the cycles they take, times a fixed
       137.0 MHz, whatever ``+period_ns`` it is given. At 6.061 ns it prints
       ``FIGURE mpixel_per_s 548.0``, and sign-off's goal of at least
       660 Mpixel/s fails on it.
     - major
     - Mended in commit 9380d0d, in release 1.3.1: the workload run divides
       its pixels by the time they take at ``+period_ns`` and prints its
       pixels per cycle beside the rate. Nothing else in the bench changed.
       Release 1.3 had kept the bench locked and the goal open in the
       testbench's pending list, which has lost that row.
     - ``+test=workload`` at 6.061 ns (660.0) and at 7.299 ns (548.0), both
       at 4.000 pixels a cycle; sign-off's bench and throughput goal in run
       record "Run 22: release 1.3.1 sign-off"

Release 1.4 review
------------------

The black-level guard of release 1.4 and the way it is added to release
1.3.1's layouts were read against the requirements before any patch or
layout work. The reading took the specification's sections "Function",
"Partition pipeline" and "Functional ECO of release 1.4", and the interface
page's register map, frame start pause and reset table. It worked the cases
below step by step, with the RTL patch and release 1.3.1's RTL for cycle
counts. The findings E-1 to E-12 came from that reading, and the last column
names the run that covers each, or says that it is still to be written.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 27 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E-1
     - A write of BLACK_LEVEL inside a frame. At the top it waits for the next
       frame start, but the partition's ``cfg_`` port has no shadow. A write in
       cycle t there guards every pixel that issues from cycle t+2 on, in the
       middle of a frame, and "Where requests meet" gives no outcome for a
       ``cfg_`` write that meets pixels in flight. The partition bench cannot test
       a write that takes effect only at the next frame start.
     - major
     - The interface page says that a stripe's registers take a ``cfg_`` write at
       once, from the second cycle after it, and that the top writes ``cfg_`` only
       in the frame-start copy, so a write inside a frame waits for the next
       frame start.
     - ``+test=black_level`` in ``dmu_tb`` (four writes inside frames, each
       with the old value to the frame's end) and in ``dmu_stripe_tb`` (a write
       at the port with pixels held at its input)
   * - E-2
     - The frame start pause is left as a placeholder, and its derivation adds
       the copy to the four row loads (1,090 + 100 + 20 cycles), while
       release 1.3.1 measured 1,085. The copy starts as soon as every stripe
       waits, so it runs beside the row loads. With correction enabled the
       extra word should not move the pause. With correction disabled the
       copy (95 words and 6 settle cycles) sets it, one cycle longer.
     - minor (text)
     - The interface page gives the measured pause: 1,085 cycles at 165 MHz, as
       in release 1.3.1, since the copy runs while the rows load, and 118
       cycles (117 in release 1.3.1) where the copy alone sets the pace.
     - ``+test=workload`` in ``dmu_tb`` on the patched RTL
       (``frame_gap_cycles``); ``+test=black_level`` checks the 118 cycles
       after a frame with correction disabled
   * - E-3
     - rst_n in mid-traffic returns BLACK_LEVEL to 0 at both levels. A host
       that then resends release 1.3.1's configuration packet (104 words
       from 0x00, as the frame vectors do) ends at 0x67, so every later
       frame runs unguarded with no error.
     - minor (text)
     - The interface page says that a packet must reach 0x68 (105 words) to set
       the guard and be sent again after rst_n.
     - ``+test=black_level`` in ``dmu_tb`` (rst_n alone in mid-traffic, a pixel
       in the first cycle after it, and the guard back at 0); ``make guard-sim-
       reset`` on the ECO's netlist
   * - E-4
     - The guard is compared at stage 0 on the input buffer's head and
       applied at stage 8 to the X register. That adds 24 flag flip-flops per
       partition and a gate on each of the 72 bits of the three 24-bit X sums,
       and loads the issue path with three
       comparators. The ring already holds each pixel's g at stage 9.
     - major
     - Not taken. gray_s9 and gray_s10 are outputs of the ring's AND-OR
       readout, which synthesis merged into the adder and the clamp, so the
       routed partition has no such nets. A compare there would rebuild the
       readout of ten entries for 30 bits. The compare at stage 0 reads the
       input buffer's registers, and the gate at the X register met 0.835 ns of
       slack in release 1.3.1.
     - sign-off slack of ``dmu_stripe-guard`` (run record "Run 23");
       ``+test=black_level`` in both benches and on the ECO's netlist
   * - E-5
     - The ECO section gives new flip-flops a clock from an existing leaf
       with spare fanout. The partition's BLACK_LEVEL sits behind a new gate
       (``u_black_level_gate``) with 10 sinks, more than the tree's 8-sink
       leaf limit, and each guard flag must hang on its own stage gate's
       branch. On a free core_clk leaf a flag would move on during a bubble
       and leave its pixel.
     - major
     - The specification's ECO section gives the rule: the new gate takes a
       core_clk leaf, two clock buffers of five registers each follow it, and
       each guard flag takes a leaf of the stage gate that clocks it in the
       RTL, or a new leaf buffer of that tree.
     - sign-off clocks, equivalence (clock sources) and slack of ``dmu_stripe-
       guard``; ``+test=black_level`` with input gaps in both benches and in
       sign-off's gate simulation
   * - E-6
     - Scan chains. Release 1.3.1's chains hold 865 to 867 flip-flops. The 34
       new partition flip-flops and the top's 10 raise the mean to about
       873.3, so the limit is about 899. "Next to a register placed near it"
       can put all 34 into one partition segment, and its four chains then
       reach up to 902 (+3.3%).
     - major
     - The edit shares the new registers among the segments, the shortest
       first, with at most four beyond an even share in the partition and none
       at the top, after a register of the same clock and never beside a lockup
       latch. The layout's chain trace fails the edit outside 3%.
     - chain trace of ``guard_edit`` at both levels (run records "Run 23" and
       "Run 24"); ``make guard-sim-scan`` on the ECO's netlists
   * - E-7
     - Hold on the new links. A new scan link, or a guard flag passed from
       one stage gate's branch to the next, joins registers whose clocks
       arrive through different gates, and ``u_black_level_gate`` adds its
       own delay. The ECO section has no hold repair, so the first sign-off
       at the fast corner can fail in shift and in func.
     - major
     - A hold round follows the edit. The pins that it connected are timed at
       the fast corner in every mode, and each under 0.1 ns gets a delay cell
       in a second edit, counted in cells added.
     - sign-off slack of both guard configurations; ``guard_hold`` in the run
       records
   * - E-8
     - The ECO section removes only filler cells. At the top the copy's last
       address moves from 0x67 to 0x68, which inverts four literals of the
       compare that ends the copy. Its cells in release 1.3.1 must be removed
       or left driving nothing, which leaves cells that serve no function.
       Whether a start cell may be resized is not said.
     - major
     - No start cell is removed or resized. The top keeps the release's
       compare, and the guard logic takes over the next state of copy_issue and
       settle at 0x67 and 0x68 only, ahead of their registers.
     - sign-off frozen (cells_removed, cells_resized, cells_moved) and
       equivalence of ``dmu_top-guard``
   * - E-9
     - The patch netlist is made "from the difference" of a full synthesis of
       the patched RTL. That netlist differs from the routed one throughout
       (restructured logic, layout buffers and sizes), and combinational nets
       such as head_data or the X sums need not exist under their RTL names.
     - major
     - Taken. The guard logic is a module of its own
       (``flow/guard/LEVEL_patch.sv``), synthesized alone and joined at
       register pins, and the edited netlist is proved against the patched RTL.
     - sign-off equiv and rtl of both guard configurations
   * - E-10
     - The partition's fill timing was +0.020 ns in release 1.3.1. The ECO
       redoes the whole level's metal fill from the new layout, and its
       targets table leaves out the fill timing and the 137 MHz grade.
     - major
     - The whole level's fill is redone, as in the release flow, and the fill
       timing of both levels and the 137 MHz grade are run on the ECO's
       layouts.
     - ``make guard-fill-timing-dmu_stripe`` and ``guard-fill-timing-dmu_top``;
       sign-off density; sign-off slack at 7.299 ns (run record "Run 24")
   * - E-11
     - The incremental route of the changed nets has no antenna step, and a
       diode that a repair adds is a new cell that the section does not
       place or count.
     - minor
     - The edit checks the antennas after the incremental route and stops on
       any violation.
     - ``guard_edit`` log at both levels; sign-off antenna of both guard
       configurations
   * - E-12
     - The guard flags sit behind the valid-only stage gates, so a stage with
       no pixel holds the last pixel's flags. The specification's section
       "Clock gates" asks for a proof that such a stale value changes no
       output, and none is planned.
     - minor
     - Not written. A flag register loads only with its own stage's data, so a
       stale flag sits beside a stale pixel that no output reads. The benches
       run bubbles through the pipeline, but no proof covers it.
     - ``+test=black_level`` with input gaps in both benches; the proof is an
       open item of the README

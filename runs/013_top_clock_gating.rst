Run 13: clock gating at the top
===============================

The power breakdown of release 1.1 (``scripts/power_breakdown.py`` on the
top's sign-off power report) gave the top's own cells 17.70 mW of the
block's 151.41 mW at the full-rate workload. Of the top's 2,039 registers,
1,409 were clocked on every cycle while their value changed on under 1% of
the edges, for 7.5 mW of clock-pin power, and the tree that drove them took
most of the top's 6.98 mW of clock tree.

Change
------

The top's units clock their quiet registers through 26 instances of
``dmu_clock_gate``, each enabled by its registers' load condition or by a
wider one with the load condition kept behind the gate. The gates and their
enables are listed in the specification, section "Clock gating at the top".
1,869 of the top's 2,014 flip-flops stand behind a gate.

Two gates load less often than the registers did before, the parser's
configuration address and data and the FIFO's input register. The proofs
``parser_config_write`` and ``coef_input_register`` show that no output
changes, and each has a control that fails.

Three problems were found and fixed on the way:

- The FIFO words, each on its own gated clock, were read by the mutant
  check's prover as a memory with eight write clocks, which it could not
  map, so it tried no survivor for equivalence. The words are now a packed
  array of flip-flops. Their netlist names changed from
  ``u_coef_cdc.storage[i][j]`` to ``u_coef_cdc.storage[32i+j]``.
- After the clock tree the gates take clk about 3 ns before the registers
  behind them, since the top's tree is balanced to the partitions' insertion
  delay. The discard counter's saturation test into its own gate missed
  setup by 0.039 ns at the tree stage, and the repair that followed took out
  the input buffer of jtag_trst_n, which sign-off's port buffer check
  caught. The discard gates now open on the discard flag alone.
- The gates of the packet parser and the read pointer decoded the FIFO word,
  which comes from coef_clk, and missed hold in shift by up to 0.90 ns at the
  slow corner. They now open on a waiting word, with the header decode and
  the pop condition behind the gate.

Results
-------

The layout was rebuilt from the RTL with ``make gds-dmu_top`` (the partition
unchanged), and sign-off ran ``--only power`` and ``--only timing`` on it.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Unit (mW, typical corner)
     - Release 1.1
     - Clock gating
   * - Clock tree
     - 6.980
     - 3.127
   * - Shadow registers
     - 5.036
     - 0.129
   * - Coefficient FIFO
     - 1.271
     - 0.598
   * - MBIST sequencer
     - 1.185
     - 0.130
   * - Synthesis and repair cells
     - 1.134
     - 1.094
   * - Line sequencer
     - 0.605
     - 0.236
   * - Coefficient distributor
     - 0.605
     - 0.231
   * - Packet parser
     - 0.516
     - 0.208
   * - JTAG TAP
     - 0.219
     - 0.027
   * - Scan lockup latches
     - 0.122
     - 0.111
   * - Reset synchronizers
     - 0.023
     - 0.024
   * - Top's own cells
     - 17.70
     - 5.92
   * - Block (top and four partitions)
     - 151.41
     - 139.63

The top's run counted the partitions at their Liberty power only, so the
block's figure adds four times the partition's own power run (33.43 mW,
``signoff run signoff/dmu_stripe.toml --only power``), the same as in
release 1.1. The block's power falls by 11.78 mW (7.8%). The breakdown lists
95 registers that are still clocked while quiet, 0.54 mW of clock-pin power::

  Registers clocked on 90% or more of the cycles whose Q changes on under 1% of them
    95 registers, 0.539 mW of clock-pin power (estimate)
    u_line_seq.line_limit                                           12 bits   0.062 mW
    u_shadow_regs.copy_address                                       7 bits   0.041 mW

Timing closes in every mode. The worst setup slack at the slow corner is
+0.554 ns in func, capture, mbist and jtag (``u_coef_dist.ld_row[5]`` to
partition 3's ``ld_row[5]``) and +5.632 ns in shift. The worst recovery slack
is +0.418 ns (rst_n into the reset synchronizer) and the worst hold slack
+0.075 ns. Electrical, clocks, constrained, exceptions and sdc pass.

Sign-off's design, bench, coverage and mutants checks ran on the final RTL
(``--only design,bench,coverage,mutants``). Every run of the bench passed,
at 548.0 Mpixel/s and a frame start pause of 904 cycles as before. Coverage
reached 99.53% of lines and 97.93% of branches. Seven of the nine branches
not reached are hold arms behind a gate whose enable already holds their
condition, or the saturation of a discard counter, which no short run
reaches. The mutants check caught 28 of 30 (2 more proved equivalent, 1 set
aside) and 17 of 20 in control logic, as in release 1.1, with the same five
survivors. ``make bench``, ``make bench-stripe`` and ``make prove-mutants``
(14 proofs) passed.

``make bench-full-frame`` checked 7,168,000 of 7,168,000 pixel words.
Sign-off's structure, equiv, rtl and crossings checks also passed on the
layout, and the crossings check still finds the FIFO words under
``u_coef_cdc.storage``.

Not run on this layout: the rest of the whole sign-off run (DRC, LVS, IR
drop, gatesim, frozen and the others), the own checks, the hand-off and the
netlist simulations. The repair after the clock tree still removes several
hundred buffers on each layout. On one intermediate layout of this run it
took out the input buffers of jtag_trst_n and coef_rst_n and left
u_stripe3's test_mode at a 2.833 ns slew against 2.507 ns, On the final
layout it removed 387 buffers with no failing endpoint at its start, kept
the port buffers, and the electrical check passed.

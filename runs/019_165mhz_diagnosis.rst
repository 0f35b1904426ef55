Run 19: release 1.2 at 6.061 ns
===============================

The release 1.2 layouts (commit f56da14) were timed by sign-off at the
165 MHz period, with nothing rebuilt. The constraints now read the at-speed
period from CLK_PERIOD, and both sign-off configurations pass it from
``[vars] clk_period``::

  signoff run signoff/dmu_stripe.toml --only slack --out OUT/stripe
  signoff run signoff/dmu_top.toml --only slack --out OUT/top
  python3 scripts/timing_classes.py OUT/stripe OUT/top

The flat run is ``flow/lib/flat_timing.tcl`` on both levels' final netlists
and the flow's parasitics, with the capacitance scaled per corner as
sign-off does. Every mode was timed at the slow, typical and fast corners.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - Setup, slow (ns)
     - Failing ends
     - Hold, fast (ns)
     - Run time
   * - dmu_stripe, every mode
     - -0.617
     - 616 checks
     - +0.067
     - 166 s
   * - dmu_top, every mode
     - -0.666
     - 63 checks
     - +0.067
     - 113 s
   * - flat, every mode
     - -0.646
     - TNS -38.98
     - +0.043
     - 66 s

Only setup at the slow corner misses. The typical and fast corners, every
hold check, the coefficient FIFO's crossings and the BIST compare pass.
Shift mode misses only through the partition's reset.

Failing endpoints by class
--------------------------

Each class is counted once per mode in which it fails. The func, mbist and
capture rows of a class are the same paths, because the constraints of these
modes differ only in case analysis on test_mode.

.. list-table::
   :header-rows: 1
   :widths: 26 14 8 10 42

   * - Class
     - Modes
     - Ends
     - Worst (ns)
     - Worst path
   * - Partition reset, test mode
     - shift, capture
     - 143
     - -0.617
     - rst_n to ``g_channel[0].u_blend.blend_s7[1]`` RESET_B (recovery),
       and 12 clock gate enables
   * - Top to partition 3, coefficient distribution
     - func, capture, mbist, jtag
     - 8
     - -0.666
     - ``u_coef_dist.ld_data[15]`` to ``u_stripe3/ld_data[15]``
   * - Top to partition 3, shadow registers
     - same
     - 4
     - -0.474
     - ``u_shadow_regs.cfg_data[13]`` to ``u_stripe3/cfg_data[13]``
   * - Sequencer to partitions 0 and 3
     - same
     - 3
     - -0.358
     - ``u_line_seq.line_limit[2]`` to ``u_stripe0/seq_line_limit[2]``
   * - Top reset to partition 3
     - func, mbist, jtag
     - 1
     - -0.221
     - ``u_main_reset_sync.stage2`` to ``u_stripe3/rst_n``
   * - Pixel pipeline, stage 5 to 6
     - func, capture, mbist
     - 14
     - -0.134
     - ``g_channel[0].u_blend.weight_s5[2]`` to ``product_s6[23]``
   * - SRAM read
     - func, capture, mbist
     - 96
     - -0.091
     - ``u_bank1.u_macro/A_DOUT[24]`` to ``u_prefetch.g_dout[1].word_q[24]``

Causes
------

**Partition reset in test mode.** In shift and capture, test_mode selects
the reset bypass, so rst_n drives every register's RESET_B. Its bound of one
at-speed period (``set_max_delay -ignore_clock_latency``) counts from the
port's input delay, which sits at the mean clock arrival of 1.92 ns, so the
tree has about 3.8 ns. The flow repaired mode func alone, where the same
tree is timed from the synchronizer with a whole period. The tree was left as
chains of sg13g2_buf_1 with slews up to 0.32 ns::

  rebuffer6778/X (sg13g2_buf_1)        0.3832    5.9338
  rebuffer6573/X (sg13g2_buf_1)        0.4242    6.3580
  blend_s7[1]$_DFF_PP0_/RESET_B                  6.3643   data arrival time
                                       -0.6166            slack (VIOLATED)

**Top to partition 3.** The distribution's word register drives a wire of
about 4 mm to partition 3 through four inverters of size 1 and 2, each over
0.9 ns with slews up to 1.13 ns. The flow had repaired against 7.299 ns on
the kit's nominal extraction, so the path had no pressure. The shadow
registers', the sequencer's and the top reset's wires are the same case.

**Pixel pipeline.** The blend stage's product ``(I(hi) - I(lo)) w`` is the
longest logic stage, repaired against 7.299 ns.

**SRAM read.** A_DOUT settles 5.44 ns after A_CLK with the late derate. The
bank's clock arrives at 1.95 ns and its pin register's at 1.76 ns (early),
so with 0.22 ns of uncertainty and the scan flip-flop's 0.32 ns of setup the
read misses by 0.09 ns::

  u_bank1.u_macro/A_CLK                                  1.9528
  u_bank1.u_macro/A_DOUT[24]          5.4384    7.3912
  u_prefetch.g_dout[1].word_q[24]/CLK           7.8170
  library setup time                 -0.3201    7.3007
                                     -0.0910   slack (VIOLATED)

The banks' other pins have at least 0.88 ns of setup slack (A_BIST_DIN),
and their hold at the fast corner is 0.09 ns or more.

Flow against sign-off
---------------------

Run 17 found the flow's timer 0.63 ns more optimistic than sign-off at the
top. The flow extracted with the kit's nominal rules and left the vias
without resistance, while sign-off gives each via cut 20 ohm up to Via4 and
scales the capacitance by 1.12 at the slow corner and 0.88 at the fast one.
The flow also timed and repaired mode func alone.

Plan
----

The specification's section "Timing closure at 165 MHz" gives each change,
the class that it answers, its expected gain and its effect on latency,
scan, MBIST, the clock tree, skew, hold and power. In short: the flow
repairs at 6.061 ns, in every mode at both corners, on parasitics taken as
sign-off takes them; the banks are clocked three tree levels early; no RTL
changes. A register stage in the coefficient distribution is held in reserve.

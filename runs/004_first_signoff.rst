Run 4: first full sign-off of both levels
=========================================

``signoff run`` ran whole on the routed partition and top of run 3 (6 cores
each, side by side, about 35 minutes). The partition passed 24 checks, including
slack in every mode at both corners, electrical, DRC, LVS, equivalence, rtl,
crossings and coverage. The top passed most checks but the following.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Check
     - Report line
     - Cause and fix
   * - gatesim (both)
     - ``BENCH FAIL at 3.650 ns: pix_out_valid 0001 during rst_n``
     - The bench held the resets low from time 0, so a netlist's flip-flops took
       no reset until a clock edge, and it judged outputs from the first edge.
       The resets now fall at 1 ns and outputs are judged two edges later.
   * - power, ir (partition)
     - ``the workload test=workload fails on the final netlist: frame 1 never
       began on stripe 0``
     - The same cause: the workload ran on a netlist that had never been reset.
   * - mutants (partition)
     - ``80 % (at least 85), 24 of 30 caught``
     - Better tests followed for the survivors (run 5).
   * - antenna (top)
     - ``net2573 on Metal4 at u_stripe3/ld_data[12] (ratio 201.89, at most
       200.00)``
     - The partition's abstract gives no gate area below its pin layer, so the
       router did not see the violation. The top now places a diode at each of
       the 512 partition inputs before global routing.
   * - slack (top)
     - ``recovery/shift/slow_1p08V_125C: -2.874 ns, rst_n to
       u_coef_cdc.read_pointer[0]/RESET_B``; ``hold/shift/slow: -2.6886 ns,
       u_coef_cdc.write_gray[0]/Q to u_coef_cdc.u_write_pointer_sync.stage1[0]/D``
     - The resets are now held released in shift and capture, as the tester
       drives them, and shift mode has hold-only false paths to the functional
       D pins between coef_clk and clk, which scan_en deselects.
   * - crossings (top)
     - ``scan_lockup_0_1 (coef_clk) to u_stripe0.scan_in[0] (clk)``
     - A scan segment that ends on coef_clk registers enters the partition
       through a coef_clk lockup latch. It is listed as a crossing that scan_en
       deselects at speed.
   * - equiv, rtl (top)
     - ``20 of 516 macro inputs differ from the synthesised netlist:
       u_stripe3/scan_in[0] ...``
     - Stitching rewires the partitions' scan inputs; they are held for the
       comparison, since the partition RTL never reads them.
   * - lvs (top)
     - ``nothing shows that this macro is clean``
     - The partition's run was written to another folder; the top finds it
       under build/signoff once both run there.

After the fixes, on the same top layout, slack passed 108 of 108 items (worst
setup +1.052 ns, hold +0.102 ns), and crossings, equiv, rtl and antenna passed.

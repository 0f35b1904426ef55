diff -ru a/tb/dmu_sram_fault.sv b/tb/dmu_sram_fault.sv
--- a/tb/dmu_sram_fault.sv
+++ b/tb/dmu_sram_fault.sv
@@ -1,44 +1,19 @@
 // Stuck cells in the SRAM model
 `timescale 1ns/1ps
 
-package dmu_sram_fault_pkg;
-
-  typedef struct {
-    int          bank;
-    logic [7:0]  address;
-    int          bit_index;
-    logic        value;
-  } stuck_cell_t;
-
-  // Cells that the running test has planted
-  stuck_cell_t cells [$];
-
-  function automatic void plant(int bank, logic [7:0] address, int bit_index, logic value);
-    stuck_cell_t stuck;
-    stuck.bank = bank;
-    stuck.address = address;
-    stuck.bit_index = bit_index;
-    stuck.value = value;
-    cells.push_back(stuck);
-  endfunction
-
-  function automatic void clear();
-    cells.delete();
-  endfunction
-
-endpackage
-
 // The module is bound into every instance of the kit's behavioral SRAM core,
 // so the fault sits in the memory array whatever the netlist names the bank.
-// The bank number is taken from the instance path (u_bank0 to u_bank2). A
+// The bank and stripe numbers are taken from the instance path (u_bank0 to
+// u_bank2, u_stripe0 to u_stripe3); a path without a stripe is stripe -1. A
 // stuck cell is rewritten on every falling edge, after the rising edge's
 // write, so each read returns the stuck value.
 module dmu_sram_fault (
   input logic clk
 );
-  import dmu_sram_fault_pkg::*;
+  import dmu_tb_pkg::*;
 
   int bank = -1;
+  int stripe = -1;
 
   initial begin
     string path;
@@ -47,12 +22,17 @@
       for (int b = 0; b < 3; b++)
         if (path.substr(i, i + 6) == $sformatf("u_bank%0d", b))
           bank = b;
+    for (int i = 0; i + 9 <= path.len(); i++)
+      for (int s = 0; s < STRIPES; s++)
+        if (path.substr(i, i + 8) == $sformatf("u_stripe%0d", s))
+          stripe = s;
+    stuck_cell_sites++;
   end
 
   always @(negedge clk)
-    foreach (cells[i])
-      if (cells[i].bank == bank)
-        SRAM_1P_behavioral_bm_bist.memory[cells[i].address][cells[i].bit_index] = cells[i].value;
+    foreach (stuck_cells[i])
+      if (stuck_cells[i].bank == bank && (stuck_cells[i].stripe < 0 || stuck_cells[i].stripe == stripe))
+        SRAM_1P_behavioral_bm_bist.memory[stuck_cells[i].address][stuck_cells[i].bit_index] = stuck_cells[i].value;
 
 endmodule
 
diff -ru a/tb/dmu_stripe_tb.sv b/tb/dmu_stripe_tb.sv
--- a/tb/dmu_stripe_tb.sv
+++ b/tb/dmu_stripe_tb.sv
@@ -485,10 +485,10 @@
 
   task automatic run_mbist_fault();
     bist_run(3'b000, 24'h00_00_00);
-    dmu_sram_fault_pkg::plant(2, 8'hA5, 13, 1'b1);
-    dmu_sram_fault_pkg::plant(0, 8'h3C, 0, 1'b0);
+    plant_stuck_cell(2, 8'hA5, 13, 1'b1);
+    plant_stuck_cell(0, 8'h3C, 0, 1'b0);
     bist_run(3'b101, 24'hA5_00_3C);
-    dmu_sram_fault_pkg::clear();
+    clear_stuck_cells();
     bist_run(3'b000, 24'h00_00_00);
   endtask
 
diff -ru a/tb/dmu_tb.sv b/tb/dmu_tb.sv
--- a/tb/dmu_tb.sv
+++ b/tb/dmu_tb.sv
@@ -505,6 +505,9 @@
     // Frame 5: the curve packet comes while the start waits for row 1, so it
     // applies to this frame; gray levels at and beyond the end planes. Frames
     // 3 to 5 run back to back, so each copy would start with the last line in flight.
+    // Its rows follow once frame 4 has begun, since the rows of a frame that
+    // has not started are judged by that frame's LINES alone.
+    wait_pixel(0, first + 4, 2 * STRIPE_WIDTH);
     void'(send_rows(plan[5], 0, 0));
     void'(coef.push_config(base_set, 0, CONFIG_SPAN, 7));
     void'(send_rows(plan[5], 1, 1));
@@ -891,6 +894,110 @@
     check_start(first + 3, 400);
   endtask
 
+  // Words that the stream takes past a stalled header before coef_in_ready falls
+  localparam int STALL_WORDS = 16;
+
+  // Row 3 of frame B sent before B starts, after a frame A whose LINES ends
+  // its rows at row 2 (16 lines, or correction disabled). The header must
+  // wait at the head of the stream until B's prefetch has begun block row 1,
+  // which happens in line 7, and the row must then serve lines 16 to 23.
+  task automatic row3_wait(input string label, input bit disabled_before, input bit repeat_row0, input int seed);
+    int first;
+    int plan [2];
+    int unsigned config_end;
+    int unsigned row3;
+    int unsigned repeat_end;
+    int count;
+    int moved_frame;
+    int moved_index;
+    plan[0] = new_plan(!disabled_before, MIN_LINES, seed);
+    plan[1] = new_plan(1'b1, 24, seed + 1);
+    first = frames_begun() + 1;
+    moved_frame = -1;
+    moved_index = -1;
+
+    // Frame A
+    config_end = send_config(plan[0]) + CONFIG_SPAN;
+    if (!disabled_before)
+      void'(send_rows(plan[0], 0, last_row(MIN_LINES)));
+    wait_sent(config_end);
+    wait_cycles(40);
+    send_frame(plan[0], seed, 0, MIN_LINES);
+
+    // B's set and rows: during A when A is disabled, else once A has drained;
+    // a repeated row 0 of stripe 0 carries other node data
+    if (disabled_before)
+      wait_pixel(0, first, 2 * STRIPE_WIDTH);
+    else
+      wait_drained(20000);
+    void'(send_config(plan[1]));
+    void'(send_rows(plan[1], 0, 2));
+    if (repeat_row0)
+      repeat_end = coef.push_row(seed + 2, 0, 0) + ROW_WORDS;
+    row3 = send_rows(plan[1], 3, 3);
+    fork
+      begin
+        wait_sent(row3 + STALL_WORDS + 1);
+        moved_frame = sb.frame[0];
+        moved_index = sb.index[0];
+      end
+    join_none
+
+    // B's pixels follow A's, or come 200 cycles after row 3's header is on the stream
+    if (!disabled_before) begin
+      count = 0;
+      while (coef.sent <= row3 && count < 20000) begin
+        @(posedge clk);
+        count++;
+      end
+      if (coef.sent <= row3)
+        fail($sformatf("%s: stream held at word %0d before frame %0d started, short of row 3's header at word %0d%s",
+                       label, coef.sent, first + 1, row3, repeat_row0 ? " behind the repeated row 0" : ""));
+      else if (repeat_row0)
+        $display("%s: repeated row 0 (words %0d to %0d) taken before frame %0d started", label,
+                 repeat_end - ROW_WORDS, repeat_end, first + 1);
+      wait_cycles(200);
+    end
+    send_frame(plan[1], seed + 1, 0, 24);
+
+    // Row 3's header waits until stripe 0 is in line 7 of B
+    count = 0;
+    while (moved_frame < 0 && !(sb.frame[0] == first + 1 && sb.index[0] >= 8 * STRIPE_WIDTH) && count < 40000) begin
+      @(posedge clk);
+      count++;
+    end
+    if (moved_frame < 0) begin
+      fail($sformatf("%s: stream still at word %0d with stripe 0 in frame %0d at pixel %0d, expected row 3 of stripe 0 (word %0d) taken by line 8 of frame %0d",
+                     label, coef.sent, sb.frame[0], sb.index[0], row3, first + 1));
+    end else begin
+      $display("%s: the stream moved past row 3 of stripe 0 with stripe 0 in frame %0d at pixel (%0d, %0d)",
+               label, moved_frame, moved_index % STRIPE_WIDTH, moved_index / STRIPE_WIDTH);
+      if (moved_frame != first + 1)
+        fail($sformatf("%s: row 3 of stripe 0 was taken before frame %0d started, expected it held until line 7 of that frame",
+                       label, first + 1));
+      else if (moved_index < 7 * STRIPE_WIDTH)
+        fail($sformatf("%s: row 3 of stripe 0 was taken at pixel (%0d, %0d) of frame %0d, expected it held until line 7",
+                       label, moved_index % STRIPE_WIDTH, moved_index / STRIPE_WIDTH, first + 1));
+    end
+    wait_drained(40000);
+    disable fork;
+
+    // Checks
+    if (coef.sent != coef.pushed)
+      fail($sformatf("%s: stream at word %0d after frame %0d, expected all %0d words taken", label,
+                     coef.sent, first + 1, coef.pushed));
+    check_frame(first, MIN_LINES * STRIPE_WIDTH, 1'b1);
+    check_frame(first + 1, 24 * STRIPE_WIDTH, 1'b1);
+  endtask
+
+  // Cases in a loop, so that the task is inlined once
+  task automatic run_row3_wait();
+    string labels [3] = '{"row 3 after a 16-line frame", "row 3 behind a repeated row 0",
+                          "row 3 during a disabled frame"};
+    for (int c = 0; c < 3; c++)
+      row3_wait(labels[c], c == 2, c == 1, 5100 + 10 * c);
+  endtask
+
   // Random gaps on every pixel source and on the coefficient stream
   task automatic run_backpressure();
     int lines;
@@ -1013,9 +1120,10 @@
       fail($sformatf("%s: MBIST_RESULT done %b busy %b after a start", label, value[0], value[1]));
   endfunction
 
-  // Poll MBIST_RESULT until done, then check that every SRAM passed; with
-  // during_run set, the first read comes while the run goes on
-  task automatic mbist_wait_done(input bit during_run);
+  // Poll MBIST_RESULT until done, then check each SRAM's fail bit and address
+  // against expected, where every SRAM passes by default; with during_run
+  // set, the first read comes while the run goes on
+  task automatic mbist_wait_done(input bit during_run, input logic [107:0] expected = '0);
     logic [127:0] value;
     longint start;
     bit first_read;
@@ -1036,10 +1144,19 @@
       end
     end while (!(value[0] && !value[1]));
     for (int k = 0; k < SRAMS; k++)
-      if (value[2 + 9 * k] !== 1'b0)
+      if (value[2 + 9 * k] !== expected[9 * k] && expected[9 * k])
+        fail($sformatf("BIST: SRAM %0d (stripe %0d, bank %0d) passed, expected it to fail at address %h", k, k / 3,
+                       k % 3, expected[9 * k + 1 +: 8]));
+      else if (value[2 + 9 * k] !== expected[9 * k])
         fail($sformatf("BIST: SRAM %0d (stripe %0d, bank %0d) failed at address %0d", k, k / 3, k % 3,
                        value[3 + 9 * k +: 8]));
-    $display("BIST done and passed, seen %0d cycles after the start", sb.cycle - start);
+      else if (expected[9 * k] && value[3 + 9 * k +: 8] !== expected[9 * k + 1 +: 8])
+        fail($sformatf("BIST: SRAM %0d (stripe %0d, bank %0d) failed at address %h, expected %h", k, k / 3, k % 3,
+                       value[3 + 9 * k +: 8], expected[9 * k + 1 +: 8]));
+    if (expected == '0)
+      $display("BIST done and passed, seen %0d cycles after the start", sb.cycle - start);
+    else
+      $display("BIST done with the planted faults, seen %0d cycles after the start", sb.cycle - start);
   endtask
 
   // Last cycle with some pix_in_ready high
@@ -1204,6 +1321,169 @@
     check_status();
   endtask
 
+  // BIST runs seen at the pins: pix_in_ready low on every stripe, outside
+  // rst_n, for the March's operations. Runs back to back count one each.
+  int bist_holds = 0;
+  int ready_low_cycles = 0;
+
+  always @(posedge clk) begin
+    if (rst_n && pix_in_ready == 4'b0000) begin
+      ready_low_cycles++;
+    end else begin
+      bist_holds += ready_low_cycles / MARCH_OPERATIONS;
+      ready_low_cycles = 0;
+    end
+  end
+
+  // Pulse rst_n through three coef_clk edges, released in mid-cycle
+  task automatic pulse_rst();
+    rst_n = 1'b0;
+    repeat (3) @(posedge coef_clk);
+    #2.9;
+    rst_n = 1'b1;
+  endtask
+
+  // A BIST start whose TCK stops two cycles after Update-DR runs once. The
+  // request then stays in the TAP, and no rst_n after the run may start
+  // another: the stripes discard pixels with pix_in_ready high.
+  task automatic run_bist_request_reset();
+    int holds;
+    int ready_after [STRIPES];
+    int low [STRIPES];
+    tap.reset_by_tms();
+    holds = bist_holds;
+    mbist_start();
+    tap.idle(2);
+    @(negedge jtag_tck);
+    tck_hold = 1'b1;
+    wait_cycles(4000);
+    $display("BIST request: runs with TCK stopped two cycles after Update-DR: %0d", bist_holds - holds);
+    if (bist_holds != holds + 1)
+      fail($sformatf("BIST request: BIST runs with TCK stopped after Update-DR: %0d, expected 1", bist_holds - holds));
+
+    // Two rst_n pulses 3,500 cycles apart, with pixels without pix_in_sof on every stripe after the first
+    for (int pulse = 0; pulse < 2; pulse++) begin
+      holds = bist_holds;
+      @(posedge coef_clk);
+      #2.3;
+      pulse_rst();
+      invalid_headers = 0;
+      if (pulse == 0)
+        for (int s = 0; s < STRIPES; s++)
+          pixels.push_pixels(s, 0, 7200 + s, 0, 0, 7200, 1'b0);
+      for (int s = 0; s < STRIPES; s++) begin
+        ready_after[s] = 0;
+        low[s] = 0;
+      end
+      for (int count = 1; count <= 3500; count++) begin
+        @(posedge clk);
+        #1;
+        for (int s = 0; s < STRIPES; s++)
+          if (ready_after[s] == 0 && pix_in_ready[s])
+            ready_after[s] = count;
+          else if (ready_after[s] != 0 && !pix_in_ready[s])
+            low[s]++;
+      end
+      $display("BIST request: after rst_n %0d, pix_in_ready high from cycle %0d %0d %0d %0d, then low for %0d %0d %0d %0d cycles; runs: %0d",
+               pulse + 1, ready_after[0], ready_after[1], ready_after[2], ready_after[3],
+               low[0], low[1], low[2], low[3], bist_holds - holds);
+      for (int s = 0; s < STRIPES; s++)
+        if (ready_after[s] == 0 || ready_after[s] > 40 || low[s] != 0)
+          fail($sformatf("BIST request: stripe %0d after rst_n %0d: pix_in_ready high from cycle %0d, then low for %0d cycles with only pixels without pix_in_sof offered",
+                         s, pulse + 1, ready_after[s], low[s]));
+      if (bist_holds != holds)
+        fail($sformatf("BIST request: BIST runs after rst_n %0d: %0d, expected none", pulse + 1, bist_holds - holds));
+    end
+    wait_drained(10000);
+
+    // TCK runs again: no run since the resets, and a new start gives one run
+    tck_hold = 1'b0;
+    check_mbist_idle(1'b0, "BIST request: after rst_n");
+    check_status();
+    holds = bist_holds;
+    mbist_start();
+    mbist_wait_done(1'b1);
+    wait_cycles(3000);
+    $display("BIST request: runs for a start with TCK running: %0d", bist_holds - holds);
+    if (bist_holds != holds + 1)
+      fail($sformatf("BIST request: BIST runs for a start with TCK running: %0d, expected 1", bist_holds - holds));
+  endtask
+
+  // Offsets in ns of rst_n's fall before the TCK edge in Capture-DR of an
+  // MBIST_RESULT read; a negative one falls after it. Without the stuck-cell
+  // model only the reads at 5, 55 and 120 ns are made, to save run time.
+  localparam int RESULT_RESET_OFFSETS [8] = '{-15, 5, 25, 45, 55, 75, 95, 120};
+
+  // rst_n close to the capture of MBIST_RESULT after a run that failed at
+  // bank 0 of stripe 0, address 0x5A, and at bank 2 of stripe 1, address
+  // 0xA5. A read gives done 1 with that result, or done 0. Without the
+  // stuck-cell model the run passes, and a result cleared by rst_n cannot be
+  // told from it.
+  task automatic run_bist_result_reset(input bit fault_required);
+    logic [127:0] value;
+    logic [107:0] expected;
+    int done_reads;
+    expected = '0;
+    done_reads = 0;
+    if (stuck_cell_sites != 0) begin
+      plant_stuck_cell(0, 8'h5A, 9, 1'b1, 0);
+      expected[0] = 1'b1;
+      expected[1 +: 8] = 8'h5A;
+
+      // Address bits 1 and 4 clear, so that a result address with either
+      // bit forced or inverted shows
+      plant_stuck_cell(2, 8'hA5, 20, 1'b0, 1);
+      expected[45] = 1'b1;
+      expected[46 +: 8] = 8'hA5;
+      $display("BIST result: stuck cells planted at address 5a of bank 0 in stripe 0 and a5 of bank 2 in stripe 1 (%0d SRAM cores carry the model)",
+               stuck_cell_sites);
+    end else if (fault_required) begin
+      fail("BIST result: no stuck-cell model in this build, so no run can fail; build the bench with tb/dmu_sram_fault.sv");
+    end else begin
+      $display("BIST result: no stuck-cell model in this build, so every run passes and a result cleared by rst_n is not told apart");
+    end
+    tap.reset_by_tms();
+
+    // One run per offset, then the read with rst_n. TCK rises in Capture-DR 150 ns after the last idle edge.
+    foreach (RESULT_RESET_OFFSETS[i]) begin
+      if (stuck_cell_sites == 0 && !(RESULT_RESET_OFFSETS[i] inside {5, 55, 120}))
+        continue;
+      mbist_start();
+      mbist_wait_done(1'b0, expected);
+      tap.instruction(IR_MBIST_RESULT);
+      tap.idle(4);
+      fork
+        begin
+          #(150.0 - real'(RESULT_RESET_OFFSETS[i]));
+          pulse_rst();
+        end
+      join_none
+      // The pulse ends within 200 ns, long before the scan does
+      tap.scan_dr('0, MBIST_RESULT_BITS, value);
+      invalid_headers = 0;
+      $display("BIST result: rst_n %0d ns before Capture-DR: done %b busy %b, SRAM 0 fail %b at %h",
+               RESULT_RESET_OFFSETS[i], value[0], value[1], value[2], value[10:3]);
+      if (value[1] !== 1'b0)
+        fail($sformatf("BIST result: rst_n %0d ns before Capture-DR: busy %b, expected 0", RESULT_RESET_OFFSETS[i],
+                       value[1]));
+      if (value[0] === 1'b1) begin
+        done_reads++;
+        if (value[109:2] !== expected)
+          fail($sformatf("BIST result: rst_n %0d ns before Capture-DR: done 1 with result %h, expected the last run's %h",
+                         RESULT_RESET_OFFSETS[i], value[109:2], expected));
+      end else if (value[0] !== 1'b0) begin
+        fail($sformatf("BIST result: rst_n %0d ns before Capture-DR: done %b", RESULT_RESET_OFFSETS[i], value[0]));
+      end
+      check_mbist_idle(1'b0, $sformatf("BIST result: after rst_n %0d ns before Capture-DR", RESULT_RESET_OFFSETS[i]));
+    end
+    $display("BIST result: %0d reads gave done 1", done_reads);
+
+    // Remove the fault; the next run passes
+    clear_stuck_cells();
+    mbist_start();
+    mbist_wait_done(1'b0);
+  endtask
+
   // A stripe that ends its frame early outputs every pixel it sent before
   task automatic check_early_count(input int frame_number, input int stripe, input int count);
     int k;
@@ -1596,8 +1876,18 @@
       "held_stripe": run_held_stripe();
       "mbist": run_mbist();
       "black_level": run_black_level();
+      "row3_wait", "bist_request_reset", "bist_result_reset": ;
       default: fail($sformatf("unknown test %s", test));
     endcase
+
+    // Tests that also close a run of their topic, each called from one place
+    // only, because every call site inlines the whole task
+    if (test == "blanking" || test == "row3_wait")
+      run_row3_wait();
+    if (test == "mbist" || test == "bist_request_reset")
+      run_bist_request_reset();
+    if (test == "mbist" || test == "bist_result_reset")
+      run_bist_result_reset(test == "bist_result_reset");
     finish_run();
   end
 
diff -ru a/tb/dmu_tb_pkg.sv b/tb/dmu_tb_pkg.sv
--- a/tb/dmu_tb_pkg.sv
+++ b/tb/dmu_tb_pkg.sv
@@ -333,6 +333,35 @@
     int vectors;
   } plan_t;
 
+  // Stuck SRAM cells. They take effect only in a bench built with
+  // tb/dmu_sram_fault.sv, which counts the SRAM cores it is bound into in
+  // stuck_cell_sites. A stripe of -1 matches every stripe.
+  typedef struct {
+    int          stripe;
+    int          bank;
+    logic [7:0]  address;
+    int          bit_index;
+    logic        value;
+  } stuck_cell_t;
+
+  stuck_cell_t stuck_cells [$];
+  int stuck_cell_sites = 0;
+
+  function automatic void plant_stuck_cell(int bank, logic [7:0] address, int bit_index, logic value,
+                                           int stripe = -1);
+    stuck_cell_t stuck;
+    stuck.stripe = stripe;
+    stuck.bank = bank;
+    stuck.address = address;
+    stuck.bit_index = bit_index;
+    stuck.value = value;
+    stuck_cells.push_back(stuck);
+  endfunction
+
+  function automatic void clear_stuck_cells();
+    stuck_cells.delete();
+  endfunction
+
   // Set once the power-on reset has acted. A netlist starts at random
   // values, so no port is judged before then.
   bit checking = 1'b0;

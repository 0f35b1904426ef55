diff -ru a/rtl/dmu_coef_loader.sv b/rtl/dmu_coef_loader.sv
--- a/rtl/dmu_coef_loader.sv
+++ b/rtl/dmu_coef_loader.sv
@@ -2,13 +2,13 @@
 //
 // Node row r lives in bank r mod 3. For each bank the loader keeps the row
 // that it holds, whether that row is complete, and whether it belongs to the
-// frame in progress (or, outside a frame, the coming one) or to the frame
-// after it ("next"). A row packet starts with the word at ld_addr 0; the
-// word at ld_addr ROW_WORDS-1 completes it. The first word of the expected
-// row waits in the input buffer (ld_ready drops) until its bank is free: the
-// bank is empty, or its row is no longer needed because the prefetch has
-// begun the block row after it or has read the frame's last line. Any other
-// packet is accepted and dropped, with its payload.
+// frame in progress (or, outside a correction-enabled frame, the coming one)
+// or to the frame after it ("next"). A row packet starts with the word at
+// ld_addr 0; the word at ld_addr ROW_WORDS-1 completes it. The first word of
+// the expected row waits in the input buffer (ld_ready drops) until its bank
+// is free: the bank is empty, or its row is no longer needed because the
+// prefetch has begun the block row after it or has read the frame's last
+// line. Any other packet is accepted and dropped, with its payload.
 module dmu_coef_loader
   import dmu_pkg::*;
 (
@@ -36,6 +36,7 @@
 
   // frame state
   input  logic             frame_end,
+  input  logic             in_frame,
   input  logic             correction_enable,
   input  logic [11:0]      lines,
 
@@ -127,12 +128,13 @@
     end
   end
 
-  // after the frame's last row the next expected row is row 0 of the next
-  // frame
+  // After the last row of a correction-enabled frame in progress, the next
+  // expected row is row 0 of the next frame. Outside such a frame LINES may
+  // still be that of the frame before, so the rows wait for their own frame.
   logic       effective_next;
   logic [8:0] effective_row;
   logic [1:0] effective_bank;
-  assign effective_next = expect_next | (expect_row > last_row);
+  assign effective_next = expect_next | (in_frame && correction_enable && expect_row > last_row);
   assign effective_row = (effective_next & ~expect_next) ? 9'd0 : expect_row;
   assign effective_bank = (effective_next & ~expect_next) ? 2'd0 : expect_bank;
 
diff -ru a/rtl/dmu_mbist_seq.sv b/rtl/dmu_mbist_seq.sv
--- a/rtl/dmu_mbist_seq.sv
+++ b/rtl/dmu_mbist_seq.sv
@@ -40,13 +40,21 @@
   logic       snapshot_load;
   logic       snapshot_clock;
 
+  // Keep the requests' synchronizer and acknowledges through rst_n. A
+  // request that the TAP still holds after a reset has been seen already,
+  // so it starts nothing, and the TAP may lower it whenever TCK runs.
   dmu_sync #(.WIDTH(2)) u_request_sync (
     .clk(clk),
-    .rst_n(rst_n),
+    .rst_n(1'b1),
     .d({status_request, bist_request}),
     .q({status_request_sync, bist_request_sync})
   );
 
+  always_ff @(posedge clk) begin
+    bist_acknowledge <= bist_request_sync;
+    status_acknowledge <= status_request_sync;
+  end
+
   // Start a run on a new request; a request while busy is acknowledged
   // and dropped
   assign bist_launch = bist_request_sync && !bist_acknowledge && !bist_busy;
@@ -66,13 +74,11 @@
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      bist_acknowledge <= 1'b0;
       stripe_bist_start <= 1'b0;
       bist_busy <= 1'b0;
       bist_done <= 1'b0;
       start_guard <= '0;
     end else begin
-      bist_acknowledge <= bist_request_sync;
       stripe_bist_start <= bist_launch;
       if (bist_launch) begin
         bist_busy <= 1'b1;
@@ -89,36 +95,26 @@
     end
   end
 
-  // Collect the results as done rises; they then stay until the next run
+  // Collect the results as done rises. They then stay until the next run
+  // ends, also through rst_n: the TAP reads them with done for up to two TCK
+  // edges after rst_n has cleared done.
   assign result_load = bist_busy && run_finished;
 
   dmu_clock_gate u_result_gate (
     .clk(clk),
-    .enable(result_load || !rst_n),
+    .enable(result_load && rst_n),
     .scan_en(scan_en),
     .gclk(result_clock)
   );
 
-  always_ff @(posedge result_clock or negedge rst_n) begin
-    if (!rst_n) begin
-      bist_result <= '0;
-    end else begin
-      for (int k = 0; k < 12; k++) begin
-        bist_result[9*k] <= stripe_bist_fail[k];
-        bist_result[9*k+1 +: 8] <= stripe_bist_fail_address[8*k +: 8];
-      end
+  always_ff @(posedge result_clock) begin
+    for (int k = 0; k < 12; k++) begin
+      bist_result[9*k] <= stripe_bist_fail[k];
+      bist_result[9*k+1 +: 8] <= stripe_bist_fail_address[8*k +: 8];
     end
   end
 
   // Snapshot the status counters for the TAP
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      status_acknowledge <= 1'b0;
-    end else begin
-      status_acknowledge <= status_request_sync;
-    end
-  end
-
   assign snapshot_load = status_request_sync && !status_acknowledge;
 
   dmu_clock_gate u_snapshot_gate (
diff -ru a/rtl/dmu_stripe.sv b/rtl/dmu_stripe.sv
--- a/rtl/dmu_stripe.sv
+++ b/rtl/dmu_stripe.sv
@@ -262,6 +262,7 @@
     .bist_hold(bist_hold),
     .bist_finish(bist_finish),
     .frame_end(frame_end),
+    .in_frame(seq_in_frame),
     .correction_enable(correction_enable),
     .lines(lines),
     .prefetch_block_row(prefetch_block_row),

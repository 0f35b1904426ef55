diff --git a/rtl/dmu_pkg.sv b/rtl/dmu_pkg.sv
index 0e6f1bc..e0b7aac 100644
--- a/rtl/dmu_pkg.sv
+++ b/rtl/dmu_pkg.sv
@@ -18,6 +18,7 @@ package dmu_pkg;
   localparam logic [6:0] REG_PLANE_LEVEL = 7'h02;
   localparam logic [6:0] REG_CURVE = 7'h10;
   localparam logic [6:0] REG_XTALK = 7'h50;
+  localparam logic [6:0] REG_BLACK_LEVEL = 7'h68;
 
   localparam int PIPELINE_LATENCY = 12;
 
diff --git a/rtl/dmu_shadow_regs.sv b/rtl/dmu_shadow_regs.sv
index c6b824f..f120354 100644
--- a/rtl/dmu_shadow_regs.sv
+++ b/rtl/dmu_shadow_regs.sv
@@ -27,7 +27,7 @@ module dmu_shadow_regs
   localparam int CURVE_ENTRIES = 64;
   localparam int XTALK_ENTRIES = 24;
   localparam logic [6:0] LAST_PLANE = REG_PLANE_LEVEL + 7'(PLANES - 1);
-  localparam logic [6:0] LAST_ADDRESS = REG_XTALK + 7'(XTALK_ENTRIES - 1);
+  localparam logic [6:0] LAST_ADDRESS = REG_BLACK_LEVEL;
 
   // seq_ready follows a cfg_ write within three cycles, and the line
   // sequencer registers it once more
@@ -38,6 +38,7 @@ module dmu_shadow_regs
   logic [5:0]  plane_level [PLANES];
   logic [7:0]  curve [CURVE_ENTRIES];
   logic [15:0] xtalk [XTALK_ENTRIES];
+  logic [9:0]  black_level;
 
   logic        register_space;
   logic [6:0]  register_address;
@@ -108,6 +109,14 @@ module dmu_shadow_regs
     end
   end
 
+  always_ff @(posedge write_clock or negedge rst_n) begin
+    if (!rst_n) begin
+      black_level <= '0;
+    end else if (register_space && register_address == REG_BLACK_LEVEL) begin
+      black_level <= write_data[9:0];
+    end
+  end
+
   // Select the register being copied
   always_comb begin
     read_value = '0;
@@ -131,6 +140,9 @@ module dmu_shadow_regs
         read_value = xtalk[i];
       end
     end
+    if (copy_address == REG_BLACK_LEVEL) begin
+      read_value = {6'd0, black_level};
+    end
   end
 
   // Copy every register to the stripes, then let seq_ready settle
diff --git a/rtl/dmu_stripe.sv b/rtl/dmu_stripe.sv
index 53ca410..cafbfa3 100644
--- a/rtl/dmu_stripe.sv
+++ b/rtl/dmu_stripe.sv
@@ -123,6 +123,7 @@ module dmu_stripe
   logic [PLANES-1:0][5:0] plane_level;
   logic [63:0][7:0]       curve;
   logic [2:0][7:0][15:0]  xtalk;
+  logic [9:0]             black_level;
 
   dmu_stripe_cfg u_cfg (
     .clk(clk),
@@ -137,7 +138,8 @@ module dmu_stripe
     .lines(lines),
     .plane_level(plane_level),
     .curve(curve),
-    .xtalk(xtalk)
+    .xtalk(xtalk),
+    .black_level(black_level)
   );
 
   // ---------------------------------------------------------------------
@@ -168,6 +170,7 @@ module dmu_stripe
   logic [29:0] gray_s9;
   logic [29:0] gray_s10;
   logic [29:0] corrected_s10;
+  logic [2:0]  guard_s8;
   logic [10:0] stage_clock;
   logic        bist_read_landed;
 
@@ -221,7 +224,9 @@ module dmu_stripe
     .gray_s6(gray_s6),
     .gray_s9(gray_s9),
     .gray_s10(gray_s10),
-    .corrected_s10(corrected_s10)
+    .corrected_s10(corrected_s10),
+    .black_level(black_level),
+    .guard_s8(guard_s8)
   );
 
   // ---------------------------------------------------------------------
@@ -435,6 +440,7 @@ module dmu_stripe
       .band_s6(gray_s6[MSB -: 3]),
       .gray_s9(gray_s9[MSB -: 10]),
       .gray_s10(gray_s10[MSB -: 10]),
+      .guard_s8(guard_s8[c]),
       .blend_s7(blend_s7[c]),
       .first_s7(blend_s7[FIRST]),
       .second_s7(blend_s7[SECOND]),
diff --git a/rtl/dmu_stripe_cfg.sv b/rtl/dmu_stripe_cfg.sv
index 24614ef..e81483a 100644
--- a/rtl/dmu_stripe_cfg.sv
+++ b/rtl/dmu_stripe_cfg.sv
@@ -27,7 +27,8 @@ module dmu_stripe_cfg
   output logic [11:0]                 lines,
   output logic [PLANES-1:0][5:0]      plane_level,
   output logic [63:0][7:0]            curve,
-  output logic [2:0][7:0][15:0]       xtalk
+  output logic [2:0][7:0][15:0]       xtalk,
+  output logic [9:0]                  black_level
 );
 
   logic        valid_q;
@@ -139,4 +140,22 @@ module dmu_stripe_cfg
     end
   end
 
+  // BLACK_LEVEL
+  logic black_level_clock;
+
+  dmu_clock_gate u_black_level_gate (
+    .clk(core_clk),
+    .enable((valid_q && addr_q == REG_BLACK_LEVEL) || !rst_n),
+    .scan_en(scan_en),
+    .gclk(black_level_clock)
+  );
+
+  always_ff @(posedge black_level_clock or negedge rst_n) begin
+    if (!rst_n) begin
+      black_level <= '0;
+    end else begin
+      black_level <= data_q[9:0];
+    end
+  end
+
 endmodule
diff --git a/rtl/dmu_stripe_ctrl.sv b/rtl/dmu_stripe_ctrl.sv
index d9cda4c..56bb097 100644
--- a/rtl/dmu_stripe_ctrl.sv
+++ b/rtl/dmu_stripe_ctrl.sv
@@ -73,7 +73,11 @@ module dmu_stripe_ctrl
   output logic [29:0] gray_s6,
   output logic [29:0] gray_s9,
   output logic [29:0] gray_s10,
-  input  logic [29:0] corrected_s10
+  input  logic [29:0] corrected_s10,
+
+  // black-level guard
+  input  logic [9:0]  black_level,
+  output logic [2:0]  guard_s8
 );
 
   // ---------------------------------------------------------------------
@@ -446,6 +450,35 @@ module dmu_stripe_ctrl
   assign gray_s9 = ring_s9[29:0];
   assign gray_s10 = ring_s10[29:0];
 
+  // ---------------------------------------------------------------------
+  // Black-level guard, stages 1 to 8
+
+  // Compare each channel's gray level with BLACK_LEVEL as the pixel issues.
+  // The register changes only at a frame start, with the pipeline empty.
+  logic [8:1][2:0] guard_pipe;
+
+  always_ff @(posedge stage_clock[0] or negedge rst_n) begin
+    if (!rst_n) begin
+      guard_pipe[1] <= '0;
+    end else begin
+      for (int c = 0; c < 3; c++) begin
+        guard_pipe[1][c] <= head_data[29 - 10 * c -: 10] < black_level;
+      end
+    end
+  end
+
+  for (genvar k = 2; k <= 8; k++) begin : g_guard
+    always_ff @(posedge stage_clock[k - 1] or negedge rst_n) begin
+      if (!rst_n) begin
+        guard_pipe[k] <= '0;
+      end else begin
+        guard_pipe[k] <= guard_pipe[k - 1];
+      end
+    end
+  end
+
+  assign guard_s8 = guard_pipe[8];
+
   // ---------------------------------------------------------------------
   // Output registers (stage 11) and sequencing outputs
 
diff --git a/rtl/dmu_xtalk_mix.sv b/rtl/dmu_xtalk_mix.sv
index 4b98acd..adad1bb 100644
--- a/rtl/dmu_xtalk_mix.sv
+++ b/rtl/dmu_xtalk_mix.sv
@@ -4,6 +4,7 @@
 // level.
 // Stage 7: products k1 B1 and k2 B2.
 // Stage 8: X = 128 B + k1 B1 + k2 B2, signed 24 bits.
+// Stage 8: X = 0 for a subpixel below BLACK_LEVEL, so that it leaves with g.
 // Stage 9: corr = (X + 4096) >>> 13, added to g.
 // Stage 10: clamp to 0 .. 1023 and correction-enable select; the result goes
 // to the output register in dmu_stripe_ctrl (stage 11).
@@ -17,6 +18,7 @@ module dmu_xtalk_mix (
   input  logic [2:0]         band_s6,
   input  logic [9:0]         gray_s9,
   input  logic [9:0]         gray_s10,
+  input  logic               guard_s8,
 
   // own blended offset and the two others in R, G, B order
   input  logic signed [13:0] blend_s7,
@@ -66,7 +68,7 @@ module dmu_xtalk_mix (
     if (!rst_n) begin
       mix_s9 <= '0;
     end else begin
-      mix_s9 <= (24'(own_s8) <<< 7) + 24'(first_product_s8) + 24'(second_product_s8);
+      mix_s9 <= guard_s8 ? '0 : (24'(own_s8) <<< 7) + 24'(first_product_s8) + 24'(second_product_s8);
     end
   end
 

diff --git a/tb/dmu_stripe_tb.sv b/tb/dmu_stripe_tb.sv
index 77ce9a2..979c5b6 100644
--- a/tb/dmu_stripe_tb.sv
+++ b/tb/dmu_stripe_tb.sv
@@ -171,6 +171,16 @@ module dmu_stripe_tb;
   int pixels_left = 0;
   int pixel_position = 0;
 
+  // Pixels around a black level when pixel_level is set, with random gaps
+  int pixel_level = -1;
+  int pixel_gap_percent = 0;
+
+  function automatic logic [29:0] source_pixel(int position);
+    if (pixel_level >= 0)
+      return black_level_pixel(pixel_level, pixel_seed, 0, position);
+    return pixel_word(pixel_seed, 0, position);
+  endfunction
+
   function automatic void send_frame(int seed, int lines);
     pixel_seed = seed;
     pixel_position = 0;
@@ -184,9 +194,10 @@ module dmu_stripe_tb;
       pixel_position++;
       pixels_left--;
     end
-    if (!pix_in_valid || taken) begin
-      pix_in_valid <= pixels_left > 0;
-      pix_in_data <= pixel_word(pixel_seed, 0, pixel_position);
+    // A source restarts its pixel on a reset
+    if (!pix_in_valid || taken || !rst_n) begin
+      pix_in_valid <= pixels_left > 0 && (pixel_gap_percent == 0 || $urandom_range(99) >= pixel_gap_percent);
+      pix_in_data <= source_pixel(pixel_position);
       pix_in_sof <= pixel_position == 0;
     end
   end
@@ -236,6 +247,12 @@ module dmu_stripe_tb;
   int accept_gaps = 0;
   longint last_accept = 0;
   longint last_output = 0;
+
+  // Outputs and acceptance cycles kept by frame_tag * 16384 + position
+  bit keep_outputs = 1'b0;
+  int frame_tag = 0;
+  logic [29:0] kept_output [int];
+  longint kept_accept [int];
   node_square_t nodes;
   int nodes_block = -1;
 
@@ -282,6 +299,10 @@ module dmu_stripe_tb;
                          pix_out_data, pix_out_sof, head.data, head.sof));
         outputs++;
         last_output = cycle;
+        if (keep_outputs) begin
+          kept_output[frame_tag * 16384 + head.position] = pix_out_data;
+          kept_accept[frame_tag * 16384 + head.position] = head.accepted;
+        end
       end
     end
   end
@@ -471,6 +492,270 @@ module dmu_stripe_tb;
     bist_run(3'b000, 24'h00_00_00);
   endtask
 
+  // ---------------------------------------------------------------------
+  // Black-level guard
+
+  // Register set for the guard: plane 0 at gray 0 with CURVE[0] = 0 and no
+  // cross-talk in band 0, so codes 0 to 15 take plane 0's offset in full
+  function automatic dmu_config_t guard_config(int seed, bit enable, int lines, int level);
+    dmu_config_t value;
+    value = random_config(seed, enable, lines);
+    value.plane_level[0] = 6'd0;
+    value.curve[0] = 8'd0;
+    for (int c = 0; c < 3; c++)
+      value.xtalk[c][0] = 16'd0;
+    value.black_level = 10'(level);
+    return value;
+  endfunction
+
+  // Write every register but BLACK_LEVEL, queue the rows and the pixels
+  // around a black level, and take a new tag for the outputs
+  task automatic queue_guard_frame(input dmu_config_t value, input int seed, input int pattern_level,
+                                   input int frame_seed);
+    write_config(value);
+    node_seed = LIFTED_PLANE_0 | seed;
+    nodes_block = -1;
+    if (value.enable)
+      for (int r = 0; r <= last_row(int'(value.lines)); r++)
+        void'(push_row(node_seed, r));
+    accepted = 0;
+    outputs = 0;
+    accept_gaps = 0;
+    frame_tag++;
+    pixel_level = pattern_level;
+    send_frame(frame_seed, int'(value.lines));
+  endtask
+
+  // Compare each kept output of a frame by subpixel: below level it must
+  // be the gray level, otherwise what the reference gives without the guard
+  task automatic check_guard(input string label, input dmu_config_t value, input int level,
+                             input int pattern_level, input int frame_seed, input bit whole_frame);
+    dmu_config_t unguarded_set;
+    int count;
+    int compared;
+    int wrong;
+    int missing;
+    int below;
+    int at_level;
+    int code_zero;
+    int zero_min;
+    int zero_max;
+    int alone [6];
+    unguarded_set = value;
+    unguarded_set.black_level = '0;
+    count = int'(value.lines) * STRIPE_WIDTH;
+    compared = 0;
+    wrong = 0;
+    missing = 0;
+    below = 0;
+    at_level = 0;
+    code_zero = 0;
+    zero_min = 1024;
+    zero_max = -1;
+    alone = '{0, 0, 0, 0, 0, 0};
+    for (int i = 0; i < count; i++) begin
+      int k;
+      int x;
+      int y;
+      logic [29:0] pixel;
+      logic [29:0] unguarded;
+      logic [29:0] out;
+      logic [29:0] expected_pixel;
+      bit pixel_ok;
+      k = frame_tag * 16384 + i;
+      if (!kept_output.exists(k)) begin
+        missing++;
+        continue;
+      end
+      pixel = black_level_pixel(pattern_level, frame_seed, 0, i);
+      x = i % STRIPE_WIDTH;
+      y = i / STRIPE_WIDTH;
+      unguarded = pixel;
+      if (value.enable)
+        unguarded = reference_pixel(unguarded_set, node_square(node_seed, 0, x, y), pixel, x, y);
+      out = kept_output[k];
+      pixel_ok = 1'b1;
+      for (int c = 0; c < 3; c++) begin
+        int g;
+        int expected;
+        g = channel_value(pixel, c);
+        expected = (!value.enable || g < level) ? g : channel_value(unguarded, c);
+        expected_pixel[29 - 10 * c -: 10] = 10'(expected);
+        compared++;
+        if (g < level)
+          below++;
+        else if (g == level)
+          at_level++;
+        if (g == 0 && value.enable) begin
+          code_zero++;
+          if (channel_value(out, c) < zero_min)
+            zero_min = channel_value(out, c);
+          if (channel_value(out, c) > zero_max)
+            zero_max = channel_value(out, c);
+          if (channel_value(unguarded, c) == 0)
+            fail($sformatf("%s: pixel (%0d, %0d) channel %0d: code 0 is not lifted without the guard, so the case tests nothing",
+                           label, x, y, c));
+        end
+        if (channel_value(out, c) != expected) begin
+          wrong++;
+          pixel_ok = 1'b0;
+          fail($sformatf("%s: pixel (%0d, %0d) channel %0d: gray %0d gave %0d, expected %0d (BLACK_LEVEL %0d, %0s)",
+                         label, x, y, c, g, channel_value(out, c), expected, level,
+                         g < level ? "below, so left at the gray level" : "not below, so corrected"));
+        end
+      end
+      if (pixel_ok && level > 0 && i % BLACK_CASES >= 1 && i % BLACK_CASES <= 6)
+        alone[i % BLACK_CASES - 1]++;
+      if (i == 1)
+        $display("%s: pixel (1, 0) in %h out %h, expected %h, without the guard %h", label, pixel, out,
+                 expected_pixel, unguarded);
+    end
+
+    // Summary of what was compared
+    $display("%s: BLACK_LEVEL %0d, correction %0s: %0d subpixels compared, %0d wrong, %0d outputs missing",
+             label, level, value.enable ? "enabled" : "disabled", compared, wrong, missing);
+    if (value.enable) begin
+      $display("%s: %0d below the level expected at the gray level, %0d at the level expected corrected",
+               label, below, at_level);
+      $display("%s: %0d subpixels at code 0 gave %0d to %0d; right pixels with R, G, B alone below the level %0d %0d %0d, alone at it %0d %0d %0d",
+               label, code_zero, zero_min, zero_max, alone[0], alone[1], alone[2], alone[3], alone[4], alone[5]);
+    end else begin
+      $display("%s: every subpixel expected at the gray level, %0d of them below the level", label, below);
+    end
+    if (whole_frame && missing != 0)
+      fail($sformatf("%s: %0d outputs were not seen", label, missing));
+    if (compared == 0)
+      fail($sformatf("%s: no output compared", label));
+    if (value.enable && level > 0 && (below == 0 || at_level == 0 || alone[0] == 0 || alone[1] == 0 || alone[2] == 0
+                                      || alone[3] == 0 || alone[4] == 0 || alone[5] == 0))
+      fail($sformatf("%s: a case was never compared (below %0d, at %0d, alone %0d %0d %0d %0d %0d %0d)", label,
+                     below, at_level, alone[0], alone[1], alone[2], alone[3], alone[4], alone[5]));
+    if (value.enable && code_zero == 0)
+      fail($sformatf("%s: no subpixel at code 0 compared", label));
+  endtask
+
+  // One frame: registers, then BLACK_LEVEL unless level_word is negative, then the start
+  task automatic guard_frame(input string label, input dmu_config_t value, input int level_word,
+                             input int pattern_level, input int seed);
+    queue_guard_frame(value, seed, pattern_level, seed + 10);
+    if (level_word >= 0)
+      write_register(ADDR_BLACK_LEVEL, 16'(level_word));
+    start_armed = 1'b1;
+    wait_frame(40000);
+    check_outputs(int'(value.lines));
+    check_guard(label, value, int'(value.black_level), pattern_level, seed + 10, 1'b1);
+  endtask
+
+  task automatic run_black_level();
+    dmu_config_t value;
+    int lines;
+    longint write_cycle;
+    int ready_after;
+    bit offered;
+    int held;
+    keep_outputs = 1'b1;
+    lines = 16;
+
+    // The reset value, then 1 with bits above [9:0] set, on the same pixels and nodes
+    guard_frame("BLACK_LEVEL 0 from reset", guard_config(9500, 1'b1, lines, 0), -1, 1, 9500);
+    guard_frame("BLACK_LEVEL 1", guard_config(9500, 1'b1, lines, 1), 'hFC01, 1, 9500);
+    guard_frame("BLACK_LEVEL 1023", guard_config(9502, 1'b1, lines, 1023), 'hFFFF, 1023, 9502);
+
+    // 517, written with the start-of-frame pixel and the one behind it
+    // already held, then junk at every address above 0x68; gaps put bubbles
+    // into the pipeline
+    value = guard_config(9503, 1'b1, lines, 517);
+    pixel_gap_percent = 30;
+    queue_guard_frame(value, 9503, 517, 9513);
+    held = 0;
+    while (!(seq_sof_wait && accepted == 2) && held < 2000) begin
+      @(posedge clk);
+      held++;
+    end
+    wait_cycles(10);
+    write_register(ADDR_BLACK_LEVEL, 16'hFE05);
+    write_cycle = cycle;
+    for (int a = ADDR_BLACK_LEVEL + 1; a < 'h80; a++)
+      write_register(a, 16'(hash4(9503, a, 7, 7)));
+    $display("BLACK_LEVEL 517 written at cycle %0d with %0d pixels held and seq_sof_wait %b", write_cycle,
+             accepted, seq_sof_wait);
+    if (accepted != 2 || !seq_sof_wait)
+      fail($sformatf("BLACK_LEVEL 517: %0d pixels accepted before the write, expected 2 held", accepted));
+    start_armed = 1'b1;
+    wait_frame(40000);
+    pixel_gap_percent = 0;
+    check_outputs(lines);
+    check_guard("BLACK_LEVEL 517", value, 517, 517, 9513, 1'b1);
+    for (int i = 0; i < 2; i++)
+      if (kept_accept.exists(frame_tag * 16384 + i))
+        $display("BLACK_LEVEL 517: pixel %0d accepted at cycle %0d, %0s the write", i,
+                 kept_accept[frame_tag * 16384 + i], kept_accept[frame_tag * 16384 + i] < write_cycle ? "before" : "after");
+
+    guard_frame("BLACK_LEVEL 0 written", guard_config(9504, 1'b1, lines, 0), 0, 517, 9504);
+    guard_frame("correction disabled", guard_config(9505, 1'b0, lines, 600), 600, 600, 9505);
+
+    // rst_n alone at line 5 of a frame at 1
+    value = guard_config(9506, 1'b1, lines, 1);
+    queue_guard_frame(value, 9506, 1, 9516);
+    write_register(ADDR_BLACK_LEVEL, 16'd1);
+    start_armed = 1'b1;
+    while (accepted < 5 * STRIPE_WIDTH + 77)
+      @(posedge clk);
+    @(negedge clk);
+    rst_n = 1'b0;
+    $display("rst_n asserted at pixel (%0d, %0d), %0d outputs seen", accepted % STRIPE_WIDTH,
+             accepted / STRIPE_WIDTH, outputs);
+    check_guard("BLACK_LEVEL 1 before rst_n", value, 1, 1, 9516, 1'b0);
+    owed.delete();
+    start_armed = 1'b0;
+    pixels_left = 0;
+
+    // The next frame's source waits on the port through the reset; no row is kept
+    value = guard_config(9507, 1'b1, lines, 0);
+    for (int count = 1; count <= 8; count++) begin
+      @(posedge clk);
+      #1;
+      if (count >= 2 && (pix_in_ready !== 1'b0 || pix_out_valid !== 1'b0))
+        fail($sformatf("cycle %0d of rst_n: pix_in_ready %b pix_out_valid %b", count, pix_in_ready, pix_out_valid));
+      if (count == 2) begin
+        cfg = value;
+        node_seed = LIFTED_PLANE_0 | 9507;
+        nodes_block = -1;
+        accepted = 0;
+        outputs = 0;
+        frame_tag++;
+        pixel_level = 1;
+        send_frame(9517, lines);
+      end
+    end
+    ld_words.delete();
+    ld_sent = ld_pushed;
+    @(negedge clk);
+    rst_n = 1'b1;
+
+    // The start-of-frame pixel is offered in the first cycle of pix_in_ready high
+    ready_after = 0;
+    offered = 1'b0;
+    for (int count = 1; count <= 60 && ready_after == 0; count++) begin
+      @(posedge clk);
+      #1;
+      if (pix_in_ready) begin
+        ready_after = count;
+        offered = pix_in_valid && pix_in_sof && pix_in_data == black_level_pixel(1, 9517, 0, 0);
+      end
+    end
+    $display("after rst_n: pix_in_ready high from cycle %0d, start-of-frame pixel offered then: %b", ready_after, offered);
+    if (ready_after == 0 || !offered)
+      fail("no start-of-frame pixel taken in the first cycle of pix_in_ready after rst_n");
+    write_config(value);
+    for (int r = 0; r <= last_row(lines); r++)
+      void'(push_row(node_seed, r));
+    start_armed = 1'b1;
+    wait_frame(40000);
+    check_outputs(lines);
+    check_guard("after rst_n", value, 0, 1, 9517, 1'b1);
+  endtask
+
   // Watchdog
   initial begin
     #1;
@@ -506,6 +791,7 @@ module dmu_stripe_tb;
       "late_row": run_late_row();
       "line_limit": run_line_limit();
       "mbist_fault": run_mbist_fault();
+      "black_level": run_black_level();
       default: fail($sformatf("unknown test %s", test));
     endcase
     finish_run();
diff --git a/tb/dmu_tb.sv b/tb/dmu_tb.sv
index 6a2341b..a6af5bc 100644
--- a/tb/dmu_tb.sv
+++ b/tb/dmu_tb.sv
@@ -1213,6 +1213,349 @@ module dmu_tb;
                      frame_number, stripe, sb.stats.exists(k) ? sb.stats[k].out_count : 0, count));
   endtask
 
+  // Register set for the guard: plane 0 at gray 0 with CURVE[0] = 0 and no
+  // cross-talk in band 0, so codes 0 to 15 take plane 0's offset in full
+  function automatic dmu_config_t guard_config(int seed, bit enable, int lines, int level);
+    dmu_config_t cfg;
+    cfg = random_config(seed, enable, lines);
+    cfg.plane_level[0] = 6'd0;
+    cfg.curve[0] = 8'd0;
+    for (int c = 0; c < 3; c++)
+      cfg.xtalk[c][0] = 16'd0;
+    cfg.black_level = 10'(level);
+    return cfg;
+  endfunction
+
+  function automatic int new_guard_plan(bit enable, int lines, int level, int seed);
+    return sb.add_plan(guard_config(seed, enable, lines, level), LIFTED_PLANE_0 | seed, 0);
+  endfunction
+
+  // Write BLACK_LEVEL alone and return the index of the value word
+  function automatic int unsigned send_black_level(logic [31:0] value);
+    void'(coef.push(config_header(ADDR_BLACK_LEVEL, 1)));
+    return coef.push(value);
+  endfunction
+
+  // Fill 0x69 to 0xFF with junk; the word at 0xE8 differs from 0x68 only in address bit 7
+  function automatic int unsigned send_junk_above(int seed);
+    void'(coef.push(config_header(ADDR_BLACK_LEVEL + 1, 'hFF - ADDR_BLACK_LEVEL)));
+    for (int a = ADDR_BLACK_LEVEL + 1; a <= 'hFF; a++)
+      void'(coef.push(a == 'hE8 ? 32'hFFFF_FD55 : hash4(seed, a, 7, 7)));
+    return last_word();
+  endfunction
+
+  // Queue a frame of pixels around a black level on every stripe
+  function automatic void send_guard_frame(int plan, int level, int seed, int lines);
+    for (int s = 0; s < STRIPES; s++)
+      for (int i = 0; i < lines * STRIPE_WIDTH; i++)
+        pixels.push(s, black_level_pixel(level, seed, s, i), i == 0, plan);
+  endfunction
+
+  // Note where the stream stood when a word was taken
+  longint word_cycle [int unsigned];
+
+  task automatic watch_word(input int unsigned word_index, input string label);
+    wait_sent(word_index);
+    word_cycle[word_index] = sb.cycle;
+    $display("%s: taken at cycle %0d, stripe 0 in frame %0d at pixel (%0d, %0d)", label, sb.cycle,
+             sb.frame[0], sb.index[0] % STRIPE_WIDTH, sb.index[0] / STRIPE_WIDTH);
+  endtask
+
+  // Compare each kept output of a frame by subpixel: below level it must
+  // be the gray level, otherwise what the reference gives without the guard
+  task automatic check_guard(input string label, input int frame_number, input int plan, input int level,
+                             input int pattern_level, input int seed, input bit whole_frame,
+                             input longint after_cycle, input int next_level);
+    dmu_config_t unguarded_set;
+    int count;
+    int compared;
+    int wrong;
+    int missing;
+    int below;
+    int between_after;
+    int at_level;
+    int code_zero;
+    int zero_min;
+    int zero_max;
+    int alone [6];
+    unguarded_set = sb.plans[plan].cfg;
+    unguarded_set.black_level = '0;
+    count = int'(unguarded_set.lines) * STRIPE_WIDTH;
+    compared = 0;
+    wrong = 0;
+    missing = 0;
+    below = 0;
+    between_after = 0;
+    at_level = 0;
+    code_zero = 0;
+    zero_min = 1024;
+    zero_max = -1;
+    alone = '{0, 0, 0, 0, 0, 0};
+    for (int s = 0; s < STRIPES; s++)
+      for (int i = 0; i < count; i++) begin
+        longint k;
+        logic [29:0] pixel;
+        logic [29:0] unguarded;
+        logic [29:0] out;
+        logic [29:0] expected_pixel;
+        bit pixel_ok;
+        int x;
+        int y;
+        k = longint'(sb.key(frame_number, s)) * 16384 + i;
+        if (!sb.kept_output.exists(k)) begin
+          missing++;
+          continue;
+        end
+        pixel = black_level_pixel(pattern_level, seed, s, i);
+        x = i % STRIPE_WIDTH;
+        y = i / STRIPE_WIDTH;
+        unguarded = pixel;
+        if (unguarded_set.enable)
+          unguarded = reference_pixel(unguarded_set, node_square(sb.plans[plan].node_seed, s, x, y), pixel, x, y);
+        out = sb.kept_output[k];
+        pixel_ok = 1'b1;
+        for (int c = 0; c < 3; c++) begin
+          int g;
+          int expected;
+          g = channel_value(pixel, c);
+          expected = (!unguarded_set.enable || g < level) ? g : channel_value(unguarded, c);
+          expected_pixel[29 - 10 * c -: 10] = 10'(expected);
+          compared++;
+          if (after_cycle >= 0 && sb.kept_accept[k] > after_cycle
+              && g >= (level < next_level ? level : next_level) && g < (level > next_level ? level : next_level))
+            between_after++;
+          if (g < level) begin
+            below++;
+          end else if (g == level) begin
+            at_level++;
+          end
+          if (g == 0 && unguarded_set.enable) begin
+            code_zero++;
+            if (channel_value(out, c) < zero_min)
+              zero_min = channel_value(out, c);
+            if (channel_value(out, c) > zero_max)
+              zero_max = channel_value(out, c);
+            if (channel_value(unguarded, c) == 0)
+              fail($sformatf("%s: stripe %0d pixel (%0d, %0d) channel %0d: code 0 is not lifted without the guard, so the case tests nothing",
+                             label, s, x, y, c));
+          end
+          if (channel_value(out, c) != expected) begin
+            wrong++;
+            pixel_ok = 1'b0;
+            fail($sformatf("%s: stripe %0d pixel (%0d, %0d) channel %0d: gray %0d gave %0d, expected %0d (BLACK_LEVEL %0d, %0s)",
+                           label, s, x, y, c, g, channel_value(out, c), expected, level,
+                           g < level ? "below, so left at the gray level" : "not below, so corrected"));
+          end
+        end
+        if (pixel_ok && level > 0 && i % BLACK_CASES >= 1 && i % BLACK_CASES <= 6)
+          alone[i % BLACK_CASES - 1]++;
+        if (s == 0 && i == 1)
+          $display("%s: stripe 0 pixel (1, 0) in %h out %h, expected %h, without the guard %h", label, pixel,
+                   out, expected_pixel, unguarded);
+      end
+
+    // Summary of what was compared
+    $display("%s: frame %0d, BLACK_LEVEL %0d, correction %0s: %0d subpixels compared, %0d wrong, %0d outputs missing",
+             label, frame_number, level, unguarded_set.enable ? "enabled" : "disabled", compared, wrong, missing);
+    if (unguarded_set.enable)
+      $display("%s: %0d below the level expected at the gray level, %0d at the level expected corrected",
+               label, below, at_level);
+    else
+      $display("%s: every subpixel expected at the gray level, %0d of them below the level", label, below);
+    if (after_cycle >= 0)
+      $display("%s: %0d subpixels between this frame's level and the next one, %0d, accepted after that was written at cycle %0d",
+               label, between_after, next_level, after_cycle);
+    if (unguarded_set.enable)
+      $display("%s: %0d subpixels at code 0 gave %0d to %0d; right pixels with R, G, B alone below the level %0d %0d %0d, alone at it %0d %0d %0d",
+               label, code_zero, zero_min, zero_max, alone[0], alone[1], alone[2], alone[3], alone[4], alone[5]);
+    if (whole_frame && missing != 0)
+      fail($sformatf("%s: %0d outputs of frame %0d were not seen", label, missing, frame_number));
+    if (compared == 0)
+      fail($sformatf("%s: no output compared", label));
+    if (unguarded_set.enable && level > 0 && (below == 0 || at_level == 0 || alone[0] == 0 || alone[1] == 0 || alone[2] == 0
+                                      || alone[3] == 0 || alone[4] == 0 || alone[5] == 0))
+      fail($sformatf("%s: a case was never compared (below %0d, at %0d, alone %0d %0d %0d %0d %0d %0d)", label,
+                     below, at_level, alone[0], alone[1], alone[2], alone[3], alone[4], alone[5]));
+    if (unguarded_set.enable && code_zero == 0)
+      fail($sformatf("%s: no subpixel at code 0 compared", label));
+    if (after_cycle >= 0 && between_after == 0)
+      fail($sformatf("%s: no subpixel that level %0d would change was accepted after it was written", label, next_level));
+  endtask
+
+  // Cycles with pix_in_ready[0] low between the last pixel of one frame and
+  // the acceptance of the next frame's pixel 2, as the workload measures it
+  function automatic int frame_gap(int frame_number);
+    return sb.stats[sb.key(frame_number + 1, 0)].low_at_second - sb.stats[sb.key(frame_number, 0)].low_at_last;
+  endfunction
+
+  localparam int COPY_START_CYCLES = 118;
+
+  // Black-level guard at the block's pins
+  task automatic run_black_level();
+    int lines;
+    int first;
+    int plan [8];
+    int unsigned config_end;
+    int unsigned level_word [8];
+    int reset_frame;
+    int ready_after [STRIPES];
+    bit first_taken [STRIPES];
+    int gap;
+    int copy_gap;
+    sb.keep_outputs = 1'b1;
+    lines = 16;
+    first = frames_begun() + 1;
+
+    // Frames: 0 and 1 differ only in BLACK_LEVEL (reset value 0, then 1),
+    // 2 at 1023, 3 at 517, 4 back at 0, 5 disabled, 6 at 1 until rst_n, 7 after it
+    plan[0] = new_guard_plan(1'b1, 40, 0, 9000);
+    plan[1] = new_guard_plan(1'b1, 40, 1, 9000);
+    plan[2] = new_guard_plan(1'b1, lines, 1023, 9002);
+    plan[3] = new_guard_plan(1'b1, lines, 517, 9003);
+    plan[4] = new_guard_plan(1'b1, lines, 0, 9004);
+    plan[5] = new_guard_plan(1'b0, lines, 600, 9005);
+    plan[6] = new_guard_plan(1'b1, lines, 1, 9006);
+    plan[7] = new_guard_plan(1'b1, lines, 0, 9007);
+
+    // Frames 0 and 1 back to back in the workload's order, so that the
+    // pause between them is the workload's
+    config_end = send_config(plan[0]) + CONFIG_SPAN;
+    void'(send_rows(plan[0], 0, last_row(40)));
+    void'(send_rows(plan[1], 0, 0));
+    void'(send_config(plan[1]));
+    level_word[1] = send_black_level(32'd1);
+    void'(send_rows(plan[1], 1, last_row(40)));
+    fork
+      watch_word(level_word[1], $sformatf("BLACK_LEVEL 1 for frame %0d", first + 1));
+    join_none
+    wait_sent(config_end);
+    wait_cycles(40);
+    send_guard_frame(plan[0], 1, 9010, 40);
+    send_guard_frame(plan[1], 1, 9010, 40);
+    wait_drained(100000);
+    gap = frame_gap(first);
+    $display("FIGURE guard_frame_gap_cycles %0d", gap);
+    $display("frame start pause: %0d cycles with pix_in_ready low, %0.2f us at %0.3f ns", gap,
+             real'(gap) * period_ns / 1000.0, period_ns);
+
+    // Frame 2 at 1023 and frame 3 at 517, back to back with gaps on three
+    // stripes, so that bubbles run through the pipeline. Frame 3's level,
+    // written as a word with bits above [9:0] set, arrives during frame 2.
+    for (int s = 1; s < STRIPES; s++)
+      pixels.gap_percent[s] = 15 * s;
+    config_end = send_config(plan[2]) + CONFIG_SPAN;
+    level_word[2] = send_black_level(32'hA5A5_A7FF);
+    void'(send_rows(plan[2], 0, last_row(lines)));
+    wait_sent(level_word[2]);
+    wait_cycles(40);
+    send_guard_frame(plan[2], 1023, 9012, lines);
+    wait_pixel(0, first + 2, 2 * STRIPE_WIDTH);
+    void'(send_rows(plan[3], 0, 0));
+    void'(send_config(plan[3]));
+    level_word[3] = send_black_level(32'hFFFF_FE05);
+    void'(send_rows(plan[3], 1, last_row(lines)));
+    fork
+      watch_word(level_word[3], $sformatf("BLACK_LEVEL 517 for frame %0d", first + 3));
+    join_none
+    send_guard_frame(plan[3], 517, 9013, lines);
+
+    // Frame 4 back at 0, written inside frame 3 with junk above 0x68 behind it
+    wait_pixel(0, first + 3, 2 * STRIPE_WIDTH);
+    void'(send_config(plan[4]));
+    level_word[4] = send_black_level(32'd0);
+    void'(send_junk_above(9014));
+    void'(send_rows(plan[4], 0, last_row(lines)));
+    fork
+      watch_word(level_word[4], $sformatf("BLACK_LEVEL 0 for frame %0d", first + 4));
+    join_none
+    send_guard_frame(plan[4], 517, 9014, lines);
+
+    // Frame 5 with correction disabled at 600; frame 6's rows load during it
+    wait_pixel(0, first + 4, 2 * STRIPE_WIDTH);
+    for (int s = 1; s < STRIPES; s++)
+      pixels.gap_percent[s] = 0;
+    void'(send_config(plan[5]));
+    level_word[5] = send_black_level(32'd600);
+    fork
+      watch_word(level_word[5], $sformatf("BLACK_LEVEL 600 for frame %0d", first + 5));
+    join_none
+    send_guard_frame(plan[5], 600, 9015, lines);
+    wait_pixel(0, first + 5, 2 * STRIPE_WIDTH);
+    void'(send_config(plan[6]));
+    level_word[6] = send_black_level(32'd1);
+    void'(send_rows(plan[6], 0, last_row(lines)));
+    send_guard_frame(plan[6], 1, 9016, lines);
+
+    // rst_n alone in frame 6, line 5; frame 7 waits on the port through it
+    wait_pixel(0, first + 6, 5 * STRIPE_WIDTH + 77);
+    copy_gap = frame_gap(first + 5);
+    @(negedge clk);
+    rst_n = 1'b0;
+    $display("rst_n asserted at pixel (%0d, %0d) of stripe 0, frame %0d", sb.index[0] % STRIPE_WIDTH,
+             sb.index[0] / STRIPE_WIDTH, sb.frame[0]);
+    repeat (4) @(posedge coef_clk);
+    coef.flush();
+    for (int s = 0; s < STRIPES; s++)
+      pixels.flush(s);
+    repeat (4) @(posedge coef_clk);
+    void'(send_config(plan[7]));
+    void'(send_rows(plan[7], 0, last_row(lines)));
+    reset_frame = frames_begun() + 1;
+    send_guard_frame(plan[7], 1, 9017, lines);
+    @(posedge coef_clk);
+    #2.9;
+    rst_n = 1'b1;
+
+    // The start-of-frame pixel is on the port in the first cycle of pix_in_ready high
+    for (int s = 0; s < STRIPES; s++) begin
+      ready_after[s] = 0;
+      first_taken[s] = 1'b0;
+    end
+    for (int count = 1; count <= 60; count++) begin
+      @(posedge clk);
+      #1;
+      for (int s = 0; s < STRIPES; s++)
+        if (ready_after[s] == 0 && pix_in_ready[s]) begin
+          ready_after[s] = count;
+          first_taken[s] = pix_in_valid[s] && pix_in_sof[s]
+                           && pix_in_data[30 * s +: 30] == black_level_pixel(1, 9017, s, 0);
+        end
+    end
+    $display("after rst_n: pix_in_ready high from cycle %0d %0d %0d %0d, start-of-frame pixel offered then: %b %b %b %b",
+             ready_after[0], ready_after[1], ready_after[2], ready_after[3],
+             first_taken[0], first_taken[1], first_taken[2], first_taken[3]);
+    for (int s = 0; s < STRIPES; s++)
+      if (ready_after[s] == 0 || !first_taken[s])
+        fail($sformatf("stripe %0d: no start-of-frame pixel taken in the first cycle of pix_in_ready after rst_n", s));
+    wait_drained(100000);
+
+    // Checks by frame
+    // Checks by frame; each level written inside the frame before it
+    foreach (level_word[f])
+      if (f >= 1 && f <= 6 && !word_cycle.exists(level_word[f]))
+        word_cycle[level_word[f]] = -1;
+    check_guard("BLACK_LEVEL 0 from reset", first, plan[0], 0, 1, 9010, 1'b1, word_cycle[level_word[1]], 1);
+    check_guard("BLACK_LEVEL 1", first + 1, plan[1], 1, 1, 9010, 1'b1, -1, 0);
+    check_guard("BLACK_LEVEL 1023", first + 2, plan[2], 1023, 1023, 9012, 1'b1, word_cycle[level_word[3]], 517);
+    check_guard("BLACK_LEVEL 517", first + 3, plan[3], 517, 517, 9013, 1'b1, word_cycle[level_word[4]], 0);
+    check_guard("BLACK_LEVEL 0 written", first + 4, plan[4], 0, 517, 9014, 1'b1, word_cycle[level_word[5]], 600);
+    check_guard("correction disabled", first + 5, plan[5], 600, 600, 9015, 1'b1, -1, 0);
+    check_guard("BLACK_LEVEL 1 before rst_n", first + 6, plan[6], 1, 1, 9016, 1'b0, -1, 0);
+    check_guard("after rst_n", reset_frame, plan[7], 0, 1, 9017, 1'b1, -1, 0);
+    check_frame(first, 40 * STRIPE_WIDTH, 1'b1);
+    check_frame(first + 1, 40 * STRIPE_WIDTH, 1'b1);
+    for (int f = 2; f <= 5; f++)
+      check_frame(first + f, lines * STRIPE_WIDTH, 1'b0);
+    check_frame(reset_frame, lines * STRIPE_WIDTH, 1'b1);
+
+    // Start after the disabled frame with the next rows in, which the copy
+    // paces. Release 1.3.1 took 117 cycles here; the copy now writes one word more.
+    $display("FIGURE frame_start_copy_cycles %0d", copy_gap);
+    if (copy_gap != COPY_START_CYCLES)
+      fail($sformatf("frame start after the disabled frame took %0d cycles, expected %0d",
+                     copy_gap, COPY_START_CYCLES));
+  endtask
+
   // Watchdog
   initial begin
     #1;
@@ -1252,6 +1595,7 @@ module dmu_tb;
       "backpressure": run_backpressure();
       "held_stripe": run_held_stripe();
       "mbist": run_mbist();
+      "black_level": run_black_level();
       default: fail($sformatf("unknown test %s", test));
     endcase
     finish_run();
diff --git a/tb/dmu_tb_pixel_source.sv b/tb/dmu_tb_pixel_source.sv
index 48049ea..d14646a 100644
--- a/tb/dmu_tb_pixel_source.sv
+++ b/tb/dmu_tb_pixel_source.sv
@@ -21,14 +21,17 @@ module dmu_tb_pixel_source
   // Pixels waiting in each lane; the tag names the plan of a start-of-frame pixel
   pixel_t lanes [STRIPES][$];
   int gap_percent [STRIPES];
+  bit withdraw [STRIPES];
 
   initial begin
     pix_in_valid = '0;
     pix_in_data = '0;
     pix_in_sof = '0;
     pix_in_tag = '0;
-    for (int s = 0; s < STRIPES; s++)
+    for (int s = 0; s < STRIPES; s++) begin
       gap_percent[s] = 0;
+      withdraw[s] = 1'b0;
+    end
   end
 
   function automatic void push(int stripe, logic [29:0] data, logic sof, int tag);
@@ -65,6 +68,14 @@ module dmu_tb_pixel_source
     return word;
   endfunction
 
+  // Drop every pixel not yet taken, as a source does on a reset. The pixel
+  // on the port is replaced at the next edge, so call this only while
+  // pix_in_ready is low.
+  function automatic void flush(int stripe);
+    lanes[stripe].delete();
+    withdraw[stripe] = 1'b1;
+  endfunction
+
   // A pixel stays at the head of its lane until it is taken
   function automatic bit idle();
     for (int s = 0; s < STRIPES; s++)
@@ -77,9 +88,10 @@ module dmu_tb_pixel_source
   always @(posedge clk) begin
     for (int s = 0; s < STRIPES; s++) begin
       bit hold;
-      hold = pix_in_valid[s] && !pix_in_ready[s];
-      if (pix_in_valid[s] && pix_in_ready[s])
+      hold = pix_in_valid[s] && !pix_in_ready[s] && !withdraw[s];
+      if (pix_in_valid[s] && pix_in_ready[s] && !withdraw[s])
         void'(lanes[s].pop_front());
+      withdraw[s] = 1'b0;
       if (!hold) begin
         if (lanes[s].size() > 0 && $urandom_range(99) >= gap_percent[s]) begin
           pix_in_valid[s] <= 1'b1;
diff --git a/tb/dmu_tb_pkg.sv b/tb/dmu_tb_pkg.sv
index c8c9bf3..8845f1b 100644
--- a/tb/dmu_tb_pkg.sv
+++ b/tb/dmu_tb_pkg.sv
@@ -28,6 +28,7 @@ package dmu_tb_pkg;
   localparam int ADDR_PLANE_LEVEL = 'h02;
   localparam int ADDR_CURVE = 'h10;
   localparam int ADDR_XTALK = 'h50;
+  localparam int ADDR_BLACK_LEVEL = 'h68;
   localparam int CONFIG_SPAN = 'h68;
 
   // TAP instructions and data registers
@@ -55,6 +56,7 @@ package dmu_tb_pkg;
     logic [PLANES-1:0][5:0] plane_level;
     logic [63:0][7:0] curve;
     logic [2:0][7:0][15:0] xtalk;
+    logic [9:0] black_level;
   } dmu_config_t;
 
   // Four nodes around a pixel: [row][column][plane]
@@ -89,6 +91,8 @@ package dmu_tb_pkg;
       result.curve[addr - ADDR_CURVE] = value[7:0];
     end else if (addr >= ADDR_XTALK && addr < ADDR_XTALK + 24) begin
       result.xtalk[(addr - ADDR_XTALK) / 8][(addr - ADDR_XTALK) % 8] = value[15:0];
+    end else if (addr == ADDR_BLACK_LEVEL) begin
+      result.black_level = value[9:0];
     end
     return result;
   endfunction
@@ -108,6 +112,8 @@ package dmu_tb_pkg;
       value[7:0] = cfg.curve[addr - ADDR_CURVE];
     else if (addr >= ADDR_XTALK && addr < ADDR_XTALK + 24)
       value[15:0] = cfg.xtalk[(addr - ADDR_XTALK) / 8][(addr - ADDR_XTALK) % 8];
+    else if (addr == ADDR_BLACK_LEVEL)
+      value[9:0] = cfg.black_level;
     return value;
   endfunction
 
@@ -206,6 +212,8 @@ package dmu_tb_pkg;
       second = (c == 2) ? 1 : 2;
       mix = 128 * blend[c] + int'(k1) * blend[first] + int'(k2) * blend[second];
       value = gray[c] + ((mix + 4096) >>> 13);
+      if (gray[c] < int'(cfg.black_level))
+        value = gray[c];
       if (value < 0)
         value = 0;
       if (value > 1023)
@@ -234,11 +242,17 @@ package dmu_tb_pkg;
     return mix32(mix32(mix32(mix32(32'(a)) ^ 32'(b)) ^ 32'(c)) ^ 32'(d));
   endfunction
 
-  // Node data and pixels drawn from a seed
+  // Node data and pixels drawn from a seed. A seed with LIFTED_PLANE_0 set
+  // gives every plane-0 channel a positive offset of 8 to 135 quarter codes,
+  // so that codes 0 to 15 are lifted by at least 2 wherever plane 0 is taken in full.
+  localparam int LIFTED_PLANE_0 = 32'h4000_0000;
+
   function automatic logic [29:0] node_word(int seed, int stripe, int row, int column, int plane);
     /*verilator no_inline_task*/
     logic [31:0] h;
     h = hash4(seed, stripe * 512 + row, column, plane);
+    if ((seed & LIFTED_PLANE_0) != 0 && plane == 0)
+      return {10'(8 + h[6:0]), 10'(8 + h[13:7]), 10'(8 + h[20:14])};
     return h[29:0];
   endfunction
 
@@ -280,6 +294,38 @@ package dmu_tb_pkg;
     return cfg;
   endfunction
 
+  // Pixels around a black level, in a cycle of BLACK_CASES: code 0; one
+  // channel alone at level - 1 with the others at the level; one channel
+  // alone at the level with the others at level - 1; all at the level; random
+  // words with one channel at level - 1; codes 0 to 15; random words
+  localparam int BLACK_CASES = 12;
+
+  function automatic logic [29:0] black_level_pixel(int level, int seed, int stripe, int index);
+    /*verilator no_inline_task*/
+    logic [31:0] h;
+    logic [9:0] at;
+    logic [9:0] below;
+    logic [29:0] word;
+    h = hash4(seed, stripe + 16, index, 'hb1c);
+    at = 10'(level);
+    below = level > 0 ? 10'(level - 1) : 10'd0;
+    case (index % BLACK_CASES)
+      0: word = '0;
+      1: word = {below, at, at};
+      2: word = {at, below, at};
+      3: word = {at, at, below};
+      4: word = {at, below, below};
+      5: word = {below, at, below};
+      6: word = {below, below, at};
+      7: word = {at, at, at};
+      8: word = {h[29:20], h[19:10], below};
+      9: word = {below, h[19:10], h[9:0]};
+      10: word = {10'(h[9:0] % 16), 10'(h[19:10] % 16), 10'(h[29:20] % 16)};
+      default: word = h[29:0];
+    endcase
+    return word;
+  endfunction
+
   // What a frame is checked against
   typedef struct {
     dmu_config_t cfg;
diff --git a/tb/dmu_tb_scoreboard.sv b/tb/dmu_tb_scoreboard.sv
index 7dd6d1e..d11c510 100644
--- a/tb/dmu_tb_scoreboard.sv
+++ b/tb/dmu_tb_scoreboard.sv
@@ -73,6 +73,12 @@ module dmu_tb_scoreboard
   longint line_last_out [int];
   int unsigned outputs_checked = 0;
 
+  // Outputs and acceptance cycles kept for checks of single pixels, keyed
+  // by key(frame, stripe) * 16384 + index, while keep_outputs is set
+  bit keep_outputs = 1'b0;
+  logic [29:0] kept_output [longint];
+  longint kept_accept [longint];
+
   // Limits: cycles before a frame end reaches every stripe, and before a held pixel must be out
   int early_window = 16;
   int coef_reset_window = 24;
@@ -234,6 +240,10 @@ module dmu_tb_scoreboard
 
     if (head.sof && s == 0)
       $display("frame %0d: first output at cycle %0d", head.frame, cycle);
+    if (keep_outputs) begin
+      kept_output[longint'(key(head.frame, s)) * 16384 + head.index] = data;
+      kept_accept[longint'(key(head.frame, s)) * 16384 + head.index] = head.accepted;
+    end
 
     // Record output timing
     k = key(head.frame, s);

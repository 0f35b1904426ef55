// Elephantgrass-DMU testbench
`timescale 1ns/1ps

module dmu_tb;
  import dmu_tb_pkg::*;

  // Clocks and resets
  real period_ns = 7.299;
  logic clk = 1'b0;
  logic coef_clk = 1'b0;
  logic jtag_tck = 1'b0;
  logic rst_n = 1'b1;
  logic coef_rst_n = 1'b1;
  logic test_mode = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.299;
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  initial begin
    #1.3;
    forever #5 coef_clk = ~coef_clk;
  end

  // jtag_tck stays low while tck_hold is set, and rises as soon as it is cleared
  bit tck_hold = 1'b0;

  initial begin
    #3.1;
    forever begin
      #25;
      wait (!tck_hold);
      jtag_tck = 1'b1;
      #25 jtag_tck = 1'b0;
    end
  end

  // Block ports
  logic [3:0]       pix_in_valid;
  logic [3:0]       pix_in_ready;
  logic [119:0]     pix_in_data;
  logic [3:0]       pix_in_sof;
  logic [3:0][15:0] pix_in_tag;
  logic [3:0]       pix_out_valid;
  logic [119:0]     pix_out_data;
  logic [3:0]       pix_out_sof;
  logic             coef_in_valid;
  logic             coef_in_ready;
  logic [31:0]      coef_in_data;
  logic             jtag_tms;
  logic             jtag_tdi;
  logic             jtag_tdo;
  logic             jtag_trst_n;
  logic [19:0]      scan_out;

  dmu_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pix_in_valid  (pix_in_valid),
    .pix_in_ready  (pix_in_ready),
    .pix_in_data   (pix_in_data),
    .pix_in_sof    (pix_in_sof),
    .pix_out_valid (pix_out_valid),
    .pix_out_data  (pix_out_data),
    .pix_out_sof   (pix_out_sof),
    .coef_clk      (coef_clk),
    .coef_rst_n    (coef_rst_n),
    .coef_in_valid (coef_in_valid),
    .coef_in_ready (coef_in_ready),
    .coef_in_data  (coef_in_data),
    .jtag_tck      (jtag_tck),
    .jtag_tms      (jtag_tms),
    .jtag_tdi      (jtag_tdi),
    .jtag_tdo      (jtag_tdo),
    .jtag_trst_n   (jtag_trst_n),
    .scan_in       (20'd0),
    .scan_out      (scan_out),
    .scan_en       (1'b0),
    .test_mode     (test_mode)
  );

  // Bench parts
  dmu_tb_pixel_source pixels (
    .clk          (clk),
    .pix_in_valid (pix_in_valid),
    .pix_in_ready (pix_in_ready),
    .pix_in_data  (pix_in_data),
    .pix_in_sof   (pix_in_sof),
    .pix_in_tag   (pix_in_tag)
  );

  dmu_tb_scoreboard sb (
    .clk           (clk),
    .rst_n         (rst_n),
    .coef_rst_n    (coef_rst_n),
    .pix_in_valid  (pix_in_valid),
    .pix_in_ready  (pix_in_ready),
    .pix_in_data   (pix_in_data),
    .pix_in_sof    (pix_in_sof),
    .pix_in_tag    (pix_in_tag),
    .pix_out_valid (pix_out_valid),
    .pix_out_data  (pix_out_data),
    .pix_out_sof   (pix_out_sof)
  );

  dmu_tb_coef_host coef (
    .coef_clk      (coef_clk),
    .coef_rst_n    (coef_rst_n),
    .rst_n         (rst_n),
    .coef_in_valid (coef_in_valid),
    .coef_in_ready (coef_in_ready),
    .coef_in_data  (coef_in_data)
  );

  dmu_tb_jtag_host tap (
    .jtag_tck    (jtag_tck),
    .jtag_tms    (jtag_tms),
    .jtag_tdi    (jtag_tdi),
    .jtag_tdo    (jtag_tdo),
    .jtag_trst_n (jtag_trst_n)
  );

  // Run state
  string test = "workload";
  longint watchdog_ns = 2_000_000;
  int invalid_headers = 0;

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Wait until the word with this index has been taken by the block
  task automatic wait_sent(input int unsigned word_index);
    while (coef.sent <= word_index)
      @(posedge coef_clk);
  endtask

  // Wait until a stripe has accepted this pixel of the frame numbered frame_number
  task automatic wait_pixel(input int stripe, input int frame_number, input int position);
    while (sb.frame[stripe] < frame_number || (sb.frame[stripe] == frame_number && sb.index[stripe] <= position))
      @(posedge clk);
  endtask

  // Wait until every queued pixel has been sent and every output has come out
  task automatic wait_drained(input int limit_cycles);
    int count;
    count = 0;
    while (!(pixels.idle() && sb.drained())) begin
      @(posedge clk);
      count++;
      if (count == limit_cycles) begin
        fail($sformatf("outputs not drained after %0d cycles (pending %0d %0d %0d %0d)", limit_cycles,
                       sb.pending(0), sb.pending(1), sb.pending(2), sb.pending(3)));
        return;
      end
    end
    wait_cycles(16);
  endtask

  // Host steps
  function automatic int new_plan(bit enable, int lines, int seed);
    return sb.add_plan(random_config(seed, enable, lines), seed, 0);
  endfunction

  function automatic int unsigned send_config(int plan);
    return coef.push_config(sb.plans[plan].cfg, 0, CONFIG_SPAN, plan + 77);
  endfunction

  function automatic int unsigned send_rows(int plan, int first, int last);
    int unsigned header;
    header = coef.pushed;
    for (int r = first; r <= last; r++)
      for (int s = 0; s < STRIPES; s++)
        void'(coef.push_row(sb.plans[plan].node_seed, s, r));
    return header;
  endfunction

  // Index of the last word queued so far
  function automatic int unsigned last_word();
    return coef.pushed - 1;
  endfunction

  function automatic void send_frame(int plan, int pixel_seed, int pattern, int lines);
    for (int s = 0; s < STRIPES; s++)
      pixels.push_pixels(s, plan, pixel_seed, pattern, 0, lines * STRIPE_WIDTH, 1'b1);
  endfunction

  function automatic int frames_begun();
    return sb.frame[0];
  endfunction

  // Power-on reset. The resets start high and fall together ahead of the
  // first clock edge, because an asynchronous reset acts only on its own
  // edge or on a clock edge, and a netlist may start at random values. The
  // reset checks begin two edges of each clock after the fall.
  task automatic reset_all();
    #1;
    rst_n = 1'b0;
    coef_rst_n = 1'b0;
    tap.jtag_trst_n = 1'b0;
    repeat (2) @(posedge clk);
    repeat (2) @(posedge coef_clk);
    #1;
    checking = 1'b1;
    repeat (4) @(posedge jtag_tck);
    if (jtag_tdo !== 1'b0)
      fail($sformatf("TAP: TDO is %b during jtag_trst_n", jtag_tdo));
    @(posedge coef_clk);
    #0.7;
    rst_n = 1'b1;
    coef_rst_n = 1'b1;
    tap.jtag_trst_n = 1'b1;
    wait_cycles(20);
  endtask

  // Frame checks: every pixel out, and at full rate no pause inside the frame
  task automatic check_frame(input int frame_number, input int pixels_per_stripe, input bit full_rate);
    for (int s = 0; s < STRIPES; s++) begin
      int k;
      k = sb.key(frame_number, s);
      if (!sb.stats.exists(k)) begin
        fail($sformatf("frame %0d never began on stripe %0d", frame_number, s));
        continue;
      end
      if (sb.stats[k].out_count != pixels_per_stripe)
        fail($sformatf("frame %0d stripe %0d: %0d outputs, expected %0d", frame_number, s,
                       sb.stats[k].out_count, pixels_per_stripe));
      if (full_rate && sb.stats[k].accept_gaps != 0)
        fail($sformatf("frame %0d stripe %0d: pix_in_ready low for %0d cycles inside the frame",
                       frame_number, s, sb.stats[k].accept_gaps));
      if (full_rate && sb.stats[k].out_gaps != 0)
        fail($sformatf("frame %0d stripe %0d: %0d gaps between outputs, so a line took over 320 cycles",
                       frame_number, s, sb.stats[k].out_gaps));
    end
  endtask

  // Full-rate frames with rows streaming alongside
  task automatic run_workload();
    int lines;
    int first;
    int plan [2];
    int unsigned ready_word;
    longint start_cycle;
    longint end_cycle;
    real rate;
    int gap;
    lines = 40;
    for (int f = 0; f < 2; f++)
      plan[f] = new_plan(1'b1, lines, 1000 + f);

    // Queue configuration and rows; the next frame's set follows its row 0
    void'(send_config(plan[0]));
    ready_word = last_word();
    void'(send_rows(plan[0], 0, last_row(lines)));
    void'(send_rows(plan[1], 0, 0));
    void'(send_config(plan[1]));
    void'(send_rows(plan[1], 1, last_row(lines)));

    // Start the pixels once the first set is in, frames back to back
    wait_sent(ready_word);
    wait_cycles(40);
    first = frames_begun() + 1;
    for (int f = 0; f < 2; f++)
      send_frame(plan[f], 500 + f, 0, lines);
    wait_drained(100000);
    for (int f = 0; f < 2; f++)
      check_frame(first + f, lines * STRIPE_WIDTH, 1'b1);

    // Throughput over lines 2 to 37 of the second frame, across block rows
    start_cycle = -1;
    end_cycle = -1;
    for (int s = 0; s < STRIPES; s++) begin
      int k;
      k = sb.key(first + 1, s) * 4096;
      if (!sb.line_first_out.exists(k + 2) || !sb.line_last_out.exists(k + 37)) begin
        fail("workload: measured lines missing");
        return;
      end
      if (start_cycle < 0 || sb.line_first_out[k + 2] < start_cycle)
        start_cycle = sb.line_first_out[k + 2];
      if (sb.line_last_out[k + 37] > end_cycle)
        end_cycle = sb.line_last_out[k + 37];
    end
    rate = real'(STRIPES * STRIPE_WIDTH * 36) / (real'(end_cycle - start_cycle + 1) * period_ns) * 1000.0;
    $display("FIGURE mpixel_per_s %0.1f", rate);
    $display("FIGURE pixels_per_cycle %0.3f", real'(STRIPES * STRIPE_WIDTH * 36) / real'(end_cycle - start_cycle + 1));

    // Frame gap: cycles with pix_in_ready[0] low from the last pixel of the
    // first frame to the acceptance of the second frame's pixel 2, which
    // waits behind the held start-of-frame pixel
    gap = sb.stats[sb.key(first + 1, 0)].low_at_second - sb.stats[sb.key(first, 0)].low_at_last;
    $display("FIGURE frame_gap_cycles %0d", gap);
  endtask

  // The reference model's vectors, bit for bit. A case folder holds
  // stream.hex, pixels.hex and expected.hex, each a title line and then one
  // hex word a line; the files are read a line at a time, because a whole
  // frame is too large for fixed arrays.
  function automatic void read_hex(input string path, ref logic [119:0] words [$]);
    int file;
    int code;
    string title;
    logic [119:0] word;
    words.delete();
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("vectors: cannot open %s", path));
      return;
    end
    if ($fgets(title, file) == 0 || title.substr(0, 1) != "//")
      fail($sformatf("vectors: %s has no title line", path));
    forever begin
      code = $fscanf(file, "%h", word);
      if (code != 1)
        break;
      words.push_back(word);
    end
    if (!$feof(file))
      fail($sformatf("vectors: %s: line %0d is not a hex word", path, words.size() + 2));
    $fclose(file);
  endfunction

  function automatic void check_words(string path, int count, int expected);
    if (count != expected)
      fail($sformatf("vectors: %s holds %0d words, expected %0d", path, count, expected));
  endfunction

  task automatic send_vector_frame(input string folder, input int lines);
    logic [119:0] words [$];
    dmu_config_t cfg;
    int plan;
    int unsigned config_end;

    // Queue the stream, whose configuration packet comes first
    read_hex({folder, "/stream.hex"}, words);
    if (words.size() == 0)
      fail($sformatf("vectors: no words in %s/stream.hex", folder));
    else
      config_end = coef.pushed + int'(words[0][27:20]);
    foreach (words[i])
      void'(coef.push(words[i][31:0]));
    $display("%s: %0d stream words", folder, words.size());

    // Load the expected outputs
    read_hex({folder, "/expected.hex"}, words);
    check_words({folder, "/expected.hex"}, words.size(), lines * STRIPE_WIDTH);
    cfg = config_reset();
    cfg.lines = 12'(lines);
    plan = sb.add_plan(cfg, 0, sb.add_vectors(words));
    read_hex({folder, "/pixels.hex"}, words);
    check_words({folder, "/pixels.hex"}, words.size(), lines * STRIPE_WIDTH);
    $display("%s: %0d pixel words read", folder, words.size());
    $fflush();

    // Send the frame once the configuration is in
    wait_sent(config_end);
    wait_cycles(40);
    foreach (words[i])
      for (int s = 0; s < STRIPES; s++)
        pixels.push(s, words[i][30 * s +: 30], i == 0, plan);
  endtask

  // A frame with correction enabled, then the same pixels with it disabled
  task automatic run_vectors(input string folder, input int lines, input bit full_rate);
    int first;
    first = frames_begun() + 1;
    send_vector_frame(folder, lines);

    // The disabled case follows once the first frame runs
    wait_pixel(0, first, STRIPE_WIDTH);
    send_vector_frame({folder, "_disabled"}, lines);
    wait_drained(100000 + 2 * lines * STRIPE_WIDTH);
    for (int f = 0; f < 2; f++)
      check_frame(first + f, lines * STRIPE_WIDTH, full_rate);
  endtask

  // Print where stripe 0 stands every 100,000 cycles
  task automatic report_progress();
    forever begin
      wait_cycles(100000);
      $display("cycle %0d: stripe 0 in frame %0d at line %0d, %0d output pixels checked", sb.cycle,
               sb.frame[0], sb.index[0] / STRIPE_WIDTH, sb.outputs_checked);
      $fflush();
    end
  endtask

  // Two frames of a generated case, at full rate; the folder and line count
  // come from +case and +lines
  task automatic run_full_frame();
    string folder;
    int lines;
    if (!$value$plusargs("case=%s", folder)) begin
      fail("full_frame: no +case=FOLDER given");
      return;
    end
    if (!$value$plusargs("lines=%d", lines))
      lines = MAX_LINES;
    $display("full_frame: %s, %0d lines", folder, lines);
    fork
      report_progress();
    join_none
    run_vectors(folder, lines, 1'b1);
  endtask

  // The first output of a frame comes within limit cycles of its last start-of-frame pixel
  task automatic check_start(input int frame_number, input int limit);
    longint last_sof;
    longint first_out;
    last_sof = 0;
    first_out = 0;
    for (int s = 0; s < STRIPES; s++) begin
      int k;
      k = sb.key(frame_number, s);
      if (!sb.stats.exists(k) || sb.stats[k].out_count == 0) begin
        fail($sformatf("frame %0d has no output on stripe %0d", frame_number, s));
        return;
      end
      if (sb.stats[k].first_accept > last_sof)
        last_sof = sb.stats[k].first_accept;
      if (sb.stats[k].first_out > first_out)
        first_out = sb.stats[k].first_out;
    end
    $display("frame %0d: first output %0d cycles after the last start-of-frame pixel",
             frame_number, first_out - last_sof);
    if (first_out - last_sof > limit)
      fail($sformatf("frame %0d started %0d cycles after its last start-of-frame pixel, limit %0d",
                     frame_number, first_out - last_sof, limit));
  endtask

  // Read STATUS and compare it with the discards and invalid headers seen
  task automatic check_status();
    logic [127:0] value;
    tap.read(IR_STATUS, STATUS_BITS, value);
    for (int s = 0; s < STRIPES; s++) begin
      int expected;
      expected = sb.discards[s] > 65535 ? 65535 : sb.discards[s];
      if (int'(value[16 * s +: 16]) != expected)
        fail($sformatf("STATUS: stripe %0d discard count %0d, expected %0d", s, value[16 * s +: 16], expected));
    end
    if (int'(value[71:64]) != (invalid_headers > 255 ? 255 : invalid_headers))
      fail($sformatf("STATUS: invalid header count %0d, expected %0d", value[71:64], invalid_headers));
    $display("STATUS: discards %0d %0d %0d %0d, invalid headers %0d", value[15:0], value[31:16],
             value[47:32], value[63:48], value[71:64]);
  endtask

  // Frame boundaries: early start, long frame, disabled frame, set changes
  task automatic run_frames();
    int lines;
    int first;
    int plan [6];
    int unsigned config_end;
    dmu_config_t base_set;
    lines = 16;
    for (int f = 0; f < 6; f++)
      plan[f] = new_plan(f != 3, lines, 2000 + f);

    // Frame 5 takes its curve from a packet right behind the last row-1 packet
    base_set = sb.plans[plan[5]].cfg;
    sb.plans[plan[5]].cfg.curve = random_config(2099, 1'b1, lines).curve;
    tap.reset_by_tms();

    // Frames 0 to 2: a full frame, one ended early by stripe 2, one a line too long
    config_end = send_config(plan[0]) + CONFIG_SPAN;
    void'(send_rows(plan[0], 0, last_row(lines)));
    for (int f = 1; f <= 2; f++) begin
      void'(send_rows(plan[f], 0, 0));
      void'(send_config(plan[f]));
      void'(send_rows(plan[f], 1, last_row(lines)));
    end
    wait_sent(config_end);
    wait_cycles(40);
    first = frames_begun() + 1;
    send_frame(plan[0], 1, 0, lines);
    for (int s = 0; s < STRIPES; s++) begin
      pixels.push_pixels(s, plan[1], 2, 0, 0, s == 2 ? 5 * STRIPE_WIDTH + 100 : 10 * STRIPE_WIDTH, 1'b1);
      pixels.push_pixels(s, plan[2], 3, 0, 0, (lines + 1) * STRIPE_WIDTH, 1'b1);
    end

    // Frame 3, correction disabled and no rows, with an invalid header and an
    // out-of-range LINES write behind its set
    wait_pixel(0, first + 2, 2 * STRIPE_WIDTH);
    void'(send_config(plan[3]));
    void'(coef.push(32'h0000_0000));
    void'(coef.push(config_header(ADDR_LINES, 1)));
    void'(coef.push(32'd2801));
    void'(coef.push(32'h3000_0000 | 32'(ADDR_LINES)));
    invalid_headers += 2;
    wait_sent(last_word());
    wait_cycles(40);
    send_frame(plan[3], 4, 0, lines);

    // Frame 4: rows sent during the disabled frame, set sent once it runs
    wait_pixel(0, first + 3, 2 * STRIPE_WIDTH);
    void'(send_config(plan[4]));
    void'(send_rows(plan[4], 0, last_row(lines)));
    wait_sent(last_word());
    wait_cycles(40);
    send_frame(plan[4], 5, 0, lines);

    // Frame 5: the curve packet comes while the start waits for row 1, so it
    // applies to this frame; gray levels at and beyond the end planes. Frames
    // 3 to 5 run back to back, so each copy would start with the last line in flight.
    void'(send_rows(plan[5], 0, 0));
    void'(coef.push_config(base_set, 0, CONFIG_SPAN, 7));
    void'(send_rows(plan[5], 1, 1));
    void'(coef.push_config(sb.plans[plan[5]].cfg, ADDR_CURVE, 64, 0));
    void'(send_rows(plan[5], 2, last_row(lines)));
    send_frame(plan[5], 6, 1, lines);
    wait_drained(100000);

    // Checks
    for (int f = 0; f < 6; f++)
      if (f != 1)
        check_frame(first + f, lines * STRIPE_WIDTH, 1'b1);
    check_early_count(first + 1, 2, 5 * STRIPE_WIDTH + 100);
    check_start(first + 2, 3000);
    check_start(first + 3, 400);
    check_start(first + 4, 400);
    check_status();
  endtask

  // Index of the last word of the packet for row r of a stripe, in rows queued from first_row on
  function automatic int unsigned row_end(int unsigned header, int first_row, int row, int stripe);
    return header + ((row - first_row) * STRIPES + stripe) * (ROW_WORDS + 1) + ROW_WORDS;
  endfunction

  // Hold the stream before a word until a stripe reaches a pixel, then let it go
  task automatic release_at(input int unsigned word_index, input int stripe, input int frame_number,
                            input int position, input string label);
    wait_pixel(stripe, frame_number, position);
    if (coef.sent != word_index)
      fail($sformatf("%s: the stream was at word %0d, not waiting at word %0d", label, coef.sent, word_index));
    coef.limit = 32'hFFFF_FFFF;
    wait_sent(word_index);
    $display("%s: last word taken at pixel (%0d, %0d) of stripe %0d", label,
             sb.index[stripe] % STRIPE_WIDTH, sb.index[stripe] / STRIPE_WIDTH, stripe);
  endtask

  // Node rows that arrive just in time, and early ends with an old row at the head of the stream
  task automatic run_late_rows();
    int lines;
    int first;
    int plan [5];
    int unsigned rows [5];
    int unsigned config_end;
    longint release_cycle;
    lines = 48;
    for (int f = 0; f < 5; f++)
      plan[f] = new_plan(1'b1, f == 0 ? lines : (f == 1 || f == 4 ? 16 : 40), 3000 + f);

    // Queue every frame's rows, each set behind its frame's row 0
    coef.gap_cycles = 1;
    config_end = send_config(plan[0]) + CONFIG_SPAN;
    rows[0] = send_rows(plan[0], 0, last_row(lines));
    for (int f = 1; f < 5; f++) begin
      int last;
      last = last_row(int'(sb.plans[plan[f]].cfg.lines));
      rows[f] = send_rows(plan[f], 0, 0);
      void'(send_config(plan[f]));
      void'(send_rows(plan[f], 1, last));
    end

    // First frame after reset: stripe 3's row b+2 completes in block 39 of
    // line 8b+7, and row 6 only once the first pixel of line 40 is held.
    // The cache slots of line 39 are then given back before the prefetch
    // can take them for line 40.
    coef.limit = row_end(rows[0], 0, 2, 3);
    wait_sent(config_end);
    wait_cycles(40);
    first = frames_begun() + 1;
    send_frame(plan[0], 1, 0, lines);
    send_frame(plan[1], 2, 0, 16);
    for (int b = 0; b <= 4; b++) begin
      if (b == 1)
        coef.gap_cycles = 0;
      release_at(row_end(rows[0], 0, b + 2, 3), 3, first,
                 b < 4 ? (8 * b + 7) * STRIPE_WIDTH + 290 + 7 * b : 40 * STRIPE_WIDTH,
                 $sformatf("frame %0d row %0d", first, b + 2));
      coef.limit = b < 4 ? row_end(rows[0], 0, b + 3, 3) : row_end(rows[1], 0, 1, 3);
    end

    // Frame boundary: the next frame's row 1 of stripe 3 comes 300 cycles
    // after the rest of the stream has reached it
    wait_pixel(3, first + 1, 0);
    while (coef.sent != row_end(rows[1], 0, 1, 3))
      @(posedge clk);
    wait_cycles(300);
    release_cycle = sb.cycle;
    release_at(row_end(rows[1], 0, 1, 3), 3, first + 1, 0, $sformatf("frame %0d row 1", first + 1));
    coef.limit = row_end(rows[1], 0, 2, 3);
    release_at(row_end(rows[1], 0, 2, 3), 3, first + 1, 7 * STRIPE_WIDTH + 316,
               $sformatf("frame %0d row 2", first + 1));

    // Early end in block row 0 by stripes 1 and 3 in one cycle, with the
    // frame's row 3 waiting at the head of the stream; then one at line 22
    for (int s = 0; s < STRIPES; s++) begin
      pixels.push_pixels(s, plan[2], 3, 0, 0, s % 2 ? 6 * STRIPE_WIDTH + 37 : 7 * STRIPE_WIDTH, 1'b1);
      pixels.push_pixels(s, plan[3], 4, 0, 0, s == 0 ? 22 * STRIPE_WIDTH + 50 : 23 * STRIPE_WIDTH, 1'b1);
      pixels.push_pixels(s, plan[4], 5, 0, 0, 16 * STRIPE_WIDTH, 1'b1);
    end
    wait_drained(200000);

    // Checks
    check_frame(first, lines * STRIPE_WIDTH, 1'b0);
    check_frame(first + 1, 16 * STRIPE_WIDTH, 1'b0);
    check_frame(first + 4, 16 * STRIPE_WIDTH, 1'b1);
    check_early_count(first + 2, 1, 6 * STRIPE_WIDTH + 37);
    check_early_count(first + 3, 0, 22 * STRIPE_WIDTH + 50);
    if (sb.stats[sb.key(first, 3)].accept_gaps == 0)
      fail("late_rows: pix_in_ready never dropped for the late rows of the first frame");
    check_start(first + 1, 100000);
    if (sb.stats[sb.key(first + 1, 3)].first_out < release_cycle)
      fail("late_rows: the frame started before its row 1 was complete");
  endtask

  // Read IDCODE from Test-Logic-Reset, without an instruction scan. The TAP
  // leaves jtag_trst_n through a reset synchronizer, so TMS stays high in the
  // first cycles and the access starts with the reset sequence.
  task automatic check_idcode_after_reset(input string label);
    logic [127:0] value;
    tap.reset_by_tms();
    tap.scan_dr('0, 32, value);
    if (value[31:0] !== IDCODE_VALUE)
      fail($sformatf("%s: IDCODE %h, expected %h", label, value[31:0], IDCODE_VALUE));
  endtask

  // TAP reset in Shift-DR while TDO shows IDCODE bit 0, a one. TDO must
  // fall with jtag_trst_n, ahead of the next TCK edge.
  task automatic check_tdo_reset();
    tap.instruction(IR_IDCODE);
    tap.step(1'b1, "Run-Test/Idle");
    tap.step(1'b0, "Select-DR-Scan");
    tap.step(1'b0, "Capture-DR");
    @(negedge jtag_tck);
    #5;
    if (jtag_tdo !== IDCODE_VALUE[0])
      fail($sformatf("TAP: TDO is %b in Shift-DR, expected IDCODE bit 0", jtag_tdo));
    tap.jtag_trst_n = 1'b0;
    #1;
    if (jtag_tdo !== 1'b0)
      fail($sformatf("TAP: TDO is %b 1 ns after jtag_trst_n fell in Shift-DR", jtag_tdo));
    repeat (3) @(posedge jtag_tck);
    #7;
    tap.jtag_trst_n = 1'b1;
    check_idcode_after_reset("jtag_trst_n in Shift-DR");
  endtask

  // Cycles from a release of rst_n in mid-cycle to the clk edge after which
  // each stripe's pix_in_ready is high
  task automatic measure_release(output int cycles [STRIPES]);
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(8);
    @(negedge clk);
    rst_n = 1'b1;
    for (int s = 0; s < STRIPES; s++)
      cycles[s] = 0;
    for (int count = 1; count <= 40; count++) begin
      @(posedge clk);
      #1;
      for (int s = 0; s < STRIPES; s++)
        if (cycles[s] == 0 && pix_in_ready[s])
          cycles[s] = count;
    end
  endtask

  // One reset alone in mid-traffic, at payload word 100 of a node-row packet
  // while the FIFO still holds the words behind it; which: 0 rst_n, 1 coef_rst_n, 2 jtag_trst_n
  task automatic run_reset(input int which);
    int lines;
    int first;
    int plan [2];
    int unsigned rows;
    int unsigned config_end;
    int unsigned reset_word;
    lines = 40;
    for (int f = 0; f < 2; f++)
      plan[f] = new_plan(1'b1, lines, 4000 + 10 * which + f);
    tap.reset_by_tms();
    config_end = send_config(plan[0]) + CONFIG_SPAN;
    rows = send_rows(plan[0], 0, last_row(lines));
    if (which == 2) begin
      void'(send_rows(plan[1], 0, 0));
      void'(send_config(plan[1]));
      void'(send_rows(plan[1], 1, last_row(lines)));
    end
    wait_sent(config_end);
    wait_cycles(40);
    first = frames_begun() + 1;
    send_frame(plan[0], 1, 0, which == 2 ? lines : 16);

    // Reset at payload word 100 of row 3 for stripe 0, in block row 1
    wait_sent(rows + 3 * STRIPES * (ROW_WORDS + 1) + 101);
    #2.3;
    reset_word = coef.sent;
    $display("reset %0d at pixel (%0d, %0d) of stripe 0", which,
             sb.index[0] % STRIPE_WIDTH, sb.index[0] / STRIPE_WIDTH);
    if (which == 2) begin
      // TAP reset in the middle of an instruction scan
      fork
        begin
          logic [3:0] captured;
          tap.scan_ir(IR_STATUS, captured);
        end
        begin
          repeat (3) @(posedge jtag_tck);
          #7;
          tap.jtag_trst_n = 1'b0;
        end
      join_any
      disable fork;
      repeat (3) @(posedge jtag_tck);
      #7;
      tap.jtag_trst_n = 1'b1;
      check_idcode_after_reset("jtag_trst_n");
      check_tdo_reset();
      tap.idle(2);
      send_frame(plan[1], 2, 0, lines);
    end else begin
      // The host goes on sending until coef_in_ready falls; rst_n drops the
      // words taken in that window
      if (which == 0)
        rst_n = 1'b0;
      else
        coef_rst_n = 1'b0;
      repeat (which == 0 ? 4 : 1) @(posedge coef_clk);
      $display("%0d words taken after the reset began", coef.sent - reset_word);
      coef.flush();
      repeat (4) @(posedge coef_clk);

      // Resend everything from row 0, the header waiting on coef_in at release
      if (which == 0)
        invalid_headers = 0;
      config_end = send_config(plan[1]) + CONFIG_SPAN;
      void'(send_rows(plan[1], 0, last_row(lines)));
      @(posedge coef_clk);
      #2.9;
      if (which == 0)
        rst_n = 1'b1;
      else
        coef_rst_n = 1'b1;
      check_idcode_after_reset(which == 0 ? "rst_n" : "coef_rst_n");
      tap.idle(2);
      wait_sent(config_end);
      wait_cycles(40);
      send_frame(plan[1], 2, 0, lines);
    end
    wait_drained(200000);

    // A BIST run goes on through a TAP reset, and a TAP reset after it starts no other
    if (which == 2) begin
      check_mbist_idle(1'b0, "after jtag_trst_n");
      mbist_start();
      tap.idle(10);
      tap.pulse_trst(3);
      tap.reset_by_tms();
      mbist_wait_done(1'b1);
      tap.pulse_trst(3);
      check_idcode_after_reset("jtag_trst_n after BIST");
      check_mbist_idle(1'b1, "after jtag_trst_n following BIST");
    end

    // Checks
    if (which == 2)
      check_frame(first, lines * STRIPE_WIDTH, 1'b1);
    check_frame(first + 1, lines * STRIPE_WIDTH, 1'b1);
    check_status();

    // rst_n in the middle of a BIST run ends it. The frame after the reset
    // runs through, and MBIST_RESULT shows neither done nor busy.
    if (which == 0) begin
      int plan_after;
      plan_after = new_plan(1'b1, 16, 4090);
      mbist_start();
      wait_cycles(1000);
      rst_n = 1'b0;
      repeat (4) @(posedge coef_clk);
      coef.flush();
      repeat (4) @(posedge coef_clk);
      config_end = send_config(plan_after) + CONFIG_SPAN;
      void'(send_rows(plan_after, 0, last_row(16)));
      @(posedge coef_clk);
      #2.9;
      rst_n = 1'b1;
      wait_sent(config_end);
      wait_cycles(40);
      first = frames_begun() + 1;
      send_frame(plan_after, 3, 0, 16);
      wait_drained(20000);
      check_frame(first, 16 * STRIPE_WIDTH, 1'b1);
      check_mbist_idle(1'b0, "after rst_n in a BIST run");
    end

    // In test mode, with scan_en low, the reset synchronizers are bypassed,
    // so the register that drives pix_in_ready leaves reset at the first clk
    // edge after rst_n rises
    if (which == 0) begin
      int functional [STRIPES];
      int bypassed [STRIPES];
      measure_release(functional);
      test_mode = 1'b1;
      wait_cycles(4);
      measure_release(bypassed);
      test_mode = 1'b0;
      $display("pix_in_ready rises %0d %0d %0d %0d cycles after rst_n, and in test mode %0d %0d %0d %0d",
               functional[0], functional[1], functional[2], functional[3],
               bypassed[0], bypassed[1], bypassed[2], bypassed[3]);
      for (int s = 0; s < STRIPES; s++)
        if (bypassed[s] != 1 || functional[s] <= bypassed[s])
          fail($sformatf("stripe %0d: pix_in_ready rose %0d cycles after rst_n in test mode and %0d outside it, expected 1 and more outside",
                         s, bypassed[s], functional[s]));
    end
  endtask

  // Rows stream on through a long vertical blanking, and the start of frame
  // comes late; then a pause before the last pixels of a frame
  task automatic run_blanking();
    int lines;
    int first;
    int plan [4];
    int unsigned config_end;
    int unsigned stalled;
    int unsigned stalled_at;
    int tail;
    int count;
    lines = 40;
    for (int f = 0; f < 4; f++)
      plan[f] = new_plan(1'b1, f < 2 ? lines : (f == 2 ? 24 : 16), 5000 + f);
    config_end = send_config(plan[0]) + CONFIG_SPAN;
    void'(send_rows(plan[0], 0, last_row(lines)));
    void'(send_rows(plan[1], 0, 0));
    void'(send_config(plan[1]));
    stalled = send_rows(plan[1], 1, last_row(lines)) + 2 * STRIPES * (ROW_WORDS + 1);
    wait_sent(config_end);
    wait_cycles(40);
    first = frames_begun() + 1;
    send_frame(plan[0], 1, 0, lines);

    // Rows 1 and 2 load after the frame, and row 3 stalls at its first payload word
    wait_drained(100000);
    wait_sent(stalled);
    wait_cycles(300);
    stalled_at = coef.sent;
    wait_cycles(300);
    if (coef.sent != stalled_at || coef.sent > stalled + 1 + 16 || !coef_in_valid)
      fail($sformatf("blanking: stream at word %0d, expected it stalled a few words after word %0d",
                     coef.sent, stalled + 1));
    for (int s = 0; s < STRIPES; s++)
      pixels.push_pixels(s, plan[1], 9, 0, 0, 50 + 10 * s, 1'b0);
    send_frame(plan[1], 2, 0, lines);

    // A 24-line frame whose source holds back its last four pixels. Once
    // the prefetch has read its last line, every row of the next frame (16
    // lines) loads during the pause.
    void'(send_rows(plan[2], 0, 0));
    void'(send_config(plan[2]));
    void'(send_rows(plan[2], 1, last_row(24)));
    void'(send_rows(plan[3], 0, 0));
    void'(send_config(plan[3]));
    void'(send_rows(plan[3], 1, last_row(16)));
    tail = 24 * STRIPE_WIDTH - 4;
    for (int s = 0; s < STRIPES; s++)
      pixels.push_pixels(s, plan[2], 10, 0, 0, tail, 1'b1);
    for (int s = 0; s < STRIPES; s++)
      wait_pixel(s, first + 2, tail - 1);
    count = 0;
    while (coef.sent != coef.pushed && count < 6000) begin
      @(posedge clk);
      count++;
    end
    $display("next frame's rows taken %0d cycles into the pause", count);
    if (coef.sent != coef.pushed)
      fail($sformatf("blanking: stream at word %0d with the last pixels of the frame held, expected all %0d words taken",
                     coef.sent, coef.pushed));
    for (int s = 0; s < STRIPES; s++)
      pixels.push_pixels(s, plan[2], 10, 0, tail, 4, 1'b1);
    send_frame(plan[3], 11, 0, 16);
    wait_drained(100000);

    // Checks
    check_frame(first, lines * STRIPE_WIDTH, 1'b1);
    check_frame(first + 1, lines * STRIPE_WIDTH, 1'b1);
    check_start(first + 1, 400);
    check_frame(first + 2, 24 * STRIPE_WIDTH, 1'b0);
    check_frame(first + 3, 16 * STRIPE_WIDTH, 1'b1);
    check_start(first + 3, 400);
  endtask

  // Random gaps on every pixel source and on the coefficient stream
  task automatic run_backpressure();
    int lines;
    int first;
    int plan [3];
    int unsigned config_end;
    lines = 16;
    for (int f = 0; f < 3; f++)
      plan[f] = new_plan(1'b1, f == 1 ? 40 : lines, 6000 + f);
    for (int s = 0; s < STRIPES; s++)
      pixels.gap_percent[s] = 10 + 15 * s;
    coef.gap_percent = 40;
    config_end = send_config(plan[0]) + CONFIG_SPAN;
    void'(send_rows(plan[0], 0, last_row(lines)));
    for (int f = 1; f < 3; f++) begin
      void'(send_rows(plan[f], 0, 0));
      void'(send_config(plan[f]));
      void'(send_rows(plan[f], 1, last_row(int'(sb.plans[plan[f]].cfg.lines))));
    end
    wait_sent(config_end);
    wait_cycles(40);
    first = frames_begun() + 1;
    for (int f = 0; f < 3; f++)
      send_frame(plan[f], 10 + f, 0, int'(sb.plans[plan[f]].cfg.lines));
    wait_drained(200000);
    for (int f = 0; f < 3; f++)
      check_frame(first + f, int'(sb.plans[plan[f]].cfg.lines) * STRIPE_WIDTH, 1'b0);
  endtask

  // A stripe's source stops in line 7. The others begin line 8, then hold
  // the first pixel of line 9 with pix_in_ready low until that stripe
  // begins line 8. Its row 3 meanwhile waits at the head of the stream,
  // because bank 0 still holds row 0 for block row 0.
  task automatic hold_stripe(input int stripe, input int plan, input int pixel_seed);
    int lines;
    int first;
    int stop;
    int line_start;
    int unsigned config_end;
    int unsigned rows;
    int unsigned first_word;
    int unsigned stalled_at;
    logic [3:0] ready_seen;
    lines = int'(sb.plans[plan].cfg.lines);
    stop = 7 * STRIPE_WIDTH + 100;
    line_start = 9 * STRIPE_WIDTH;
    config_end = send_config(plan) + CONFIG_SPAN;
    rows = send_rows(plan, 0, last_row(lines));
    first_word = row_end(rows, 0, 3, stripe) - ROW_WORDS + 1;
    wait_sent(config_end);
    wait_cycles(40);
    first = frames_begun() + 1;
    for (int s = 0; s < STRIPES; s++)
      pixels.push_pixels(s, plan, pixel_seed, 0, 0, s == stripe ? stop : lines * STRIPE_WIDTH, 1'b1);

    // Let the others reach line 9 and the row loads ahead of the stalled one finish
    wait_pixel((stripe + 1) % STRIPES, first, line_start);
    wait_cycles(600);
    stalled_at = coef.sent;
    ready_seen = '0;
    for (int c = 0; c < 200; c++) begin
      @(posedge clk);
      ready_seen |= pix_in_ready;
    end
    $display("stripe %0d held at pixel (%0d, %0d); stream at word %0d, its row 3 payload at word %0d",
             stripe, sb.index[stripe] % STRIPE_WIDTH, sb.index[stripe] / STRIPE_WIDTH, coef.sent, first_word);

    // Checks while held
    if (sb.index[stripe] != stop)
      fail($sformatf("stripe %0d: %0d pixels accepted, expected %0d", stripe, sb.index[stripe], stop));
    for (int s = 0; s < STRIPES; s++) begin
      if (s == stripe)
        continue;
      if (sb.index[s] < line_start + 1 || sb.index[s] > line_start + 2)
        fail($sformatf("stripe %0d: %0d pixels accepted while stripe %0d was in line 7, expected %0d or %0d",
                       s, sb.index[s], stripe, line_start + 1, line_start + 2));
      if (ready_seen[s])
        fail($sformatf("stripe %0d: pix_in_ready high with the first pixel of line 9 held", s));
      if (sb.stats[sb.key(first, s)].accept_gaps != 0)
        fail($sformatf("stripe %0d: pix_in_ready low for %0d cycles before line 9", s,
                       sb.stats[sb.key(first, s)].accept_gaps));
    end
    if (coef.sent != stalled_at || coef.sent <= first_word || coef.sent > first_word + 16 || !coef_in_valid)
      fail($sformatf("stripe %0d: stream at word %0d, expected it stalled a few words after word %0d",
                     stripe, coef.sent, first_word));

    // The stripe goes on, and the frame completes
    pixels.push_pixels(stripe, plan, pixel_seed, 0, stop, lines * STRIPE_WIDTH - stop, 1'b1);
    wait_drained(100000);
    check_frame(first, lines * STRIPE_WIDTH, 1'b0);
  endtask

  task automatic run_held_stripe();
    int plan [2];
    for (int f = 0; f < 2; f++)
      plan[f] = new_plan(1'b1, 24, 8000 + f);
    hold_stripe(2, plan[0], 1);
    hold_stripe(1, plan[1], 2);
  endtask

  // Start a BIST run; frames in progress end within bist_window cycles
  int bist_window = 60;

  task automatic mbist_start();
    logic [127:0] value;
    tap.instruction(IR_MBIST_START);
    tap.scan_dr(128'd1, 1, value);
    sb.end_frames(bist_window);
    if (value[0] !== 1'b0)
      fail("MBIST_START captured 1, expected 0");
    $display("BIST started at cycle %0d", sb.cycle);
  endtask

  // Done is cleared by a start and set at the end of the run, so after a
  // start the done and busy bits are never both set, nor both clear
  function automatic void check_mbist_flags(logic [127:0] value, string label);
    if (value[0] === 1'b1 && value[1] === 1'b1)
      fail($sformatf("%s: MBIST_RESULT done and busy both set", label));
    else if (value[0] !== 1'b1 && value[1] !== 1'b1)
      fail($sformatf("%s: MBIST_RESULT done %b busy %b after a start", label, value[0], value[1]));
  endfunction

  // Poll MBIST_RESULT until done, then check that every SRAM passed; with
  // during_run set, the first read comes while the run goes on
  task automatic mbist_wait_done(input bit during_run);
    logic [127:0] value;
    longint start;
    bit first_read;
    start = sb.cycle;
    first_read = 1'b1;
    tap.instruction(IR_MBIST_RESULT);
    do begin
      tap.idle(20);
      tap.scan_dr('0, MBIST_RESULT_BITS, value);
      check_mbist_flags(value, "BIST poll");
      if (first_read && during_run && value[1] !== 1'b1)
        fail($sformatf("BIST: first read during the run gave done %b busy %b, expected busy",
                       value[0], value[1]));
      first_read = 1'b0;
      if (sb.cycle - start > 20000) begin
        fail("BIST not done 20000 cycles after its start");
        return;
      end
    end while (!(value[0] && !value[1]));
    for (int k = 0; k < SRAMS; k++)
      if (value[2 + 9 * k] !== 1'b0)
        fail($sformatf("BIST: SRAM %0d (stripe %0d, bank %0d) failed at address %0d", k, k / 3, k % 3,
                       value[3 + 9 * k +: 8]));
    $display("BIST done and passed, seen %0d cycles after the start", sb.cycle - start);
  endtask

  // Last cycle with some pix_in_ready high
  longint ready_seen_high = 0;

  always @(posedge clk)
    if (pix_in_ready != 4'b0000)
      ready_seen_high = sb.cycle;

  // Sample MBIST_RESULT's flags in the clk cycle after pixel acceptance
  // resumes at the end of a run, where a cycle between busy falling and done
  // rising would show. TCK is held low in Run-Test/Idle until then, and its
  // next rising edge, at which the TAP samples the flags, is placed in the
  // middle of that cycle. The run itself, with nothing to drain, holds
  // acceptance for its 10 x 256 March operations and a few cycles more.
  task automatic mbist_sample_end();
    logic [127:0] value;
    longint start;
    longint held;
    tap.instruction(IR_MBIST_RESULT);
    tap.idle(20);
    tap.scan_dr('0, MBIST_RESULT_BITS, value);
    held = ready_seen_high;
    if (value[0] !== 1'b0 || value[1] !== 1'b1)
      fail($sformatf("BIST: MBIST_RESULT done %b busy %b during the run, expected done 0 busy 1",
                     value[0], value[1]));
    if (pix_in_ready !== 4'b0000)
      fail($sformatf("BIST: pix_in_ready %b during the run", pix_in_ready));

    // Hold TCK with TMS high, for Select-DR-Scan at the next edge
    @(negedge jtag_tck);
    tap.jtag_tms = 1'b1;
    tck_hold = 1'b1;
    start = sb.cycle;
    while (pix_in_ready !== 4'b1111 && sb.cycle - start < 20000)
      @(posedge clk);
    if (pix_in_ready !== 4'b1111)
      fail("BIST: pixel acceptance did not resume 20000 cycles into the run");
    held = sb.cycle - held - 1;
    $display("BIST held pixel acceptance for %0d cycles", held);
    if (held < MARCH_OPERATIONS || held > MBIST_CYCLES_MAX)
      fail($sformatf("BIST: pixel acceptance held for %0d cycles, expected %0d to %0d",
                     held, MARCH_OPERATIONS, MBIST_CYCLES_MAX));
    @(negedge clk);
    tck_hold = 1'b0;
    tap.scan_dr_selected('0, MBIST_RESULT_BITS, value);
    $display("BIST flags in the cycle after acceptance resumed: done %b busy %b", value[0], value[1]);
    check_mbist_flags(value, "BIST end");
  endtask

  task automatic check_mbist_idle(input bit done, input string label);
    logic [127:0] value;
    tap.read(IR_MBIST_RESULT, MBIST_RESULT_BITS, value);
    if (value[0] !== done || value[1] !== 1'b0)
      fail($sformatf("%s: MBIST_RESULT done %b busy %b, expected done %b busy 0", label, value[0], value[1], done));
  endtask

  // After BIST the host drops what it had queued and restarts from row 0
  task automatic restart_rows(input int plan, input int pixel_seed);
    int unsigned config_end;
    int lines;
    lines = int'(sb.plans[plan].cfg.lines);
    coef.flush();
    coef.limit = 32'hFFFF_FFFF;
    config_end = send_config(plan) + CONFIG_SPAN;
    void'(send_rows(plan, 0, last_row(lines)));
    wait_sent(config_end);
    wait_cycles(40);
    send_frame(plan, pixel_seed, 0, lines);
    wait_drained(100000);
  endtask

  // TAP instructions, and BIST in mid-frame and during a row load
  task automatic run_mbist();
    logic [127:0] value;
    int lines;
    int first;
    int plan [3];
    int unsigned rows;
    int unsigned config_end;
    lines = 40;
    for (int f = 0; f < 3; f++)
      plan[f] = new_plan(1'b1, f == 0 ? lines : 16, 7000 + f);

    // IDCODE, with and without its instruction
    check_idcode_after_reset("Test-Logic-Reset");
    tap.read(IR_IDCODE, 32, value);
    if (value[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE %h, expected %h", value[31:0], IDCODE_VALUE));

    // Scans through Pause-IR and Pause-DR; an empty instruction scan loads the
    // Capture-IR value, which selects IDCODE
    tap.instruction(IR_BYPASS);
    tap.scan_paused(1'b1, 128'(IR_STATUS), 4, 2, value);
    if (value[3:0] !== IR_CAPTURE)
      fail($sformatf("TAP: Capture-IR gave %b in a paused scan", value[3:0]));
    tap.scan_empty(1'b1);
    tap.scan_paused(1'b0, '0, 32, 13, value);
    if (value[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE %h after an empty instruction scan and a paused data scan", value[31:0]));

    // BYPASS and unknown opcodes delay TDI by one bit, after capturing 0
    foreach (BYPASS_OPCODES[i]) begin
      logic [127:0] pattern;
      pattern = {hash4(i, 1, 2, 3), hash4(i, 4, 5, 6), hash4(i, 7, 8, 9), hash4(i, 0, 1, 2)};
      tap.instruction(BYPASS_OPCODES[i]);
      tap.scan_dr(pattern, 40, value);
      if (value[0] !== 1'b0 || value[39:1] !== pattern[38:0])
        fail($sformatf("opcode %h: shifted out %h for %h, expected a one-bit delay", BYPASS_OPCODES[i],
                       value[39:0], pattern[39:0]));
    end
    // Invalid headers, counted up to 255
    for (int i = 0; i < 300; i++) begin
      logic [31:0] word;
      word = hash4(i, 11, 0, 0);
      if (word[31:28] == TYPE_CONFIG || word[31:28] == TYPE_ROW)
        word[31:28] = 4'h0;
      void'(coef.push(word));
    end
    invalid_headers += 300;
    wait_sent(last_word());
    wait_cycles(40);
    check_status();
    check_mbist_idle(1'b0, "before any run");

    // BIST in mid-frame while row 3 loads
    config_end = send_config(plan[0]) + CONFIG_SPAN;
    rows = send_rows(plan[0], 0, 3);
    wait_sent(config_end);
    wait_cycles(40);
    first = frames_begun() + 1;
    send_frame(plan[0], 1, 0, 12);
    coef.limit = rows + 13 * (ROW_WORDS + 1);
    wait_sent(rows + 12 * (ROW_WORDS + 1) + 20);
    mbist_start();
    $display("at pixel (%0d, %0d) of stripe 0, stream word %0d", sb.index[0] % STRIPE_WIDTH,
             sb.index[0] / STRIPE_WIDTH, coef.sent);
    mbist_wait_done(1'b1);

    restart_rows(plan[1], 2);

    // BIST outside a frame during the next frame's row 0 for stripe 2
    config_end = send_config(plan[2]) + CONFIG_SPAN;
    rows = send_rows(plan[2], 0, last_row(16));
    coef.limit = rows + 3 * (ROW_WORDS + 1);
    wait_sent(rows + 2 * (ROW_WORDS + 1) + 20);
    mbist_start();
    $display("at stream word %0d", coef.sent);
    mbist_sample_end();
    mbist_wait_done(1'b0);
    restart_rows(plan[2], 3);

    // An empty data scan of MBIST_START updates with the captured 0 and starts nothing
    tap.instruction(IR_MBIST_START);
    tap.scan_empty(1'b0);
    tap.idle(100);
    check_mbist_idle(1'b1, "after an empty MBIST_START scan");

    // Checks
    check_frame(first + 1, 16 * STRIPE_WIDTH, 1'b1);
    check_frame(first + 2, 16 * STRIPE_WIDTH, 1'b1);
    check_status();
  endtask

  // A stripe that ends its frame early outputs every pixel it sent before
  task automatic check_early_count(input int frame_number, input int stripe, input int count);
    int k;
    k = sb.key(frame_number, stripe);
    if (!sb.stats.exists(k) || sb.stats[k].out_count != count)
      fail($sformatf("frame %0d stripe %0d: %0d outputs before the early start of frame, expected %0d",
                     frame_number, stripe, sb.stats.exists(k) ? sb.stats[k].out_count : 0, count));
  endtask

  // Watchdog
  initial begin
    #1;
    if (test == "full_frame")
      watchdog_ns = 20_000_000;
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    #(watchdog_ns);
    fail($sformatf("watchdog: test %s still running after %0d ns", test, watchdog_ns));
    finish_run();
  end

  function automatic void finish_run();
    $display("FIGURE cycles %0d", sb.cycle);
    $display("checked %0d output pixels", sb.outputs_checked);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d checks failed in test %s", failures, test);
    $finish;
  endfunction

  // Run selection
  initial begin
    void'($value$plusargs("test=%s", test));
    $display("test %s, clk period %0.3f ns", test, period_ns);
    reset_all();
    case (test)
      "workload": run_workload();
      "vectors": run_vectors("tests/cases/frame16", 16, 1'b0);
      "full_frame": run_full_frame();
      "frames": run_frames();
      "late_rows": run_late_rows();
      "reset_clk": run_reset(0);
      "reset_coef": run_reset(1);
      "reset_jtag": run_reset(2);
      "blanking": run_blanking();
      "backpressure": run_backpressure();
      "held_stripe": run_held_stripe();
      "mbist": run_mbist();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule

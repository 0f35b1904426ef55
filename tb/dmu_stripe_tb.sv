// Partition testbench
`timescale 1ns/1ps

module dmu_stripe_tb;
  import dmu_tb_pkg::*;

  // Clock and reset
  real period_ns = 7.299;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.299;
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  // Partition ports
  logic        pix_in_valid = 1'b0;
  logic        pix_in_ready;
  logic [29:0] pix_in_data = '0;
  logic        pix_in_sof = 1'b0;
  logic        pix_out_valid;
  logic [29:0] pix_out_data;
  logic        pix_out_sof;
  logic        ld_valid = 1'b0;
  logic        ld_ready;
  logic [8:0]  ld_row = '0;
  logic [7:0]  ld_addr = '0;
  logic [29:0] ld_data = '0;
  logic        cfg_valid = 1'b0;
  logic [6:0]  cfg_addr = '0;
  logic [15:0] cfg_data = '0;
  logic        seq_frame_start = 1'b0;
  logic [11:0] seq_line_limit = '0;
  logic        seq_in_frame;
  logic        seq_sof_wait;
  logic        seq_idle;
  logic        seq_ready;
  logic [11:0] seq_line_count;
  logic        seq_early_sof;
  logic        seq_discard;
  logic        bist_start = 1'b0;
  logic        bist_busy;
  logic        bist_done;
  logic [2:0]  bist_fail;
  logic [23:0] bist_fail_addr;
  logic [4:0]  scan_out;

  dmu_stripe dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .pix_in_valid    (pix_in_valid),
    .pix_in_ready    (pix_in_ready),
    .pix_in_data     (pix_in_data),
    .pix_in_sof      (pix_in_sof),
    .pix_out_valid   (pix_out_valid),
    .pix_out_data    (pix_out_data),
    .pix_out_sof     (pix_out_sof),
    .ld_valid        (ld_valid),
    .ld_ready        (ld_ready),
    .ld_row          (ld_row),
    .ld_addr         (ld_addr),
    .ld_data         (ld_data),
    .ld_clear        (1'b0),
    .cfg_valid       (cfg_valid),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .seq_frame_start (seq_frame_start),
    .seq_frame_end   (1'b0),
    .seq_line_limit  (seq_line_limit),
    .seq_in_frame    (seq_in_frame),
    .seq_sof_wait    (seq_sof_wait),
    .seq_idle        (seq_idle),
    .seq_ready       (seq_ready),
    .seq_line_count  (seq_line_count),
    .seq_early_sof   (seq_early_sof),
    .seq_discard     (seq_discard),
    .bist_start      (bist_start),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .bist_fail_addr  (bist_fail_addr),
    .scan_in         (5'd0),
    .scan_out        (scan_out),
    .scan_en         (1'b0),
    .test_mode       (1'b0)
  );

  // Run state
  string test = "tall_frame";
  longint cycle = 0;
  longint watchdog_ns = 1_000_000;

  always @(posedge clk)
    cycle++;

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // ---------------------------------------------------------------------
  // Configuration writes on the cfg_ port, every register of the map

  dmu_config_t cfg;
  int node_seed = 0;
  longint last_cfg_cycle = 0;

  task automatic write_register(input int addr, input logic [15:0] value);
    @(posedge clk);
    cfg_valid <= 1'b1;
    cfg_addr <= 7'(addr);
    cfg_data <= value;
    @(posedge clk);
    cfg_valid <= 1'b0;
    last_cfg_cycle = cycle;
  endtask

  task automatic write_config(input dmu_config_t value);
    cfg = value;
    write_register(ADDR_CTRL, 16'(value.enable));
    write_register(ADDR_LINES, 16'(value.lines));
    for (int p = 0; p < PLANES; p++)
      write_register(ADDR_PLANE_LEVEL + p, 16'(value.plane_level[p]));
    for (int i = 0; i < 64; i++)
      write_register(ADDR_CURVE + i, 16'(value.curve[i]));
    for (int c = 0; c < 3; c++)
      for (int n = 0; n < 8; n++)
        write_register(ADDR_XTALK + 8 * c + n, value.xtalk[c][n]);
  endtask

  // ---------------------------------------------------------------------
  // Node-row words on the ld_ port. Words from index ld_limit on are held back.

  logic [46:0] ld_words [$];
  int unsigned ld_pushed = 0;
  int unsigned ld_sent = 0;
  int unsigned ld_limit = 32'hFFFF_FFFF;

  function automatic int unsigned push_row(int seed, int row);
    int unsigned first;
    first = ld_pushed;
    for (int k = 0; k < NODE_COLUMNS; k++)
      for (int p = 0; p < PLANES; p++) begin
        ld_words.push_back({9'(row), 8'(k * PLANES + p), node_word(seed, 0, row, k, p)});
        ld_pushed++;
      end
    return first;
  endfunction

  always @(posedge clk) begin
    if (ld_valid && ld_ready) begin
      void'(ld_words.pop_front());
      ld_sent++;
    end
    if (ld_words.size() > 0 && ld_sent < ld_limit && rst_n) begin
      ld_valid <= 1'b1;
      {ld_row, ld_addr, ld_data} <= ld_words[0];
    end else begin
      ld_valid <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------
  // Pixel source, one frame in raster order

  int pixel_seed = 0;
  int pixels_left = 0;
  int pixel_position = 0;

  function automatic void send_frame(int seed, int lines);
    pixel_seed = seed;
    pixel_position = 0;
    pixels_left = lines * STRIPE_WIDTH;
  endfunction

  always @(posedge clk) begin
    bit taken;
    taken = pix_in_valid && pix_in_ready;
    if (taken) begin
      pixel_position++;
      pixels_left--;
    end
    if (!pix_in_valid || taken) begin
      pix_in_valid <= pixels_left > 0;
      pix_in_data <= pixel_word(pixel_seed, 0, pixel_position);
      pix_in_sof <= pixel_position == 0;
    end
  end

  // ---------------------------------------------------------------------
  // Line sequencing as the top drives it for one stripe. The frame starts
  // once the stripe waits, is idle and ready, and four cycles after the
  // last cfg_ write. The line limit is 0 outside the frame and in its first
  // four cycles and follows the line count after that, unless a test
  // forces it.

  bit start_armed = 1'b0;
  int limit_hold = 0;
  bit limit_forced = 1'b0;
  logic [11:0] forced_limit = '0;

  always @(posedge clk) begin
    seq_frame_start <= 1'b0;
    if (start_armed && seq_sof_wait && seq_idle && seq_ready && cycle - last_cfg_cycle >= 4) begin
      seq_frame_start <= 1'b1;
      start_armed = 1'b0;
      limit_hold = 4;
    end else if (limit_hold > 0) begin
      limit_hold--;
    end
    if (limit_forced)
      seq_line_limit <= forced_limit;
    else if (limit_hold > 0 || !seq_in_frame)
      seq_line_limit <= '0;
    else
      seq_line_limit <= seq_line_count;
  end

  // ---------------------------------------------------------------------
  // Scoreboard. Every accepted pixel of the frame is owed one output, in order.

  typedef struct {
    logic [29:0] data;
    bit          sof;
    int          position;
    longint      accepted;
  } expected_t;

  expected_t owed [$];
  int accepted = 0;
  int outputs = 0;
  int accept_gaps = 0;
  longint last_accept = 0;
  longint last_output = 0;
  node_square_t nodes;
  int nodes_block = -1;

  function automatic logic [29:0] reference(int position, logic [29:0] pixel);
    int x;
    int y;
    int block;
    x = position % STRIPE_WIDTH;
    y = position / STRIPE_WIDTH;
    if (!cfg.enable)
      return pixel;
    block = (y >> 3) * 64 + (x >> 3);
    if (block != nodes_block) begin
      nodes = node_square(node_seed, 0, x, y);
      nodes_block = block;
    end
    return reference_pixel(cfg, nodes, pixel, x, y);
  endfunction

  always @(posedge clk) begin
    if (rst_n && pix_in_valid && pix_in_ready) begin
      expected_t item;
      item.data = reference(accepted, pix_in_data);
      item.sof = pix_in_sof;
      item.position = accepted;
      item.accepted = cycle;
      owed.push_back(item);
      // The start-of-frame pixel and the one behind it wait in the input
      // buffer for the frame start, so gaps count from the third pixel on
      if (accepted >= 3 && cycle != last_accept + 1)
        accept_gaps += int'(cycle - last_accept - 1);
      last_accept = cycle;
      accepted++;
    end
    if (rst_n && pix_out_valid) begin
      expected_t head;
      if (owed.size() == 0) begin
        fail($sformatf("unexpected output %h", pix_out_data));
      end else begin
        head = owed.pop_front();
        if (pix_out_data !== head.data || pix_out_sof !== head.sof)
          fail($sformatf("pixel (%0d, %0d): output %h sof %b, expected %h sof %b",
                         head.position % STRIPE_WIDTH, head.position / STRIPE_WIDTH,
                         pix_out_data, pix_out_sof, head.data, head.sof));
        outputs++;
        last_output = cycle;
      end
    end
  end

  // Start a frame with its configuration and pixels
  task automatic start_frame(input dmu_config_t value, input int seed, input int frame_seed);
    write_config(value);
    node_seed = seed;
    nodes_block = -1;
    accepted = 0;
    outputs = 0;
    accept_gaps = 0;
    send_frame(frame_seed, int'(value.lines));
    start_armed = 1'b1;
  endtask

  // Wait until every pixel of the frame has come out
  task automatic wait_frame(input int limit_cycles);
    int count;
    count = 0;
    while ((pixels_left > 0 || owed.size() > 0) && count < limit_cycles) begin
      @(posedge clk);
      count++;
    end
    if (count == limit_cycles)
      fail($sformatf("frame not finished after %0d cycles: %0d pixels accepted, %0d out",
                     limit_cycles, accepted, outputs));
  endtask

  function automatic void check_outputs(int lines);
    if (outputs != lines * STRIPE_WIDTH)
      fail($sformatf("%0d outputs, expected %0d", outputs, lines * STRIPE_WIDTH));
  endfunction

  // Print where the frame stands every 100,000 cycles
  task automatic report_progress();
    forever begin
      wait_cycles(100000);
      $display("cycle %0d: line %0d, %0d pixels out, %0d node-row words taken", cycle,
               accepted / STRIPE_WIDTH, outputs, ld_sent);
      $fflush();
    end
  endtask

  // ---------------------------------------------------------------------
  // Tests

  // A frame at full rate with every node row and the next frame's row 0
  // behind them. At 1,032 lines bank 0 holds row 129 for block row 128. At
  // 2,056 lines the next frame's row 0 is written into bank 0 while bank 1
  // still holds row 256 for the last block row, which takes about twice
  // the time.
  task automatic run_tall_frame(input int lines);
    dmu_config_t value;
    value = random_config(9100, 1'b1, lines);
    for (int r = 0; r <= last_row(lines); r++)
      void'(push_row(9101, r));
    void'(push_row(9102, 0));
    fork
      report_progress();
    join_none
    start_frame(value, 9101, 9103);
    wait_frame(lines * STRIPE_WIDTH + 20000);
    check_outputs(lines);
    if (accept_gaps != 0)
      fail($sformatf("pix_in_ready low for %0d cycles inside the frame", accept_gaps));

    // At 1,032 lines row 0 of the next frame starts only once the last line has been read
    for (int count = 0; count < 1000 && ld_sent != ld_pushed; count++)
      @(posedge clk);
    if (ld_sent != ld_pushed)
      fail($sformatf("%0d of %0d node-row words taken; the next frame's row 0 waits", ld_sent, ld_pushed));
    $display("tall frame: %0d lines out, %0d node-row words taken", outputs / STRIPE_WIDTH, ld_sent);
  endtask

  // Row 2 arrives only once the first pixel of line 8 has been held for
  // 300 cycles, so that pixel waits for node columns 0 and 1 of block row 1
  task automatic run_late_row();
    dmu_config_t value;
    int lines;
    int unsigned row2;
    int held_outputs;
    bit ready_seen;
    lines = 24;
    value = random_config(9200, 1'b1, lines);
    void'(push_row(9201, 0));
    void'(push_row(9201, 1));
    row2 = push_row(9201, 2);
    void'(push_row(9201, 3));
    ld_limit = row2;
    start_frame(value, 9201, 9203);
    while (accepted < 8 * STRIPE_WIDTH + 1)
      @(posedge clk);
    wait_cycles(20);
    ready_seen = 1'b0;
    for (int count = 0; count < 300; count++) begin
      @(posedge clk);
      ready_seen |= pix_in_ready;
    end
    if (ready_seen)
      fail("pix_in_ready high while the first pixel of line 8 waits for row 2");
    held_outputs = outputs;
    $display("line 8 held: %0d pixels accepted, %0d out, pix_in_ready %b", accepted, outputs, pix_in_ready);
    if (held_outputs != 8 * STRIPE_WIDTH)
      fail($sformatf("%0d outputs while the first pixel of line 8 waits for row 2, expected %0d",
                     held_outputs, 8 * STRIPE_WIDTH));
    ld_limit = 32'hFFFF_FFFF;
    wait_frame(20000);
    check_outputs(lines);
  endtask

  // The line limit drops below the current line in mid-line. The stripe
  // finishes its line at full rate and holds the first pixel of the next
  // line until the limit allows it.
  task automatic run_line_limit();
    dmu_config_t value;
    int lines;
    int gaps_before;
    longint released;
    lines = 16;
    value = random_config(9300, 1'b0, lines);
    start_frame(value, 9301, 9303);
    while (accepted < 5 * STRIPE_WIDTH + 100)
      @(posedge clk);
    forced_limit = 12'd4;
    limit_forced = 1'b1;
    gaps_before = accept_gaps;
    for (int count = 0; count < 400 && accepted < 6 * STRIPE_WIDTH; count++)
      @(posedge clk);
    if (accepted < 6 * STRIPE_WIDTH)
      fail($sformatf("line 5 stopped at pixel %0d after the limit dropped to 4", accepted % STRIPE_WIDTH));
    else if (accept_gaps != gaps_before)
      fail($sformatf("pix_in_ready low for %0d cycles in line 5 after the limit dropped to 4",
                     accept_gaps - gaps_before));
    wait_cycles(200);
    if (outputs > 6 * STRIPE_WIDTH)
      fail($sformatf("%0d outputs with the limit at 4, expected no more than %0d", outputs, 6 * STRIPE_WIDTH));
    $display("limit 4 in line 5: %0d pixels accepted, %0d out", accepted, outputs);
    released = cycle;
    limit_forced = 1'b0;
    wait_frame(20000);
    check_outputs(lines);
    if (last_output < released)
      fail("the frame finished before the line limit was raised");
  endtask

  // BIST with healthy SRAMs, then with a stuck cell planted in banks 0 and 2
  task automatic bist_run(input logic [2:0] fail_expected, input logic [23:0] address_expected);
    int count;
    @(posedge clk);
    bist_start <= 1'b1;
    @(posedge clk);
    bist_start <= 1'b0;

    // Done stays set from the last run until the start has reached the engine
    count = 0;
    while (!bist_busy && count < 10) begin
      @(posedge clk);
      count++;
    end
    if (!bist_busy || bist_done)
      fail($sformatf("BIST: busy %b done %b %0d cycles after the start", bist_busy, bist_done, count));
    count = 0;
    while (!(bist_done && !bist_busy) && count < 5000) begin
      @(posedge clk);
      count++;
    end
    $display("BIST done after %0d cycles: fail %b, addresses %h %h %h", count, bist_fail,
             bist_fail_addr[23:16], bist_fail_addr[15:8], bist_fail_addr[7:0]);
    if (count == 5000)
      fail("BIST not done after 5000 cycles");
    for (int b = 0; b < 3; b++) begin
      if (bist_fail[b] !== fail_expected[b])
        fail($sformatf("bank %0d: fail flag %b, expected %b", b, bist_fail[b], fail_expected[b]));
      if (bist_fail_addr[8 * b +: 8] !== address_expected[8 * b +: 8])
        fail($sformatf("bank %0d: first failing address %h, expected %h", b, bist_fail_addr[8 * b +: 8],
                       address_expected[8 * b +: 8]));
    end
  endtask

  task automatic run_mbist_fault();
    bist_run(3'b000, 24'h00_00_00);
    dmu_sram_fault_pkg::plant(2, 8'hA5, 13, 1'b1);
    dmu_sram_fault_pkg::plant(0, 8'h3C, 0, 1'b0);
    bist_run(3'b101, 24'hA5_00_3C);
    dmu_sram_fault_pkg::clear();
    bist_run(3'b000, 24'h00_00_00);
  endtask

  // Watchdog
  initial begin
    #1;
    if (test == "tall_frame" || test == "frame_2056")
      watchdog_ns = 8_000_000;
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    #(watchdog_ns);
    fail($sformatf("watchdog: test %s still running after %0d ns", test, watchdog_ns));
    finish_run();
  end

  function automatic void finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d checks failed in test %s", failures, test);
    $finish;
  endfunction

  // Run selection
  initial begin
    void'($value$plusargs("test=%s", test));
    $display("partition test %s, clk period %0.3f ns", test, period_ns);
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    checking = 1'b1;
    wait_cycles(20);
    case (test)
      "tall_frame": run_tall_frame(1032);
      "frame_2056": run_tall_frame(2056);
      "late_row": run_late_row();
      "line_limit": run_line_limit();
      "mbist_fault": run_mbist_fault();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule

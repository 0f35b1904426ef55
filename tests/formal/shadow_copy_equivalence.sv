// Frame-start copy against its mutant
module shadow_copy_equivalence (
  input logic        clk,
  input logic        rst_n,
  input logic        stream_active,
  input logic        word_valid,
  input logic [31:0] word_data,
  input logic        row_ready,
  input logic [3:0]  stripe_in_frame,
  input logic [3:0]  stripe_sof_wait,
  input logic [3:0]  stripe_idle,
  input logic [3:0]  stripe_ready,
  input logic [47:0] stripe_line_count,
  input logic [3:0]  stripe_early_sof,
  input logic [3:0]  stripe_discard,
  input logic        bist_launch,
  input logic        bist_busy
);

  // Parser and line sequencer as in dmu_top, driven by the original copy
  logic        word_pop;
  logic        config_busy;
  logic        config_write;
  logic [8:0]  config_address;
  logic [31:0] config_data;
  logic        row_valid;
  logic [1:0]  row_stripe;
  logic [8:0]  row_number;
  logic [7:0]  row_word;
  logic [29:0] row_data;
  logic [7:0]  invalid_count;
  logic        frame_start;
  logic        frame_end;
  logic [11:0] line_limit;
  logic        copy_request;
  logic [63:0] discard_count;

  // Outputs of both copies, original first
  logic [1:0]       copy_busy;
  logic [1:0]       copy_done;
  logic [1:0]       cfg_valid;
  logic [1:0][6:0]  cfg_addr;
  logic [1:0][15:0] cfg_data;

  dmu_packet_parser parser (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .stream_active(stream_active),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_pop(word_pop),
    .copy_busy(copy_busy[0]),
    .config_busy(config_busy),
    .config_write(config_write),
    .config_address(config_address),
    .config_data(config_data),
    .row_valid(row_valid),
    .row_ready(row_ready),
    .row_stripe(row_stripe),
    .row_number(row_number),
    .row_word(row_word),
    .row_data(row_data),
    .invalid_count(invalid_count)
  );

  dmu_line_seq line_seq (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .stripe_in_frame(stripe_in_frame),
    .stripe_sof_wait(stripe_sof_wait),
    .stripe_idle(stripe_idle),
    .stripe_ready(stripe_ready),
    .stripe_line_count(stripe_line_count),
    .stripe_early_sof(stripe_early_sof),
    .stripe_discard(stripe_discard),
    .frame_start(frame_start),
    .frame_end(frame_end),
    .line_limit(line_limit),
    .stream_active(stream_active),
    .bist_launch(bist_launch),
    .bist_busy(bist_busy),
    .config_busy(config_busy),
    .copy_done(copy_done[0]),
    .copy_request(copy_request),
    .discard_count(discard_count)
  );

  dmu_shadow_regs original (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .write_valid(config_write),
    .write_address(config_address),
    .write_data(config_data),
    .copy_request(copy_request),
    .config_busy(config_busy),
    .frame_start(frame_start),
    .copy_busy(copy_busy[0]),
    .copy_done(copy_done[0]),
    .cfg_valid(cfg_valid[0]),
    .cfg_addr(cfg_addr[0]),
    .cfg_data(cfg_data[0])
  );

  dmu_shadow_regs_mutant mutant (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .write_valid(config_write),
    .write_address(config_address),
    .write_data(config_data),
    .copy_request(copy_request),
    .config_busy(config_busy),
    .frame_start(frame_start),
    .copy_busy(copy_busy[1]),
    .copy_done(copy_done[1]),
    .cfg_valid(cfg_valid[1]),
    .cfg_addr(cfg_addr[1]),
    .cfg_data(cfg_data[1])
  );

  // Start from reset
  logic first = 1'b1;
  always_ff @(posedge clk)
    first <= 1'b0;
  always_comb
    if (first)
      assume (!rst_n);

  // Invariants that make the proof inductive: the copies hold the same
  // registers, a copy never runs with copy_done set, beside a configuration
  // packet (parser state CONFIG) or with a frame start, and the mutant's copy address
  // differs from 0 while idle only in the cycle after a copy, when copy_done is set
  always_comb begin
    assert (original.control == mutant.control);
    assert (original.lines == mutant.lines);
    for (int p = 0; p < 4; p++)
      assert (original.plane_level[p] == mutant.plane_level[p]);
    for (int i = 0; i < 64; i++)
      assert (original.curve[i] == mutant.curve[i]);
    for (int i = 0; i < 24; i++)
      assert (original.xtalk[i] == mutant.xtalk[i]);
    assert (original.copy_issue == mutant.copy_issue);
    assert (original.settle == mutant.settle);
    if (copy_busy[0]) begin
      assert (original.copy_address == mutant.copy_address);
      assert (!copy_done[0]);
      assert (!config_busy);
      assert (2'(parser.state) != 2'd1);
      assert (!frame_start);
    end else if (mutant.copy_address != 7'd0) begin
      assert (copy_done[0]);
    end
  end

  // Every output is the same in every cycle
  always_comb begin
    assert (copy_busy[0] == copy_busy[1]);
    assert (copy_done[0] == copy_done[1]);
    assert (cfg_valid[0] == cfg_valid[1]);
    assert (cfg_addr[0] == cfg_addr[1]);
    assert (cfg_data[0] == cfg_data[1]);
  end

endmodule

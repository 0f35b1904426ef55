// Frame start against a BIST start in every partition
module frame_start_bist (
  input logic         clk,
  input logic         rst_n,
  input logic         test_mode,
  input logic [3:0]   stripe_in_frame,
  input logic [3:0]   stripe_sof_wait,
  input logic [3:0]   stripe_idle,
  input logic [3:0]   stripe_ready,
  input logic [47:0]  stripe_line_count,
  input logic [3:0]   stripe_early_sof,
  input logic [3:0]   stripe_discard,
  input logic         stream_active,
  input logic         config_busy,
  input logic         copy_done,
  input logic         bist_request,
  input logic         status_request,
  input logic [71:0]  status_value,
  input logic [3:0]   pipeline_empty,
  input logic [3:0]   sram_idle,
  input logic [3:0][2:0][31:0] dout_q
);

  // Line sequencer and BIST sequencer as in dmu_top
  logic         frame_start;
  logic         frame_end;
  logic [11:0]  line_limit;
  logic         copy_request;
  logic [63:0]  discard_count;
  logic         bist_launch;
  logic         bist_start;
  logic         bist_busy;
  logic         bist_done;
  logic         bist_acknowledge;
  logic         status_acknowledge;
  logic [107:0] bist_result;
  logic [71:0]  status_snapshot;
  logic [3:0]   stripe_bist_busy;
  logic [3:0]   stripe_bist_done;
  logic [11:0]  stripe_bist_fail;
  logic [95:0]  stripe_bist_fail_address;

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
    .copy_done(copy_done),
    .copy_request(copy_request),
    .discard_count(discard_count)
  );

  dmu_mbist_seq mbist_seq (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .bist_request(bist_request),
    .bist_acknowledge(bist_acknowledge),
    .status_request(status_request),
    .status_acknowledge(status_acknowledge),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_result(bist_result),
    .status_value(status_value),
    .status_snapshot(status_snapshot),
    .bist_launch(bist_launch),
    .stripe_bist_start(bist_start),
    .stripe_bist_busy(stripe_bist_busy),
    .stripe_bist_done(stripe_bist_done),
    .stripe_bist_fail(stripe_bist_fail),
    .stripe_bist_fail_address(stripe_bist_fail_address)
  );

  // Each partition: its reset synchronizer, the pin register of
  // seq_frame_start in dmu_stripe_ctrl, and its BIST engine, whose hold
  // output is the control's bist_hold
  logic [3:0] stripe_reset_n;
  logic [3:0] frame_start_q;
  logic [3:0] bist_hold;

  for (genvar s = 0; s < 4; s++) begin : g_stripe
    logic       finish;
    logic       sram_bist_en;
    logic       sram_bist_men;
    logic       sram_bist_wen;
    logic       sram_bist_ren;
    logic [7:0] sram_bist_addr;
    logic       sram_bist_data;

    dmu_reset_sync reset_sync (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .rst_sync_n(stripe_reset_n[s])
    );

    always_ff @(posedge clk or negedge stripe_reset_n[s])
      if (!stripe_reset_n[s])
        frame_start_q[s] <= 1'b0;
      else
        frame_start_q[s] <= frame_start;

    dmu_mbist_engine engine (
      .clk(clk),
      .core_clk(clk),
      .scan_en(1'b0),
      .rst_n(stripe_reset_n[s]),
      .bist_start(bist_start),
      .bist_busy(stripe_bist_busy[s]),
      .bist_done(stripe_bist_done[s]),
      .bist_fail(stripe_bist_fail[3 * s +: 3]),
      .bist_fail_addr(stripe_bist_fail_address[24 * s +: 24]),
      .hold(bist_hold[s]),
      .finish(finish),
      .pipeline_empty(pipeline_empty[s]),
      .sram_idle(sram_idle[s]),
      .sram_bist_en(sram_bist_en),
      .sram_bist_men(sram_bist_men),
      .sram_bist_wen(sram_bist_wen),
      .sram_bist_ren(sram_bist_ren),
      .sram_bist_addr(sram_bist_addr),
      .sram_bist_data(sram_bist_data),
      .dout_q(dout_q[s]),
      .read_landed()
    );
  end

  // Start from reset
  logic first = 1'b1;
  always_ff @(posedge clk)
    first <= 1'b0;
  always_comb
    if (first)
      assume (!rst_n);

  // A partition never sees its frame start while it holds for BIST, so the
  // !bist_hold term of frame_begin in dmu_stripe_ctrl decides nothing
  always_comb
    assert ((frame_start_q & bist_hold) == 4'b0000);

endmodule

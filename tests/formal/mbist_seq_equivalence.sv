// BIST sequencer against its mutant
module mbist_seq_equivalence (
  input logic         clk,
  input logic         rst_n,
  input logic         bist_request,
  input logic         status_request,
  input logic [71:0]  status_value,
  input logic [3:0]   stripe_bist_busy,
  input logic [3:0]   stripe_bist_done,
  input logic [11:0]  stripe_bist_fail,
  input logic [95:0]  stripe_bist_fail_address
);

  // Outputs of both copies, original first
  logic [1:0]         bist_acknowledge;
  logic [1:0]         status_acknowledge;
  logic [1:0]         bist_busy;
  logic [1:0]         bist_done;
  logic [1:0][107:0]  bist_result;
  logic [1:0][71:0]   status_snapshot;
  logic [1:0]         bist_launch;
  logic [1:0]         stripe_bist_start;

  dmu_mbist_seq original (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .bist_request(bist_request),
    .bist_acknowledge(bist_acknowledge[0]),
    .status_request(status_request),
    .status_acknowledge(status_acknowledge[0]),
    .bist_busy(bist_busy[0]),
    .bist_done(bist_done[0]),
    .bist_result(bist_result[0]),
    .status_value(status_value),
    .status_snapshot(status_snapshot[0]),
    .bist_launch(bist_launch[0]),
    .stripe_bist_start(stripe_bist_start[0]),
    .stripe_bist_busy(stripe_bist_busy),
    .stripe_bist_done(stripe_bist_done),
    .stripe_bist_fail(stripe_bist_fail),
    .stripe_bist_fail_address(stripe_bist_fail_address)
  );

  dmu_mbist_seq_mutant mutant (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .bist_request(bist_request),
    .bist_acknowledge(bist_acknowledge[1]),
    .status_request(status_request),
    .status_acknowledge(status_acknowledge[1]),
    .bist_busy(bist_busy[1]),
    .bist_done(bist_done[1]),
    .bist_result(bist_result[1]),
    .status_value(status_value),
    .status_snapshot(status_snapshot[1]),
    .bist_launch(bist_launch[1]),
    .stripe_bist_start(stripe_bist_start[1]),
    .stripe_bist_busy(stripe_bist_busy),
    .stripe_bist_done(stripe_bist_done),
    .stripe_bist_fail(stripe_bist_fail),
    .stripe_bist_fail_address(stripe_bist_fail_address)
  );

  // Start from reset
  logic first = 1'b1;
  always_ff @(posedge clk)
    first <= 1'b0;
  always_comb
    if (first)
      assume (!rst_n);

  // Each stripe's engine never shows busy and done together, which
  // mbist_engine_flags proves
  always_comb
    assume ((stripe_bist_busy & stripe_bist_done) == 4'b0000);

  // Every output is the same in every cycle
  always_comb begin
    assert (bist_acknowledge[0] == bist_acknowledge[1]);
    assert (status_acknowledge[0] == status_acknowledge[1]);
    assert (bist_busy[0] == bist_busy[1]);
    assert (bist_done[0] == bist_done[1]);
    assert (bist_result[0] == bist_result[1]);
    assert (status_snapshot[0] == status_snapshot[1]);
    assert (bist_launch[0] == bist_launch[1]);
    assert (stripe_bist_start[0] == stripe_bist_start[1]);
  end

endmodule

// BIST engine status flags and clock gate
module mbist_engine_flags (
  input logic             clk,
  input logic             rst_n,
  input logic             bist_start,
  input logic             pipeline_empty,
  input logic             sram_idle,
  input logic [2:0][31:0] dout_q
);

  logic       bist_busy;
  logic       bist_done;
  logic [2:0] bist_fail;
  logic [23:0] bist_fail_addr;
  logic       hold;
  logic       finish;
  logic       sram_bist_en;
  logic       sram_bist_men;
  logic       sram_bist_wen;
  logic       sram_bist_ren;
  logic [7:0] sram_bist_addr;
  logic       sram_bist_data;

  dmu_mbist_engine engine (
    .clk(clk),
    .core_clk(clk),
    .scan_en(1'b0),
    .rst_n(rst_n),
    .bist_start(bist_start),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_fail_addr(bist_fail_addr),
    .hold(hold),
    .finish(finish),
    .pipeline_empty(pipeline_empty),
    .sram_idle(sram_idle),
    .sram_bist_en(sram_bist_en),
    .sram_bist_men(sram_bist_men),
    .sram_bist_wen(sram_bist_wen),
    .sram_bist_ren(sram_bist_ren),
    .sram_bist_addr(sram_bist_addr),
    .sram_bist_data(sram_bist_data),
    .dout_q(dout_q),
    .read_landed()
  );

  // Start from reset
  logic first = 1'b1;
  always_ff @(posedge clk)
    first <= 1'b0;
  always_comb
    if (first)
      assume (!rst_n);

  // Busy and done are never set together
  always_comb
    assert (!(bist_busy && bist_done));

  // With the engine's gate closed, the engine is in IDLE with its compare
  // pipeline, SRAM enables, A_BIST_EN and finish pulse low, where the RTL
  // changes no register without a start
  always_comb begin
    if (!engine.u_engine_gate.enable) begin
      assert (engine.state == 3'd0);
      assert (engine.compare_valid == '0 && engine.compare_value == '0 && engine.compare_addr == '0);
      assert (!sram_bist_men && !sram_bist_wen && !sram_bist_ren && !sram_bist_en);
      assert (!finish && !engine.start_q);
    end
  end

endmodule

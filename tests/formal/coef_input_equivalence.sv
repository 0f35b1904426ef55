// Coefficient FIFO against a copy whose input register loads in every cycle
module coef_input_equivalence (
  input logic        coef_clk,
  input logic        coef_rst_n,
  input logic        coef_in_valid,
  input logic [31:0] coef_in_data,
  input logic        clk,
  input logic        rst_n,
  input logic        read_pop
);

  // Outputs of both copies, gated first
  logic [1:0]       coef_in_ready;
  logic [1:0]       stream_active;
  logic [1:0]       read_valid;
  logic [1:0][31:0] read_data;

  dmu_coef_cdc gated (
    .coef_clk(coef_clk),
    .coef_rst_n(coef_rst_n),
    .coef_in_valid(coef_in_valid),
    .coef_in_ready(coef_in_ready[0]),
    .coef_in_data(coef_in_data),
    .scan_en(1'b0),
    .clk(clk),
    .rst_n(rst_n),
    .stream_active(stream_active[0]),
    .read_valid(read_valid[0]),
    .read_data(read_data[0]),
    .read_pop(read_pop)
  );

  dmu_coef_cdc_mutant every_cycle (
    .coef_clk(coef_clk),
    .coef_rst_n(coef_rst_n),
    .coef_in_valid(coef_in_valid),
    .coef_in_ready(coef_in_ready[1]),
    .coef_in_data(coef_in_data),
    .scan_en(1'b0),
    .clk(clk),
    .rst_n(rst_n),
    .stream_active(stream_active[1]),
    .read_valid(read_valid[1]),
    .read_data(read_data[1]),
    .read_pop(read_pop)
  );

  // Start with both resets asserted, so that every register but the FIFO
  // words and the input register starts known
  logic first = 1'b1;
  always_ff @(posedge clk)
    first <= 1'b0;
  always_comb
    if (first)
      assume (!rst_n && !coef_rst_n);

  // The FIFO words start equal in both copies, as they would after any
  // write of the same words
  always_comb
    if (first)
      assume (gated.storage == every_cycle.storage);

  // Every output is the same in every cycle
  always_comb begin
    assert (coef_in_ready[0] == coef_in_ready[1]);
    assert (stream_active[0] == stream_active[1]);
    assert (read_valid[0] == read_valid[1]);
    assert (read_data[0] == read_data[1]);
  end

endmodule

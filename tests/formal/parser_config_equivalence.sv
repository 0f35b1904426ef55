// Packet parser against a copy that loads the write's address and data in every cycle
module parser_config_equivalence (
  input logic        clk,
  input logic        rst_n,
  input logic        stream_active,
  input logic        word_valid,
  input logic [31:0] word_data,
  input logic        copy_busy,
  input logic        row_ready
);

  // Outputs of both copies, gated first
  logic [1:0]       word_pop;
  logic [1:0]       config_busy;
  logic [1:0]       config_write;
  logic [1:0][8:0]  config_address;
  logic [1:0][31:0] config_data;
  logic [1:0]       row_valid;
  logic [1:0][1:0]  row_stripe;
  logic [1:0][8:0]  row_number;
  logic [1:0][7:0]  row_word;
  logic [1:0][29:0] row_data;
  logic [1:0][7:0]  invalid_count;

  dmu_packet_parser gated (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .stream_active(stream_active),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_pop(word_pop[0]),
    .copy_busy(copy_busy),
    .config_busy(config_busy[0]),
    .config_write(config_write[0]),
    .config_address(config_address[0]),
    .config_data(config_data[0]),
    .row_valid(row_valid[0]),
    .row_ready(row_ready),
    .row_stripe(row_stripe[0]),
    .row_number(row_number[0]),
    .row_word(row_word[0]),
    .row_data(row_data[0]),
    .invalid_count(invalid_count[0])
  );

  dmu_packet_parser_mutant every_cycle (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .stream_active(stream_active),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_pop(word_pop[1]),
    .copy_busy(copy_busy),
    .config_busy(config_busy[1]),
    .config_write(config_write[1]),
    .config_address(config_address[1]),
    .config_data(config_data[1]),
    .row_valid(row_valid[1]),
    .row_ready(row_ready),
    .row_stripe(row_stripe[1]),
    .row_number(row_number[1]),
    .row_word(row_word[1]),
    .row_data(row_data[1]),
    .invalid_count(invalid_count[1])
  );

  // Start from reset
  logic first = 1'b1;
  always_ff @(posedge clk)
    first <= 1'b0;
  always_comb
    if (first)
      assume (!rst_n);

  // Every output is the same in every cycle, and the write's address and
  // data whenever config_write is set, the only cycles in which the shadow
  // registers read them
  always_comb begin
    assert (word_pop[0] == word_pop[1]);
    assert (config_busy[0] == config_busy[1]);
    assert (config_write[0] == config_write[1]);
    assert (row_valid[0] == row_valid[1]);
    assert (row_stripe[0] == row_stripe[1]);
    assert (row_number[0] == row_number[1]);
    assert (row_word[0] == row_word[1]);
    assert (row_data[0] == row_data[1]);
    assert (invalid_count[0] == invalid_count[1]);
    if (config_write[0]) begin
      assert (config_address[0] == config_address[1]);
      assert (config_data[0] == config_data[1]);
    end
  end

endmodule

// Coefficient stream host
`timescale 1ns/1ps

module dmu_tb_coef_host
  import dmu_tb_pkg::*;
(
  input  logic        coef_clk,
  input  logic        coef_rst_n,
  input  logic        rst_n,
  output logic        coef_in_valid,
  input  logic        coef_in_ready,
  output logic [31:0] coef_in_data
);

  // Words waiting, and word counts since the start of the run
  logic [31:0] words [$];
  int unsigned pushed = 0;
  int unsigned sent = 0;

  // Pacing: words from index limit on are held back; gap_percent gives
  // random idle cycles and gap_cycles a fixed pause after every word
  int unsigned limit = 32'hFFFF_FFFF;
  int gap_percent = 0;
  int gap_cycles = 0;
  int pause = 0;
  bit withdraw = 1'b0;

  // Reset checks
  bit in_reset_last = 1'b0;
  int reset_edges = 0;
  bit held_last = 1'b0;
  logic [31:0] data_last;

  initial begin
    coef_in_valid = 1'b0;
    coef_in_data = '0;
  end

  // Queue a word or a packet
  function automatic int unsigned push(logic [31:0] word);
    words.push_back(word);
    pushed++;
    return pushed - 1;
  endfunction

  function automatic int unsigned push_config(dmu_config_t cfg, int first, int count, int junk_seed);
    int unsigned header;
    header = push(config_header(first, count));
    for (int a = first; a < first + count; a++) begin
      logic [31:0] value;
      value = config_value(cfg, a);
      // Fill addresses that hold no register with junk, which must change nothing
      if ((a > ADDR_PLANE_LEVEL + PLANES - 1 && a < ADDR_CURVE) || a >= CONFIG_SPAN)
        value = hash4(junk_seed, a, 9, 9);
      void'(push(value));
    end
    return header;
  endfunction

  function automatic int unsigned push_row(int seed, int stripe, int row);
    int unsigned header;
    header = push(row_header(stripe, row));
    for (int k = 0; k < NODE_COLUMNS; k++)
      for (int p = 0; p < PLANES; p++) begin
        logic [31:0] spare;
        // Set the ignored bits [31:30] too
        spare = hash4(seed, stripe, row, k * PLANES + p);
        void'(push({spare[31:30], node_word(seed, stripe, row, k, p)}));
      end
    return header;
  endfunction

  // Drop every word not yet sent, as a host does on a reset
  function automatic void flush();
    sent += words.size();
    words.delete();
    withdraw = 1'b1;
  endfunction

  // Drive the stream; valid stays high until the word is taken
  always @(posedge coef_clk) begin
    bit hold;
    hold = coef_in_valid && !coef_in_ready && !withdraw;
    if (coef_in_valid && coef_in_ready && !withdraw) begin
      void'(words.pop_front());
      sent++;
      pause = gap_cycles;
    end
    withdraw = 1'b0;
    if (!hold) begin
      if (pause > 0) begin
        pause--;
        coef_in_valid <= 1'b0;
      end else if (words.size() > 0 && sent < limit && $urandom_range(99) >= gap_percent) begin
        coef_in_valid <= 1'b1;
        coef_in_data <= words[0];
      end else begin
        coef_in_valid <= 1'b0;
      end
    end
  end

  // coef_in_ready stays low through either reset and in the first cycle
  // after it, except that rst_n reaches this domain through a synchronizer
  // and may take four coef_clk cycles to lower it
  always @(posedge coef_clk) begin
    bit allowed;
    if (!coef_rst_n || !rst_n)
      reset_edges++;
    else
      reset_edges = 0;
    allowed = coef_rst_n && !rst_n && reset_edges <= 4;
    if (checking && (in_reset_last || !coef_rst_n || !rst_n) && coef_in_ready && !allowed)
      fail($sformatf("coef_in_ready high %0s (coef_rst_n %b, rst_n %b)",
                     reset_edges == 0 ? "in the first coef_clk cycle after a reset"
                                      : $sformatf("at coef_clk edge %0d of a reset", reset_edges),
                     coef_rst_n, rst_n));
    in_reset_last <= !coef_rst_n || !rst_n;

    // Check that a word not taken stays on the bus, outside resets
    if (checking && held_last && coef_rst_n && rst_n && (!coef_in_valid || coef_in_data !== data_last))
      fail("coef_in: the host changed a word before it was taken");
    held_last = coef_in_valid && !coef_in_ready && coef_rst_n && rst_n;
    data_last = coef_in_data;
  end

endmodule

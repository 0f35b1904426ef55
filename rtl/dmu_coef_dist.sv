// Coefficient distributor
module dmu_coef_dist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        stream_active,

  // node-row words from the parser
  input  logic        word_valid,
  output logic        word_ready,
  input  logic [1:0]  word_stripe,
  input  logic [8:0]  word_row,
  input  logic [7:0]  word_address,
  input  logic [29:0] word_data,

  // ld_ bus, shared by the stripes but for the valid and ready bits
  output logic [3:0]  ld_valid,
  input  logic [3:0]  ld_ready,
  output logic [8:0]  ld_row,
  output logic [7:0]  ld_addr,
  output logic [29:0] ld_data,
  output logic        ld_clear
);

  logic        output_free;
  logic        word_take;
  logic        skid_valid;
  logic [1:0]  skid_stripe;
  logic [8:0]  skid_row;
  logic [7:0]  skid_address;
  logic [29:0] skid_data;
  logic        stream_active_last;
  logic        output_load;
  logic        skid_load;
  logic        output_clock;
  logic        skid_clock;

  // A stalled word waits in the skid register, so that ld_ready only
  // selects between registers and the parser sees a registered ready
  assign output_free = ((ld_valid & ld_ready) != '0) || (ld_valid == '0);
  assign word_ready = !skid_valid;
  assign word_take = word_valid && word_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ld_valid <= '0;
      skid_valid <= 1'b0;
    end else if (!stream_active) begin
      ld_valid <= '0;
      skid_valid <= 1'b0;
    end else if (output_free) begin
      if (skid_valid) begin
        ld_valid <= 4'(1) << skid_stripe;
        skid_valid <= 1'b0;
      end else if (word_take) begin
        ld_valid <= 4'(1) << word_stripe;
      end else begin
        ld_valid <= '0;
      end
    end else if (word_take) begin
      skid_valid <= 1'b1;
    end
  end

  // Clock the ld_ word only when it takes a new word, and the skid register
  // only when a word stalls
  assign output_load = stream_active && output_free && (skid_valid || word_take);
  assign skid_load = stream_active && !output_free && word_take;

  dmu_clock_gate u_output_gate (
    .clk(clk),
    .enable(output_load || !rst_n),
    .scan_en(scan_en),
    .gclk(output_clock)
  );

  dmu_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load || !rst_n),
    .scan_en(scan_en),
    .gclk(skid_clock)
  );

  always_ff @(posedge output_clock or negedge rst_n) begin
    if (!rst_n) begin
      ld_row <= '0;
      ld_addr <= '0;
      ld_data <= '0;
    end else if (skid_valid) begin
      ld_row <= skid_row;
      ld_addr <= skid_address;
      ld_data <= skid_data;
    end else begin
      ld_row <= word_row;
      ld_addr <= word_address;
      ld_data <= word_data;
    end
  end

  always_ff @(posedge skid_clock or negedge rst_n) begin
    if (!rst_n) begin
      skid_stripe <= '0;
      skid_row <= '0;
      skid_address <= '0;
      skid_data <= '0;
    end else begin
      skid_stripe <= word_stripe;
      skid_row <= word_row;
      skid_address <= word_address;
      skid_data <= word_data;
    end
  end

  // Clear every stripe's rows when the coefficient stream is reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_active_last <= 1'b0;
      ld_clear <= 1'b0;
    end else begin
      stream_active_last <= stream_active;
      ld_clear <= stream_active_last && !stream_active;
    end
  end

endmodule

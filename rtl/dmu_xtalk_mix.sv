// Cross-talk mix, add and clamp of one channel (stages 7 to 10)
//
// Stage 6: {k2, k1} = XTALK[c][n], n = g[9:7] (band_s6) of the carried gray
// level.
// Stage 7: products k1 B1 and k2 B2.
// Stage 8: X = 128 B + k1 B1 + k2 B2, signed 24 bits.
// Stage 9: corr = (X + 4096) >>> 13, added to g.
// Stage 10: clamp to 0 .. 1023 and correction-enable select; the result goes
// to the output register in dmu_stripe_ctrl (stage 11).
module dmu_xtalk_mix (
  input  logic [9:6]         stage_clock,
  input  logic               rst_n,

  input  logic               correction_enable,
  input  logic [7:0][15:0]   xtalk,

  input  logic [2:0]         band_s6,
  input  logic [9:0]         gray_s9,
  input  logic [9:0]         gray_s10,

  // own blended offset and the two others in R, G, B order
  input  logic signed [13:0] blend_s7,
  input  logic signed [13:0] first_s7,
  input  logic signed [13:0] second_s7,

  output logic [9:0]         corrected_s10
);

  // stage 6: coefficient lookup
  logic [15:0] coefficients_s7;

  always_ff @(posedge stage_clock[6] or negedge rst_n) begin
    if (!rst_n) begin
      coefficients_s7 <= '0;
    end else begin
      coefficients_s7 <= xtalk[band_s6];
    end
  end

  // stage 7: products k1 B1 and k2 B2, each in [-128 * 8192, 127 * 8192]
  logic signed [7:0]  k1;
  logic signed [7:0]  k2;
  logic signed [21:0] first_product_s8;
  logic signed [21:0] second_product_s8;
  logic signed [13:0] own_s8;

  assign k1 = signed'(coefficients_s7[7:0]);
  assign k2 = signed'(coefficients_s7[15:8]);

  always_ff @(posedge stage_clock[7] or negedge rst_n) begin
    if (!rst_n) begin
      first_product_s8 <= '0;
      second_product_s8 <= '0;
      own_s8 <= '0;
    end else begin
      first_product_s8 <= 22'(k1) * 22'(first_s7);
      second_product_s8 <= 22'(k2) * 22'(second_s7);
      own_s8 <= blend_s7;
    end
  end

  // stage 8: X = 128 B + k1 B1 + k2 B2
  logic signed [23:0] mix_s9;

  always_ff @(posedge stage_clock[8] or negedge rst_n) begin
    if (!rst_n) begin
      mix_s9 <= '0;
    end else begin
      mix_s9 <= (24'(own_s8) <<< 7) + 24'(first_product_s8) + 24'(second_product_s8);
    end
  end

  // stage 9: rounding towards minus infinity and add to g
  // verilator lint_off UNUSEDSIGNAL
  logic signed [23:0] correction;
  // verilator lint_on UNUSEDSIGNAL
  logic signed [11:0] sum_s10;

  assign correction = (mix_s9 + 24'sd4096) >>> 13;

  always_ff @(posedge stage_clock[9] or negedge rst_n) begin
    if (!rst_n) begin
      sum_s10 <= '0;
    end else begin
      sum_s10 <= signed'({2'b00, gray_s9}) + signed'(correction[11:0]);
    end
  end

  // stage 10: clamp and select
  always_comb begin
    if (!correction_enable) begin
      corrected_s10 = gray_s10;
    end else if (sum_s10 < 12'sd0) begin
      corrected_s10 = 10'd0;
    end else if (sum_s10 > 12'sd1023) begin
      corrected_s10 = 10'd1023;
    end else begin
      corrected_s10 = sum_s10[9:0];
    end
  end

endmodule

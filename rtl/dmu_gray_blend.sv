// Gray blend of one channel (stages 5 and 6)
//
// Bf = I(lo) (256 - w) + I(hi) w, computed as 256 I(lo) + (I(hi) - I(lo)) w,
// which is the same integer; B = (Bf + 512) >>> 10, signed 14 bits. Stage 5
// forms (I(hi) - I(lo)) w, and stage 6 adds 256 I(lo) and rounds.
// The weight w = CURVE[g[9:4]] is looked up in stage 4 from the gray level
// carried down the pipeline (the curve is static within a frame).
module dmu_gray_blend (
  input  logic [6:4]         stage_clock,
  input  logic               rst_n,

  input  logic [5:0]         gray_index_s4,
  input  logic [63:0][7:0]   curve,
  input  logic signed [15:0] interp_lo_s5,
  input  logic signed [15:0] interp_hi_s5,

  // blended offset, in units of 1/64 code
  output logic signed [13:0] blend_s7
);

  // stage 4: weight lookup
  logic [7:0] weight_s5;

  always_ff @(posedge stage_clock[4] or negedge rst_n) begin
    if (!rst_n) begin
      weight_s5 <= '0;
    end else begin
      weight_s5 <= curve[gray_index_s4];
    end
  end

  // stage 5: product of I(hi) - I(lo), in [-65472, 65472], by w, in
  // [-65472 * 255, 65472 * 255]
  logic signed [16:0] difference;
  logic signed [24:0] product_s6;
  logic signed [15:0] interp_lo_s6;

  assign difference = 17'(interp_hi_s5) - 17'(interp_lo_s5);

  always_ff @(posedge stage_clock[5] or negedge rst_n) begin
    if (!rst_n) begin
      product_s6 <= '0;
      interp_lo_s6 <= '0;
    end else begin
      product_s6 <= 25'(difference) * signed'({1'b0, weight_s5});
      interp_lo_s6 <= interp_lo_s5;
    end
  end

  // stage 6: sum and rounding towards minus infinity
  logic signed [25:0] full;
  // verilator lint_off UNUSEDSIGNAL
  logic signed [25:0] rounded;
  // verilator lint_on UNUSEDSIGNAL

  assign full = (26'(interp_lo_s6) <<< 8) + 26'(product_s6);
  assign rounded = (full + 26'sd512) >>> 10;

  always_ff @(posedge stage_clock[6] or negedge rst_n) begin
    if (!rst_n) begin
      blend_s7 <= '0;
    end else begin
      blend_s7 <= rounded[13:0];
    end
  end

endmodule

// Plane select and bilinear interpolation of one channel (stages 1 to 4)
//
// Stage 1: plane bracket (lo, hi) from gi = g[9:4] (gray_index_s1) and the
// plane levels.
// Stage 2: node-cache read of the four nodes for planes lo and hi.
// Stage 3: horizontal sums T0, T1 = o(k) (8 - fx) + o(k+1) fx.
// Stage 4: vertical sums I = T0 (8 - fy) + T1 fy, signed 16 bits.
// Each stage ends in the register named after the next stage.
module dmu_plane_interp
  import dmu_pkg::*;
(
  input  logic [4:1]                                stage_clock,
  input  logic                                      rst_n,

  // pixel fields at their stages
  input  logic [5:0]                                gray_index_s1,
  input  logic [1:0]                                slot_s2,
  input  logic [2:0]                                fx_s3,
  input  logic [2:0]                                fy_s4,

  // configuration
  input  logic [PLANES-1:0][5:0]                    plane_level,

  // node cache slice of this channel: [row][slot][plane]
  input  logic [1:0][CACHE_SLOTS-1:0][PLANES-1:0][9:0] cache,

  // interpolated offsets of planes lo and hi, in units of 1/256 code
  output logic signed [15:0]                        interp_lo_s5,
  output logic signed [15:0]                        interp_hi_s5
);

  localparam int PLANE_BITS = $clog2(PLANES);

  // ---------------------------------------------------------------------
  // Stage 1: plane bracket

  logic [PLANE_BITS:0]   count;
  logic [PLANE_BITS-1:0] lo_d;
  logic [PLANE_BITS-1:0] hi_d;
  logic [PLANE_BITS-1:0] lo_s2;
  logic [PLANE_BITS-1:0] hi_s2;

  always_comb begin
    count = '0;
    for (int p = 0; p < PLANES; p++) begin
      count = count + (PLANE_BITS + 1)'(gray_index_s1 >= plane_level[p]);
    end
    if (count == '0) begin
      lo_d = '0;
      hi_d = '0;
    end else if (count == (PLANE_BITS + 1)'(PLANES)) begin
      lo_d = PLANE_BITS'(PLANES - 1);
      hi_d = PLANE_BITS'(PLANES - 1);
    end else begin
      lo_d = PLANE_BITS'(count - 1'b1);
      hi_d = PLANE_BITS'(count);
    end
  end

  always_ff @(posedge stage_clock[1] or negedge rst_n) begin
    if (!rst_n) begin
      lo_s2 <= '0;
      hi_s2 <= '0;
    end else begin
      lo_s2 <= lo_d;
      hi_s2 <= hi_d;
    end
  end

  // ---------------------------------------------------------------------
  // Stage 2: node-cache read, [row][column][lo/hi]

  logic [1:0]                  right_slot;
  logic signed [1:0][1:0][1:0][9:0] node_d;
  logic signed [1:0][1:0][1:0][9:0] node_s3;

  assign right_slot = slot_s2 + 2'd1;

  // a plane index past P-1 does not occur; it reads plane 0
  function automatic logic [9:0] plane_word(input logic [PLANES-1:0][9:0] words,
                                            input logic [PLANE_BITS-1:0] index);
    logic [9:0] word;
    word = words[0];
    for (int p = 1; p < PLANES; p++) begin
      if (index == PLANE_BITS'(p)) begin
        word = words[p];
      end
    end
    return word;
  endfunction

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      node_d[r][0][0] = plane_word(cache[r][slot_s2], lo_s2);
      node_d[r][0][1] = plane_word(cache[r][slot_s2], hi_s2);
      node_d[r][1][0] = plane_word(cache[r][right_slot], lo_s2);
      node_d[r][1][1] = plane_word(cache[r][right_slot], hi_s2);
    end
  end

  always_ff @(posedge stage_clock[2] or negedge rst_n) begin
    if (!rst_n) begin
      node_s3 <= '0;
    end else begin
      node_s3 <= node_d;
    end
  end

  // ---------------------------------------------------------------------
  // Stage 3: T = 8 o(k) + (o(k+1) - o(k)) fx, in [-4096, 4088]

  logic signed [1:0][1:0][13:0] horizontal_d;
  logic signed [1:0][1:0][13:0] horizontal_s4;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      for (int q = 0; q < 2; q++) begin
        logic signed [10:0] left;
        logic signed [10:0] right;
        logic signed [10:0] difference;
        // verilator lint_off UNUSEDSIGNAL
        logic signed [14:0] sum;
        // verilator lint_on UNUSEDSIGNAL
        left = 11'(signed'(node_s3[r][0][q]));
        right = 11'(signed'(node_s3[r][1][q]));
        difference = right - left;
        sum = (15'(left) <<< 3) + 15'(difference) * signed'({1'b0, fx_s3});
        horizontal_d[r][q] = sum[13:0];
      end
    end
  end

  always_ff @(posedge stage_clock[3] or negedge rst_n) begin
    if (!rst_n) begin
      horizontal_s4 <= '0;
    end else begin
      horizontal_s4 <= horizontal_d;
    end
  end

  // ---------------------------------------------------------------------
  // Stage 4: I = 8 T0 + (T1 - T0) fy, in [-32768, 32704]

  logic signed [1:0][15:0] vertical_d;

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      logic signed [14:0] upper;
      logic signed [14:0] lower;
      logic signed [14:0] difference;
      // verilator lint_off UNUSEDSIGNAL
      logic signed [17:0] sum;
      // verilator lint_on UNUSEDSIGNAL
      upper = 15'(signed'(horizontal_s4[0][q]));
      lower = 15'(signed'(horizontal_s4[1][q]));
      difference = lower - upper;
      sum = (18'(upper) <<< 3) + 18'(difference) * signed'({1'b0, fy_s4});
      vertical_d[q] = sum[15:0];
    end
  end

  always_ff @(posedge stage_clock[4] or negedge rst_n) begin
    if (!rst_n) begin
      interp_lo_s5 <= '0;
      interp_hi_s5 <= '0;
    end else begin
      interp_lo_s5 <= vertical_d[0];
      interp_hi_s5 <= vertical_d[1];
    end
  end

endmodule

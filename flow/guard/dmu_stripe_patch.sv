// Black-level guard logic of dmu_stripe
module dmu_stripe_guard_patch (
  // input buffer head
  input  logic [29:0]     entry0,
  input  logic [29:0]     entry1,
  input  logic            read_pointer,

  // configuration pin registers
  input  logic            valid_q,
  input  logic [6:0]      addr_q,
  input  logic            reset_n,

  input  logic [9:0]      black_level,
  input  logic [2:0]      guard_s8,
  input  logic [2:0][11:0] mix_sum,

  output logic [2:0]      guard_s1,
  output logic            black_level_enable,
  output logic [2:0][11:0] mix_next
);

  logic [29:0] head_data;
  assign head_data = read_pointer ? entry1 : entry0;

  // Compare each channel's gray level as the pixel issues
  for (genvar c = 0; c < 3; c++) begin : g_channel
    assign guard_s1[c] = head_data[29 - 10 * c -: 10] < black_level;
    assign mix_next[c] = guard_s8[c] ? 12'd0 : mix_sum[c];
  end

  assign black_level_enable = (valid_q && addr_q == 7'h68) || !reset_n;

endmodule

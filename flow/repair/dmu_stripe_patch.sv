// Node-row rollover gate of dmu_stripe
module dmu_stripe_repair_patch (
  input  logic       in_frame,
  input  logic       correction_enable,

  // last_row register outputs; the bits that reset to 1 hold their complement
  input  logic [8:0] last_row_q,

  // the comparator's view of last_row, in the same polarity
  output logic [8:0] last_row_seen
);

  localparam logic [8:0] COMPLEMENT = 9'b1_0101_1110;

  logic frame_rows;
  assign frame_rows = in_frame && correction_enable;

  // Show row 511 outside a correction-enabled frame, which no expected row exceeds
  for (genvar i = 0; i < 9; i++) begin : g_bit
    assign last_row_seen[i] = COMPLEMENT[i] ? (last_row_q[i] && frame_rows) : (last_row_q[i] || !frame_rows);
  end

endmodule

// MBIST result gate of dmu_top
module dmu_top_repair_patch (
  // enable of the result gate as released: a load, or rst_n
  input  logic result_enable,
  input  logic reset_n,

  output logic result_gate_enable
);

  // Load the results only out of reset, since rst_n no longer clears them
  assign result_gate_enable = result_enable && reset_n;

endmodule

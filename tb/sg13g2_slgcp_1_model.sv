// Functional model of the kit's clock gate cell
`timescale 1ns/1ps

// The kit's own model feeds its latch through timing-check nets that only a
// simulator with specify support drives, so Verilator needs this one instead.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable;

  // Open the latch while the clock is low
  always_latch
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule

// SRAM model with a stuck cell
`timescale 1ns/1ps

// This module replaces the kit's model of the same name in the fault run, and
// keeps the kit's behavioral core for the array. An instance returns
// stuck_value on bit stuck_bit of every read of stuck_address once the
// testbench sets its stuck flag, so one SRAM of the twelve fails.
module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);

  bit         stuck = 1'b0;
  logic [7:0] stuck_address = '0;
  int         stuck_bit = 0;
  logic       stuck_value = 1'b0;

  logic [31:0] core_dout;
  logic [7:0]  read_address;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH(32),
    .P_ADDR_WIDTH(8)
  ) core (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (core_dout),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  // Track the address of the word on A_DOUT, on the port that the core selects
  wire clock = A_BIST_EN ? A_BIST_CLK : A_CLK;

  always @(posedge clock)
    if (A_BIST_EN ? A_BIST_MEN && A_BIST_REN : A_MEN && A_REN)
      read_address <= A_BIST_EN ? A_BIST_ADDR : A_ADDR;

  always_comb begin
    A_DOUT = core_dout;
    if (stuck && read_address == stuck_address)
      A_DOUT[stuck_bit] = stuck_value;
  end

endmodule

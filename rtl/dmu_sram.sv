// Node-row SRAM bank
module dmu_sram (
  input  logic        clk,
  input  logic        rst_n,

  // functional port: one read or one write a cycle
  input  logic        read_en,
  input  logic [7:0]  read_addr,
  input  logic        write_en,
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,

  // BIST port
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data
);

  logic        access;
  logic [7:0]  addr;

  assign access = read_en | write_en;
  assign addr = write_en ? write_addr : read_addr;

  // A_DLY and A_BM are tied high as the datasheet requires; the BIST data
  // background is one shared net for all 32 bits to save hold buffers
  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(access),
    .A_WEN(write_en),
    .A_REN(read_en),
    .A_ADDR(addr),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(read_data),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_en),
    .A_BIST_MEN(bist_men),
    .A_BIST_WEN(bist_wen),
    .A_BIST_REN(bist_ren),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN({32{bist_data}}),
    .A_BIST_BM({32{1'b1}})
  );

  // Judge the pins only once a reset has been seen, because a simulation may
  // start from random register values before the first reset edge
  logic reset_seen = 1'b0;

  always_ff @(posedge clk)
    if (!rst_n)
      reset_seen <= 1'b1;

  // a bank is never read and written in one cycle
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(read_en && write_en))
    else $error("dmu_sram: read and write in one cycle");

  // no functional access while the BIST port is selected
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) bist_en |-> !access)
    else $error("dmu_sram: functional access while BIST is enabled");

  // both enables low for a cycle on each side of a BIST_EN change
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                   (bist_en != $past(bist_en)) |-> (!access && !bist_men && !$past(access) && !$past(bist_men)))
    else $error("dmu_sram: guard cycle missing around a BIST_EN change");

endmodule

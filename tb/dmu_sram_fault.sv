// Stuck cells in the SRAM model
`timescale 1ns/1ps

package dmu_sram_fault_pkg;

  typedef struct {
    int          bank;
    logic [7:0]  address;
    int          bit_index;
    logic        value;
  } stuck_cell_t;

  // Cells that the running test has planted
  stuck_cell_t cells [$];

  function automatic void plant(int bank, logic [7:0] address, int bit_index, logic value);
    stuck_cell_t stuck;
    stuck.bank = bank;
    stuck.address = address;
    stuck.bit_index = bit_index;
    stuck.value = value;
    cells.push_back(stuck);
  endfunction

  function automatic void clear();
    cells.delete();
  endfunction

endpackage

// The module is bound into every instance of the kit's behavioral SRAM core,
// so the fault sits in the memory array whatever the netlist names the bank.
// The bank number is taken from the instance path (u_bank0 to u_bank2). A
// stuck cell is rewritten on every falling edge, after the rising edge's
// write, so each read returns the stuck value.
module dmu_sram_fault (
  input logic clk
);
  import dmu_sram_fault_pkg::*;

  int bank = -1;

  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 7 <= path.len(); i++)
      for (int b = 0; b < 3; b++)
        if (path.substr(i, i + 6) == $sformatf("u_bank%0d", b))
          bank = b;
  end

  always @(negedge clk)
    foreach (cells[i])
      if (cells[i].bank == bank)
        SRAM_1P_behavioral_bm_bist.memory[cells[i].address][cells[i].bit_index] = cells[i].value;

endmodule

bind SRAM_1P_behavioral_bm_bist dmu_sram_fault u_fault (.clk(A_CLK));

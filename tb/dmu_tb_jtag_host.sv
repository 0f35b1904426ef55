// TAP host
`timescale 1ns/1ps

module dmu_tb_jtag_host
  import dmu_tb_pkg::*;
(
  input  logic jtag_tck,
  output logic jtag_tms,
  output logic jtag_tdi,
  input  logic jtag_tdo,
  output logic jtag_trst_n
);

  localparam int SCAN_BITS = 128;

  initial begin
    jtag_tms = 1'b1;
    jtag_tdi = 1'b0;
    jtag_trst_n = 1'b1;
  end

  // One TCK cycle: drive on the falling edge, sample TDO on the rising edge
  task automatic tick(input logic tms, input logic tdi, output logic tdo);
    @(negedge jtag_tck);
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge jtag_tck);
    tdo = jtag_tdo;
  endtask

  // A cycle outside Shift-IR and Shift-DR, where TDO must be 0
  task automatic step(input logic tms, input string state);
    logic tdo;
    tick(tms, 1'b0, tdo);
    if (tdo !== 1'b0)
      fail($sformatf("TAP: TDO is %b in %s", tdo, state));
  endtask

  // Reach Run-Test/Idle through Test-Logic-Reset
  task automatic reset_by_tms();
    for (int i = 0; i < 5; i++)
      step(1'b1, "Test-Logic-Reset entry");
    step(1'b0, "Test-Logic-Reset");
  endtask

  task automatic pulse_trst(input int cycles);
    @(negedge jtag_tck);
    jtag_trst_n = 1'b0;
    repeat (cycles) @(negedge jtag_tck);
    jtag_trst_n = 1'b1;
  endtask

  task automatic idle(input int cycles);
    for (int i = 0; i < cycles; i++)
      step(1'b0, "Run-Test/Idle");
  endtask

  // Shift length bits from Shift-IR or Shift-DR, least significant first;
  // leaves the TAP in Exit1
  task automatic shift(input logic [SCAN_BITS-1:0] data_in, input int length,
                       output logic [SCAN_BITS-1:0] data_out);
    logic tdo;
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      tick(i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
  endtask

  // Instruction scan from Run-Test/Idle back to Run-Test/Idle
  task automatic scan_ir(input logic [3:0] instruction, output logic [3:0] captured);
    logic [SCAN_BITS-1:0] data_out;
    step(1'b1, "Run-Test/Idle");
    step(1'b1, "Select-DR-Scan");
    step(1'b0, "Select-IR-Scan");
    step(1'b0, "Capture-IR");
    shift(SCAN_BITS'(instruction), 4, data_out);
    captured = data_out[3:0];
    step(1'b1, "Exit1-IR");
    step(1'b0, "Update-IR");
  endtask

  // Data scan from Run-Test/Idle back to Run-Test/Idle
  task automatic scan_dr(input logic [SCAN_BITS-1:0] data_in, input int length,
                         output logic [SCAN_BITS-1:0] data_out);
    step(1'b1, "Run-Test/Idle");
    scan_dr_selected(data_in, length, data_out);
  endtask

  // Data scan from Select-DR-Scan back to Run-Test/Idle
  task automatic scan_dr_selected(input logic [SCAN_BITS-1:0] data_in, input int length,
                                  output logic [SCAN_BITS-1:0] data_out);
    step(1'b0, "Select-DR-Scan");
    step(1'b0, "Capture-DR");
    shift(data_in, length, data_out);
    step(1'b1, "Exit1-DR");
    step(1'b0, "Update-DR");
  endtask

  // Scan with a pause after the first bits: Exit1, Pause, Exit2 and back to Shift
  task automatic scan_paused(input bit instruction_scan, input logic [SCAN_BITS-1:0] data_in,
                             input int length, input int first, output logic [SCAN_BITS-1:0] data_out);
    logic tdo;
    step(1'b1, "Run-Test/Idle");
    if (instruction_scan)
      step(1'b1, "Select-DR-Scan");
    step(1'b0, instruction_scan ? "Select-IR-Scan" : "Select-DR-Scan");
    step(1'b0, "Capture");
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      tick(i == first - 1 || i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
      if (i == first - 1) begin
        step(1'b0, "Exit1");
        step(1'b0, "Pause");
        step(1'b0, "Pause");
        step(1'b1, "Pause");
        step(1'b0, "Exit2");
      end
    end
    step(1'b1, "Exit1");
    step(1'b0, "Update");
  endtask

  // Scan of no bits, from Capture straight to Exit1 and Update
  task automatic scan_empty(input bit instruction_scan);
    step(1'b1, "Run-Test/Idle");
    if (instruction_scan)
      step(1'b1, "Select-DR-Scan");
    step(1'b0, instruction_scan ? "Select-IR-Scan" : "Select-DR-Scan");
    step(1'b1, "Capture");
    step(1'b1, "Exit1");
    step(1'b0, "Update");
  endtask

  // Select an instruction and check the Capture-IR value
  task automatic instruction(input logic [3:0] opcode);
    logic [3:0] captured;
    scan_ir(opcode, captured);
    if (captured !== IR_CAPTURE)
      fail($sformatf("TAP: Capture-IR gave %b, expected %b", captured, IR_CAPTURE));
  endtask

  // Read a data register of length bits, shifting zeros in
  task automatic read(input logic [3:0] opcode, input int length, output logic [SCAN_BITS-1:0] value);
    instruction(opcode);
    idle(4);
    scan_dr('0, length, value);
  endtask

endmodule

// Netlist reset, TAP and memory BIST checks
`timescale 1ns/1ps

module dmu_netlist_tb;
  import dmu_tb_pkg::*;

  // Clocks at their functional rates (clk at 165 MHz), held low while clocks_on is clear
  logic clk = 1'b0;
  logic coef_clk = 1'b0;
  logic jtag_tck = 1'b0;
  bit clocks_on = 1'b1;

  initial forever #3.0305 clk = clocks_on && !clk;

  initial begin
    #1.3;
    forever #5 coef_clk = clocks_on && !coef_clk;
  end

  initial begin
    #3.1;
    forever #25 jtag_tck = clocks_on && !jtag_tck;
  end

  // Block ports
  logic             rst_n = 1'b1;
  logic             coef_rst_n = 1'b1;
  logic [3:0]       pix_in_valid;
  logic [3:0]       pix_in_ready;
  logic [119:0]     pix_in_data;
  logic [3:0]       pix_in_sof;
  logic [3:0][15:0] pix_in_tag;
  logic [3:0]       pix_out_valid;
  logic [119:0]     pix_out_data;
  logic [3:0]       pix_out_sof;
  logic             coef_in_valid;
  logic             coef_in_ready;
  logic [31:0]      coef_in_data;
  logic             jtag_tms;
  logic             jtag_tdi;
  logic             jtag_tdo;
  logic             jtag_trst_n;
  logic [19:0]      scan_in = '0;
  logic [19:0]      scan_out;
  logic             scan_en = 1'b0;
  logic             test_mode = 1'b0;

  dmu_top dut (.*);

  // Bench parts from the RTL testbench
  dmu_tb_pixel_source pixels (.*);
  dmu_tb_coef_host coef (.*);
  dmu_tb_jtag_host tap (.*);

  // Stuck cell of the faulty SRAM model, in stripe 2, bank 1 (SRAM 7)
  localparam logic [7:0] FAULT_ADDRESS = 8'hA5;

`ifdef SRAM_FAULT
  initial begin
    dut.u_stripe2.\u_bank1.u_macro .stuck = 1'b1;
    dut.u_stripe2.\u_bank1.u_macro .stuck_address = FAULT_ADDRESS;
    dut.u_stripe2.\u_bank1.u_macro .stuck_bit = 13;
    dut.u_stripe2.\u_bank1.u_macro .stuck_value = 1'b1;
  end
`endif

  string test = "reset";
  longint cycle = 0;

  always @(posedge clk)
    cycle++;

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Assert every reset from the unknown start state, then release them
  task automatic reset_all();
    #10;
    rst_n = 1'b0;
    coef_rst_n = 1'b0;
    tap.jtag_trst_n = 1'b0;
    repeat (4) @(posedge jtag_tck);
    @(posedge coef_clk);
    #0.7;
    rst_n = 1'b1;
    coef_rst_n = 1'b1;
    tap.jtag_trst_n = 1'b1;
    checking = 1'b1;
    $display("resets released at %0.1f ns", $realtime);
    tap.reset_by_tms();
  endtask

  // Control outputs, checked for X and Z in every clk cycle once checking is set
  int unsigned unknown_count = 0;
  int unsigned checked_cycles = 0;

  function automatic void check_outputs();
    checked_cycles++;
    if ($isunknown({pix_in_ready, pix_out_valid, pix_out_sof, coef_in_ready, jtag_tdo})) begin
      unknown_count++;
      fail($sformatf("unknown control output: pix_in_ready %b pix_out_valid %b pix_out_sof %b coef_in_ready %b jtag_tdo %b",
                     pix_in_ready, pix_out_valid, pix_out_sof, coef_in_ready, jtag_tdo));
    end
  endfunction

  always @(negedge clk)
    if (checking && test == "reset")
      check_outputs();

  // Output pixels, whose data must be known when valid
  int unsigned output_pixels = 0;
  int unsigned unknown_pixels = 0;

  always @(posedge clk)
    if (checking)
      for (int s = 0; s < STRIPES; s++)
        if (pix_out_valid[s] === 1'b1) begin
          output_pixels++;
          if ($isunknown(pix_out_data[30 * s +: 30])) begin
            unknown_pixels++;
            fail($sformatf("stripe %0d: valid output pixel %h is unknown", s, pix_out_data[30 * s +: 30]));
          end
        end

  // Queue a frame start and pixels on every stripe, and a configuration packet
  task automatic traffic(input int seed);
    for (int s = 0; s < STRIPES; s++)
      pixels.push_pixels(s, 0, seed, 0, 0, 200, 1'b1);
    void'(coef.push_config(config_reset(), ADDR_CTRL, 2, seed));
  endtask

  task automatic report_phase(input string phase);
    $display("%s: %0d clk cycles checked, %0d with an unknown control output, %0d output pixels, %0d of them unknown",
             phase, checked_cycles, unknown_count, output_pixels, unknown_pixels);
  endtask

  // Every reset together, then each alone in mid-traffic
  task automatic run_reset();
    logic [127:0] value;
    logic [13:0] outputs;

    // Show that the run starts from X, or the check below proves nothing
    clocks_on = 1'b0;
    #10;
    outputs = {pix_in_ready, pix_out_valid, pix_out_sof, coef_in_ready, jtag_tdo};
    $display("before reset: pix_in_ready %b pix_out_valid %b pix_out_sof %b coef_in_ready %b jtag_tdo %b",
             pix_in_ready, pix_out_valid, pix_out_sof, coef_in_ready, jtag_tdo);
    if (!$isunknown(outputs))
      fail("every control output is known before reset, so the run does not start from X");

    // Assert and release every reset with the clocks stopped, so that only
    // the asynchronous resets act, then start the clocks
    rst_n = 1'b0;
    coef_rst_n = 1'b0;
    tap.jtag_trst_n = 1'b0;
    #100;
    rst_n = 1'b1;
    coef_rst_n = 1'b1;
    tap.jtag_trst_n = 1'b1;
    #1;
    checking = 1'b1;
    check_outputs();
    $display("resets released at %0.1f ns with the clocks stopped", $realtime);
    #40;
    clocks_on = 1'b1;
    tap.reset_by_tms();
    traffic(1);
    tap.read(IR_IDCODE, 32, value);
    if (value[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE %h, expected %h", value[31:0], IDCODE_VALUE));
    wait_cycles(300);
    report_phase("after all resets");

    traffic(2);
    wait_cycles(50);
    rst_n = 1'b0;
    repeat (5) @(posedge coef_clk);
    rst_n = 1'b1;
    wait_cycles(300);
    report_phase("after rst_n alone");

    traffic(3);
    wait_cycles(50);
    coef_rst_n = 1'b0;
    repeat (5) @(posedge coef_clk);
    coef_rst_n = 1'b1;
    coef.flush();
    wait_cycles(300);
    report_phase("after coef_rst_n alone");

    tap.instruction(IR_IDCODE);
    tap.pulse_trst(4);
    tap.reset_by_tms();
    tap.scan_dr('0, 32, value);
    wait_cycles(100);
    report_phase("after jtag_trst_n alone");
  endtask

  // Shift a pattern through a data register and find it again after exactly length bits
  task automatic check_length(input logic [3:0] opcode, input int length);
    logic [127:0] pattern;
    logic [127:0] value;
    pattern = {hash4(length, 1, 0, 0), hash4(length, 2, 0, 0), hash4(length, 3, 0, 0), hash4(length, 4, 0, 0)};
    pattern[length + 15] = 1'b0;
    tap.instruction(opcode);
    tap.idle(4);
    tap.scan_dr(pattern, length + 16, value);
    if (value[length +: 16] !== pattern[15:0])
      fail($sformatf("opcode %h: pattern out as %h after %0d bits, expected %h", opcode,
                     value[length +: 16], length, pattern[15:0]));
    if (length == 1 && value[0] !== 1'b0)
      fail($sformatf("opcode %h: captured %b, expected 0", opcode, value[0]));
  endtask

  function automatic void show_result(logic [127:0] value);
    $display("MBIST_RESULT: done %b busy %b", value[0], value[1]);
    for (int k = 0; k < SRAMS; k++)
      $display("  SRAM %2d (stripe %0d, bank %0d): %s, first failing address 0x%h", k, k / 3, k % 3,
               value[2 + 9 * k] === 1'b0 ? "pass" : value[2 + 9 * k] === 1'b1 ? "fail" : "unknown",
               value[3 + 9 * k +: 8]);
  endfunction

  // Start March C- through the TAP and poll MBIST_RESULT until done
  task automatic mbist_run(output logic [127:0] value);
    longint start;
    tap.read(IR_MBIST_RESULT, MBIST_RESULT_BITS, value);
    if (value[1:0] !== 2'b00)
      fail($sformatf("MBIST_RESULT done %b busy %b before any run, expected 0 0", value[0], value[1]));
    tap.instruction(IR_MBIST_START);
    tap.scan_dr(128'd1, 1, value);
    if (value[0] !== 1'b0)
      fail("MBIST_START captured 1, expected 0");
    start = cycle;
    $display("BIST started at cycle %0d", start);
    tap.instruction(IR_MBIST_RESULT);
    tap.idle(4);
    tap.scan_dr('0, MBIST_RESULT_BITS, value);
    if (value[1:0] !== 2'b10)
      fail($sformatf("MBIST_RESULT done %b busy %b just after the start, expected 0 1", value[0], value[1]));
    while (value[1:0] !== 2'b01 && cycle - start < 20000) begin
      tap.idle(40);
      tap.scan_dr('0, MBIST_RESULT_BITS, value);
      $display("cycle %0d: done %b busy %b", cycle - start, value[0], value[1]);
    end
    if (value[1:0] !== 2'b01)
      fail("BIST not done 20000 cycles after its start");
    show_result(value);
  endtask

  // Every SRAM passes, except the one that +fault_sram names, which must
  // fail at FAULT_ADDRESS
  task automatic run_mbist();
    logic [127:0] value;
    int fault_sram;
    if (!$value$plusargs("fault_sram=%d", fault_sram))
      fault_sram = -1;
    reset_all();
    wait_cycles(50);
    mbist_run(value);
    for (int k = 0; k < SRAMS; k++)
      if (k == fault_sram) begin
        if (value[2 + 9 * k] !== 1'b1 || value[3 + 9 * k +: 8] !== FAULT_ADDRESS)
          fail($sformatf("SRAM %0d: fail %b at address 0x%h, expected fail at 0x%h", k, value[2 + 9 * k],
                         value[3 + 9 * k +: 8], FAULT_ADDRESS));
      end else if (value[2 + 9 * k] !== 1'b0) begin
        fail($sformatf("SRAM %0d: fail %b at address 0x%h, expected pass", k, value[2 + 9 * k], value[3 + 9 * k +: 8]));
      end
  endtask

  // TDO changes only on the falling edge of TCK, or with jtag_trst_n
  always @(jtag_tdo)
    if (checking && test == "tap" && jtag_tck !== 1'b0 && jtag_trst_n === 1'b1)
      fail($sformatf("TDO changed to %b while TCK is %b", jtag_tdo, jtag_tck));

  // Every instruction, unknown opcodes included
  task automatic run_tap();
    logic [127:0] value;
    int discards [STRIPES];
    int invalid_headers;
    reset_all();

    $display("IDCODE from Test-Logic-Reset");
    tap.reset_by_tms();
    tap.scan_dr('0, 32, value);
    if (value[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE %h from Test-Logic-Reset, expected %h", value[31:0], IDCODE_VALUE));

    $display("IDCODE, BYPASS and the unknown opcodes, with their lengths and Capture-IR");
    tap.read(IR_IDCODE, 32, value);
    if (value[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE %h, expected %h", value[31:0], IDCODE_VALUE));
    check_length(IR_IDCODE, 32);
    for (int opcode = 0; opcode < 16; opcode++)
      if (opcode == 0 || opcode > IR_STATUS)
        check_length(4'(opcode), 1);
    check_length(IR_MBIST_START, 1);
    check_length(IR_MBIST_RESULT, MBIST_RESULT_BITS);
    check_length(IR_STATUS, STATUS_BITS);

    $display("STATUS after discarded pixels and invalid headers");
    for (int s = 0; s < STRIPES; s++) begin
      discards[s] = 5 + 3 * s;
      pixels.push_pixels(s, 0, 4, 0, 1, discards[s], 1'b0);
    end
    invalid_headers = 9;
    for (int i = 0; i < invalid_headers; i++)
      void'(coef.push(32'h3000_0000 + 32'(i)));
    wait (pixels.idle() && coef.sent == coef.pushed);
    wait_cycles(40);
    tap.read(IR_STATUS, STATUS_BITS, value);
    $display("STATUS: discards %0d %0d %0d %0d, invalid headers %0d", value[15:0], value[31:16],
             value[47:32], value[63:48], value[71:64]);
    for (int s = 0; s < STRIPES; s++)
      if (value[16 * s +: 16] !== 16'(discards[s]))
        fail($sformatf("STATUS: stripe %0d discard count %0d, expected %0d", s, value[16 * s +: 16], discards[s]));
    if (value[71:64] !== 8'(invalid_headers))
      fail($sformatf("STATUS: invalid header count %0d, expected %0d", value[71:64], invalid_headers));

    $display("MBIST_START and MBIST_RESULT");
    mbist_run(value);
    for (int k = 0; k < SRAMS; k++)
      if (value[2 + 9 * k] !== 1'b0)
        fail($sformatf("SRAM %0d failed", k));
  endtask

  // Watchdog
  initial begin
    #2_000_000;
    fail("watchdog: still running after 2 ms");
    $fatal(1, "NETLIST FAIL: test %s timed out", test);
  end

  initial begin
    void'($value$plusargs("test=%s", test));
    $display("test %s on the netlist", test);
    case (test)
      "reset": run_reset();
      "mbist": run_mbist();
      "tap": run_tap();
      default: fail($sformatf("unknown test %s", test));
    endcase
    if (failures != 0)
      $fatal(1, "NETLIST FAIL: test %s, %0d checks failed", test, failures);
    $display("NETLIST PASS: test %s", test);
    $finish;
  end

endmodule

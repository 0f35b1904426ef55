// Core clock gate of the partition against the gates behind it
module core_clock_gate
  import dmu_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic        pix_in_valid,
  input logic [29:0] pix_in_data,
  input logic        pix_in_sof,
  input logic        ld_valid,
  input logic [8:0]  ld_row,
  input logic [7:0]  ld_addr,
  input logic [29:0] ld_data,
  input logic        ld_clear,
  input logic        cfg_valid,
  input logic [6:0]  cfg_addr,
  input logic [15:0] cfg_data,
  input logic        seq_frame_start,
  input logic        seq_frame_end,
  input logic [11:0] seq_line_limit,
  input logic        bist_start
);

  dmu_stripe dut (
    .clk(clk),
    .rst_n(rst_n),
    .pix_in_valid(pix_in_valid),
    .pix_in_ready(),
    .pix_in_data(pix_in_data),
    .pix_in_sof(pix_in_sof),
    .pix_out_valid(),
    .pix_out_data(),
    .pix_out_sof(),
    .ld_valid(ld_valid),
    .ld_ready(),
    .ld_row(ld_row),
    .ld_addr(ld_addr),
    .ld_data(ld_data),
    .ld_clear(ld_clear),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .seq_frame_start(seq_frame_start),
    .seq_frame_end(seq_frame_end),
    .seq_line_limit(seq_line_limit),
    .seq_in_frame(),
    .seq_sof_wait(),
    .seq_idle(),
    .seq_ready(),
    .seq_line_count(),
    .seq_early_sof(),
    .seq_discard(),
    .bist_start(bist_start),
    .bist_busy(),
    .bist_done(),
    .bist_fail(),
    .bist_fail_addr(),
    .scan_in(5'b00000),
    .scan_out(),
    .scan_en(1'b0),
    .test_mode(1'b0)
  );

  // Enables of every clock gate that runs from core_clk
  logic [25:0] control_enables;
  logic [92:0] configuration_enables;
  logic [6:0]  loader_enables;
  logic [19:0] prefetch_enables;
  logic        engine_enable;

  assign control_enables[0] = dut.u_ctrl.u_position_gate.enable;
  assign control_enables[1] = dut.u_ctrl.u_line_gate.enable;
  assign control_enables[2] = dut.u_ctrl.u_control_gate.enable;
  assign control_enables[3] = dut.u_ctrl.u_fy_gate.enable;
  for (genvar k = 0; k <= 10; k++) begin : g_stage
    assign control_enables[4 + k] = dut.u_ctrl.g_stage_gate[k].u_gate.enable;
  end
  assign control_enables[15] = dut.u_ctrl.u_pointer_gate.enable;
  for (genvar e = 0; e < 10; e++) begin : g_ring
    assign control_enables[16 + e] = dut.u_ctrl.g_ring[e].u_gate.enable;
  end

  assign configuration_enables[0] = dut.u_cfg.u_lines_gate.enable;
  for (genvar p = 0; p < PLANES; p++) begin : g_level
    assign configuration_enables[1 + p] = dut.u_cfg.g_plane_level[p].u_gate.enable;
  end
  for (genvar i = 0; i < 64; i++) begin : g_curve
    assign configuration_enables[5 + i] = dut.u_cfg.g_curve[i].u_gate.enable;
  end
  for (genvar c = 0; c < 3; c++) begin : g_xtalk
    for (genvar n = 0; n < 8; n++) begin : g_band
      assign configuration_enables[69 + 8 * c + n] = dut.u_cfg.g_xtalk_channel[c].g_xtalk_band[n].u_gate.enable;
    end
  end

  assign loader_enables[0] = dut.u_loader.u_last_row_gate.enable;
  assign loader_enables[1] = dut.u_loader.u_flags_gate.enable;
  assign loader_enables[2] = dut.u_loader.u_enable_gate.enable;
  assign loader_enables[3] = dut.u_loader.u_word_gate.enable;
  for (genvar b = 0; b < 3; b++) begin : g_number
    assign loader_enables[4 + b] = dut.u_loader.g_row_number[b].u_gate.enable;
  end

  assign prefetch_enables[0] = dut.u_prefetch.u_control_gate.enable;
  for (genvar b = 0; b < 3; b++) begin : g_dout
    assign prefetch_enables[1 + b] = dut.u_prefetch.g_dout[b].u_gate.enable;
  end
  for (genvar s = 0; s < CACHE_SLOTS; s++) begin : g_slot
    for (genvar p = 0; p < PLANES; p++) begin : g_plane
      assign prefetch_enables[4 + PLANES * s + p] = dut.u_prefetch.g_slot[s].g_plane[p].u_gate.enable;
    end
  end

  assign engine_enable = dut.u_mbist.u_engine_gate.enable;

  // While the core gate is closed, no gate behind it is enabled and the one
  // register on core_clk itself, CTRL, keeps its value
  logic core_enable;
  assign core_enable = dut.u_core_gate.enable;

  always_comb begin
    if (!core_enable) begin
      assert (control_enables == '0);
      assert (configuration_enables == '0);
      assert (loader_enables == '0);
      assert (prefetch_enables == '0);
      assert (!engine_enable);
      assert (!(dut.u_cfg.valid_q && dut.u_cfg.addr_q == REG_CTRL));
    end
  end

  // Start from reset
  logic first = 1'b1;
  always_ff @(posedge clk)
    first <= 1'b0;
  always_comb
    if (first)
      assume (!rst_n);

endmodule

// Bank for the proof: each read returns a free word. The bank's protocol
// assertions are left out, since the proof drives the partition's ports
// without the top's rules.
module dmu_sram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read_en,
  input  logic [7:0]  read_addr,
  input  logic        write_en,
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data
);
  logic [31:0] word;
  assign read_data = word;
endmodule

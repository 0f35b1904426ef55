// dmu_stripe: the stripe partition
//
// One pixel a clock, latency 12 cycles from acceptance to pix_out_valid.
// Units: dmu_stripe_ctrl (stages 0 and 11), dmu_plane_interp (stages 1 to
// 4, one per channel), dmu_gray_blend (5 and 6), dmu_xtalk_mix (7 to 10),
// dmu_stripe_cfg, dmu_coef_loader, dmu_node_prefetch, dmu_mbist_engine and
// the three node-row banks u_bank0 .. u_bank2.
module dmu_stripe
  import dmu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // pixel input
  input  logic        pix_in_valid,
  output logic        pix_in_ready,
  input  logic [29:0] pix_in_data,
  input  logic        pix_in_sof,

  // pixel output
  output logic        pix_out_valid,
  output logic [29:0] pix_out_data,
  output logic        pix_out_sof,

  // node-row load
  input  logic        ld_valid,
  output logic        ld_ready,
  input  logic [8:0]  ld_row,
  input  logic [7:0]  ld_addr,
  input  logic [29:0] ld_data,
  input  logic        ld_clear,

  // active registers
  input  logic        cfg_valid,
  input  logic [6:0]  cfg_addr,
  input  logic [15:0] cfg_data,

  // line sequencing
  input  logic        seq_frame_start,
  input  logic        seq_frame_end,
  input  logic [11:0] seq_line_limit,
  output logic        seq_in_frame,
  output logic        seq_sof_wait,
  output logic        seq_idle,
  output logic        seq_ready,
  output logic [11:0] seq_line_count,
  output logic        seq_early_sof,
  output logic        seq_discard,

  // memory BIST
  input  logic        bist_start,
  output logic        bist_busy,
  output logic        bist_done,
  output logic [2:0]  bist_fail,
  output logic [23:0] bist_fail_addr,

  // scan
  input  logic [4:0]  scan_in,
  output logic [4:0]  scan_out,
  input  logic        scan_en,
  input  logic        test_mode
);

  // ---------------------------------------------------------------------
  // Reset: synchronized again inside the partition, bypassed in test mode

  logic reset_n;

  dmu_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(reset_n)
  );

  // ---------------------------------------------------------------------
  // Core clock: everything but the pin registers, the sequencing outputs
  // and the banks runs on core_clk, which stops while nothing arrives and
  // nothing is in flight. Every term of the request comes from a register,
  // so the gate's latch has its enable early in the cycle. A pixel that
  // arrives after a long gap is taken by the input buffer on clk, and the
  // gate opens in the next cycle, when the pixel issues from the buffer. The
  // gate stays open one cycle after the last request, for what follows a
  // request by a cycle: a bank write, the BIST finish pulse, and last_row
  // after LINES.

  logic core_clk;
  logic core_request;
  logic core_request_q;
  logic control_request;
  logic word_waiting;
  logic write_pending;
  logic prefetch_active;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      core_request_q <= 1'b0;
    end else begin
      core_request_q <= core_request;
    end
  end

  dmu_clock_gate u_core_gate (
    .clk(clk),
    .enable(core_request || core_request_q || !reset_n),
    .scan_en(scan_en),
    .gclk(core_clk)
  );

  // scan chains are stitched after the floorplan
  assign scan_out = 5'b00000;

  // verilator lint_off UNUSEDSIGNAL
  logic [4:0] scan_in_unused;
  assign scan_in_unused = scan_in;
  // verilator lint_on UNUSEDSIGNAL

  // ---------------------------------------------------------------------
  // Active registers

  logic                   correction_enable;
  logic [11:0]            lines;
  logic [PLANES-1:0][5:0] plane_level;
  logic [63:0][7:0]       curve;
  logic [2:0][7:0][15:0]  xtalk;

  dmu_stripe_cfg u_cfg (
    .clk(clk),
    .core_clk(core_clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .write_pending(write_pending),
    .correction_enable(correction_enable),
    .lines(lines),
    .plane_level(plane_level),
    .curve(curve),
    .xtalk(xtalk)
  );

  // ---------------------------------------------------------------------
  // Control

  logic        bist_hold;
  logic        bist_finish;
  logic        load_clear;
  logic        rows_ready;
  logic [1:0]  head_slot;
  logic        head_landed;
  logic        pop_one;
  logic        pop_two;
  logic        frame_end;
  logic        pipeline_empty;
  logic        prefetch_idle;
  logic        write_idle;
  logic        sram_idle;
  logic [1:0]  slot_s2;
  logic [2:0]  fx_s3;
  logic [2:0]  fy_s4;
  // the lookups use only the upper bits of each channel's gray level
  // verilator lint_off UNUSEDSIGNAL
  logic [29:0] gray_s1;
  logic [29:0] gray_s4;
  logic [29:0] gray_s6;
  // verilator lint_on UNUSEDSIGNAL
  logic [29:0] gray_s9;
  logic [29:0] gray_s10;
  logic [29:0] corrected_s10;
  logic [10:0] stage_clock;
  logic        bist_read_landed;

  assign sram_idle = prefetch_idle && write_idle;

  // arrivals, then work in flight
  assign core_request = control_request || word_waiting || write_pending || load_clear || bist_hold
                        || prefetch_active;

  dmu_stripe_ctrl u_ctrl (
    .clk(clk),
    .core_clk(core_clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .pix_in_valid(pix_in_valid),
    .pix_in_ready(pix_in_ready),
    .pix_in_data(pix_in_data),
    .pix_in_sof(pix_in_sof),
    .pix_out_valid(pix_out_valid),
    .pix_out_data(pix_out_data),
    .pix_out_sof(pix_out_sof),
    .seq_frame_start(seq_frame_start),
    .seq_frame_end(seq_frame_end),
    .seq_line_limit(seq_line_limit),
    .seq_in_frame(seq_in_frame),
    .seq_sof_wait(seq_sof_wait),
    .seq_idle(seq_idle),
    .seq_ready(seq_ready),
    .seq_line_count(seq_line_count),
    .seq_early_sof(seq_early_sof),
    .seq_discard(seq_discard),
    .correction_enable(correction_enable),
    .lines(lines),
    .bist_hold(bist_hold),
    .load_clear(load_clear),
    .sram_idle(sram_idle),
    .rows_ready(rows_ready),
    .head_slot(head_slot),
    .head_landed(head_landed),
    .pop_one(pop_one),
    .pop_two(pop_two),
    .frame_end(frame_end),
    .pipeline_empty(pipeline_empty),
    .core_request(control_request),
    .stage_clock(stage_clock),
    .gray_s1(gray_s1),
    .slot_s2(slot_s2),
    .fx_s3(fx_s3),
    .fy_s4(fy_s4),
    .gray_s4(gray_s4),
    .gray_s6(gray_s6),
    .gray_s9(gray_s9),
    .gray_s10(gray_s10),
    .corrected_s10(corrected_s10)
  );

  // ---------------------------------------------------------------------
  // Loader and prefetch

  logic [2:0]       row_complete;
  logic [2:0]       row_next;
  logic [2:0][8:0]  row_number;
  logic [8:0]       prefetch_block_row;
  logic             prefetch_done;
  logic [2:0]       write_en;
  logic [7:0]       write_addr;
  logic [31:0]      write_data;
  logic [2:0]       read_en;
  logic [7:0]       read_addr;
  logic [2:0][31:0] sram_dout;
  logic [2:0][31:0] dout_q;
  logic [1:0][CACHE_SLOTS-1:0][PLANES-1:0][29:0] cache;

  dmu_coef_loader u_loader (
    .clk(clk),
    .core_clk(core_clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .ld_valid(ld_valid),
    .ld_ready(ld_ready),
    .ld_row(ld_row),
    .ld_addr(ld_addr),
    .ld_data(ld_data),
    .ld_clear(ld_clear),
    .load_clear(load_clear),
    .word_waiting(word_waiting),
    .bist_hold(bist_hold),
    .bist_finish(bist_finish),
    .frame_end(frame_end),
    .correction_enable(correction_enable),
    .lines(lines),
    .prefetch_block_row(prefetch_block_row),
    .prefetch_done(prefetch_done),
    .row_complete(row_complete),
    .row_next(row_next),
    .row_number(row_number),
    .rows_ready(rows_ready),
    .write_en(write_en),
    .write_addr(write_addr),
    .write_data(write_data),
    .write_idle(write_idle)
  );

  dmu_node_prefetch u_prefetch (
    .clk(core_clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .correction_enable(correction_enable),
    .lines(lines),
    .restart(frame_end || load_clear || bist_hold || bist_finish),
    .row_complete(row_complete),
    .row_next(row_next),
    .row_number(row_number),
    .block_row(prefetch_block_row),
    .done(prefetch_done),
    .pop_one(pop_one),
    .pop_two(pop_two),
    .head_slot(head_slot),
    .head_landed(head_landed),
    .read_en(read_en),
    .read_addr(read_addr),
    .sram_dout(sram_dout),
    .dout_q(dout_q),
    .idle(prefetch_idle),
    .bist_read(bist_read_landed),
    .active(prefetch_active),
    .cache(cache)
  );

  // ---------------------------------------------------------------------
  // Memory BIST and the banks

  logic       bist_en;
  logic       bist_men;
  logic       bist_wen;
  logic       bist_ren;
  logic [7:0] bist_addr;
  logic       bist_data;

  dmu_mbist_engine u_mbist (
    .clk(clk),
    .core_clk(core_clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .bist_start(bist_start),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_fail_addr(bist_fail_addr),
    .hold(bist_hold),
    .finish(bist_finish),
    .pipeline_empty(pipeline_empty),
    .sram_idle(sram_idle),
    .sram_bist_en(bist_en),
    .sram_bist_men(bist_men),
    .sram_bist_wen(bist_wen),
    .sram_bist_ren(bist_ren),
    .sram_bist_addr(bist_addr),
    .sram_bist_data(bist_data),
    .dout_q(dout_q),
    .read_landed(bist_read_landed)
  );

  dmu_sram u_bank0 (
    .clk(clk),
    .rst_n(reset_n),
    .read_en(read_en[0]),
    .read_addr(read_addr),
    .write_en(write_en[0]),
    .write_addr(write_addr),
    .write_data(write_data),
    .read_data(sram_dout[0]),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data)
  );

  dmu_sram u_bank1 (
    .clk(clk),
    .rst_n(reset_n),
    .read_en(read_en[1]),
    .read_addr(read_addr),
    .write_en(write_en[1]),
    .write_addr(write_addr),
    .write_data(write_data),
    .read_data(sram_dout[1]),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data)
  );

  dmu_sram u_bank2 (
    .clk(clk),
    .rst_n(reset_n),
    .read_en(read_en[2]),
    .read_addr(read_addr),
    .write_en(write_en[2]),
    .write_addr(write_addr),
    .write_data(write_data),
    .read_data(sram_dout[2]),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data)
  );

  // ---------------------------------------------------------------------
  // Datapath, one lane per channel (0 R, 1 G, 2 B at bits [29-10c -: 10])

  logic signed [2:0][13:0] blend_s7;

  for (genvar c = 0; c < 3; c++) begin : g_channel
    localparam int MSB = 29 - 10 * c;
    localparam int FIRST = (c == 0) ? 1 : 0;
    localparam int SECOND = (c == 2) ? 1 : 2;

    logic [1:0][CACHE_SLOTS-1:0][PLANES-1:0][9:0] cache_slice;
    logic signed [15:0] interp_lo_s5;
    logic signed [15:0] interp_hi_s5;

    for (genvar r = 0; r < 2; r++) begin : g_row
      for (genvar s = 0; s < CACHE_SLOTS; s++) begin : g_slot
        for (genvar p = 0; p < PLANES; p++) begin : g_plane
          assign cache_slice[r][s][p] = cache[r][s][p][MSB -: 10];
        end
      end
    end

    dmu_plane_interp u_interp (
      .stage_clock(stage_clock[4:1]),
      .rst_n(reset_n),
      .gray_index_s1(gray_s1[MSB -: 6]),
      .slot_s2(slot_s2),
      .fx_s3(fx_s3),
      .fy_s4(fy_s4),
      .plane_level(plane_level),
      .cache(cache_slice),
      .interp_lo_s5(interp_lo_s5),
      .interp_hi_s5(interp_hi_s5)
    );

    dmu_gray_blend u_blend (
      .stage_clock(stage_clock[6:4]),
      .rst_n(reset_n),
      .gray_index_s4(gray_s4[MSB -: 6]),
      .curve(curve),
      .interp_lo_s5(interp_lo_s5),
      .interp_hi_s5(interp_hi_s5),
      .blend_s7(blend_s7[c])
    );

    dmu_xtalk_mix u_xtalk (
      .stage_clock(stage_clock[9:6]),
      .rst_n(reset_n),
      .correction_enable(correction_enable),
      .xtalk(xtalk[c]),
      .band_s6(gray_s6[MSB -: 3]),
      .gray_s9(gray_s9[MSB -: 10]),
      .gray_s10(gray_s10[MSB -: 10]),
      .blend_s7(blend_s7[c]),
      .first_s7(blend_s7[FIRST]),
      .second_s7(blend_s7[SECOND]),
      .corrected_s10(corrected_s10[MSB -: 10])
    );
  end

endmodule

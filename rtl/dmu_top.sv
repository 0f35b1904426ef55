// Elephantgrass-DMU top level
module dmu_top (
  input  logic         clk,
  input  logic         rst_n,

  // pixel streams, stripe s on bit s and bits [30s+29:30s]
  input  logic [3:0]   pix_in_valid,
  output logic [3:0]   pix_in_ready,
  input  logic [119:0] pix_in_data,
  input  logic [3:0]   pix_in_sof,
  output logic [3:0]   pix_out_valid,
  output logic [119:0] pix_out_data,
  output logic [3:0]   pix_out_sof,

  // coefficient stream
  input  logic         coef_clk,
  input  logic         coef_rst_n,
  input  logic         coef_in_valid,
  output logic         coef_in_ready,
  input  logic [31:0]  coef_in_data,

  // JTAG
  input  logic         jtag_tck,
  input  logic         jtag_tms,
  input  logic         jtag_tdi,
  output logic         jtag_tdo,
  input  logic         jtag_trst_n,

  // scan
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out,
  input  logic         scan_en,
  input  logic         test_mode
);

  logic         main_reset_n;
  logic         coef_reset_n;
  logic         jtag_reset_n;

  logic         stream_active;
  logic         fifo_valid;
  logic [31:0]  fifo_data;
  logic         fifo_pop;

  logic         copy_busy;
  logic         copy_done;
  logic         copy_request;
  logic         config_busy;
  logic         config_write;
  logic [8:0]   config_address;
  logic [31:0]  config_data;

  logic         row_valid;
  logic         row_ready;
  logic [1:0]   row_stripe;
  logic [8:0]   row_number;
  logic [7:0]   row_word;
  logic [29:0]  row_data;
  logic [7:0]   invalid_count;

  logic [3:0]   ld_valid;
  logic [3:0]   ld_ready;
  logic [8:0]   ld_row;
  logic [7:0]   ld_addr;
  logic [29:0]  ld_data;
  logic         ld_clear;

  logic         cfg_valid;
  logic [6:0]   cfg_addr;
  logic [15:0]  cfg_data;

  logic         seq_frame_start;
  logic         seq_frame_end;
  logic [11:0]  seq_line_limit;
  logic [3:0]   seq_in_frame;
  logic [3:0]   seq_sof_wait;
  logic [3:0]   seq_idle;
  logic [3:0]   seq_ready;
  logic [47:0]  seq_line_count;
  logic [3:0]   seq_early_sof;
  logic [3:0]   seq_discard;
  logic [63:0]  discard_count;

  logic         bist_launch;
  logic         bist_start;
  logic         bist_busy;
  logic         bist_done;
  logic [107:0] bist_result;
  logic [3:0]   stripe_bist_busy;
  logic [3:0]   stripe_bist_done;
  logic [11:0]  stripe_bist_fail;
  logic [95:0]  stripe_bist_fail_address;
  logic         bist_request;
  logic         bist_acknowledge;
  logic         status_request;
  logic         status_acknowledge;
  logic [71:0]  status_snapshot;

  // Reset synchronizers
  dmu_reset_sync u_main_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(main_reset_n)
  );

  dmu_reset_sync u_coef_reset_sync (
    .clk(coef_clk),
    .rst_n(coef_rst_n),
    .test_mode(test_mode),
    .rst_sync_n(coef_reset_n)
  );

  dmu_reset_sync u_jtag_reset_sync (
    .clk(jtag_tck),
    .rst_n(jtag_trst_n),
    .test_mode(test_mode),
    .rst_sync_n(jtag_reset_n)
  );

  // Coefficient stream
  dmu_coef_cdc u_coef_cdc (
    .coef_clk(coef_clk),
    .coef_rst_n(coef_reset_n),
    .coef_in_valid(coef_in_valid),
    .coef_in_ready(coef_in_ready),
    .coef_in_data(coef_in_data),
    .scan_en(scan_en),
    .clk(clk),
    .rst_n(main_reset_n),
    .stream_active(stream_active),
    .read_valid(fifo_valid),
    .read_data(fifo_data),
    .read_pop(fifo_pop)
  );

  dmu_packet_parser u_packet_parser (
    .clk(clk),
    .rst_n(main_reset_n),
    .scan_en(scan_en),
    .stream_active(stream_active),
    .word_valid(fifo_valid),
    .word_data(fifo_data),
    .word_pop(fifo_pop),
    .copy_busy(copy_busy),
    .config_busy(config_busy),
    .config_write(config_write),
    .config_address(config_address),
    .config_data(config_data),
    .row_valid(row_valid),
    .row_ready(row_ready),
    .row_stripe(row_stripe),
    .row_number(row_number),
    .row_word(row_word),
    .row_data(row_data),
    .invalid_count(invalid_count)
  );

  dmu_shadow_regs u_shadow_regs (
    .clk(clk),
    .rst_n(main_reset_n),
    .scan_en(scan_en),
    .write_valid(config_write),
    .write_address(config_address),
    .write_data(config_data),
    .copy_request(copy_request),
    .config_busy(config_busy),
    .frame_start(seq_frame_start),
    .copy_busy(copy_busy),
    .copy_done(copy_done),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data)
  );

  dmu_coef_dist u_coef_dist (
    .clk(clk),
    .rst_n(main_reset_n),
    .scan_en(scan_en),
    .stream_active(stream_active),
    .word_valid(row_valid),
    .word_ready(row_ready),
    .word_stripe(row_stripe),
    .word_row(row_number),
    .word_address(row_word),
    .word_data(row_data),
    .ld_valid(ld_valid),
    .ld_ready(ld_ready),
    .ld_row(ld_row),
    .ld_addr(ld_addr),
    .ld_data(ld_data),
    .ld_clear(ld_clear)
  );

  // Frame and line sequencing
  dmu_line_seq u_line_seq (
    .clk(clk),
    .rst_n(main_reset_n),
    .scan_en(scan_en),
    .stripe_in_frame(seq_in_frame),
    .stripe_sof_wait(seq_sof_wait),
    .stripe_idle(seq_idle),
    .stripe_ready(seq_ready),
    .stripe_line_count(seq_line_count),
    .stripe_early_sof(seq_early_sof),
    .stripe_discard(seq_discard),
    .frame_start(seq_frame_start),
    .frame_end(seq_frame_end),
    .line_limit(seq_line_limit),
    .stream_active(stream_active),
    .bist_launch(bist_launch),
    .bist_busy(bist_busy),
    .config_busy(config_busy),
    .copy_done(copy_done),
    .copy_request(copy_request),
    .discard_count(discard_count)
  );

  // Test access
  dmu_jtag_tap u_jtag_tap (
    .jtag_tck(jtag_tck),
    .jtag_rst_n(jtag_reset_n),
    .jtag_tms(jtag_tms),
    .jtag_tdi(jtag_tdi),
    .jtag_tdo(jtag_tdo),
    .scan_en(scan_en),
    .bist_request(bist_request),
    .bist_acknowledge(bist_acknowledge),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_result(bist_result),
    .status_request(status_request),
    .status_acknowledge(status_acknowledge),
    .status_snapshot(status_snapshot)
  );

  dmu_mbist_seq u_mbist_seq (
    .clk(clk),
    .rst_n(main_reset_n),
    .scan_en(scan_en),
    .bist_request(bist_request),
    .bist_acknowledge(bist_acknowledge),
    .status_request(status_request),
    .status_acknowledge(status_acknowledge),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_result(bist_result),
    .status_value({invalid_count, discard_count}),
    .status_snapshot(status_snapshot),
    .bist_launch(bist_launch),
    .stripe_bist_start(bist_start),
    .stripe_bist_busy(stripe_bist_busy),
    .stripe_bist_done(stripe_bist_done),
    .stripe_bist_fail(stripe_bist_fail),
    .stripe_bist_fail_address(stripe_bist_fail_address)
  );

  // Partitions. Chain 5s+j runs through segment j of partition s.
  dmu_stripe u_stripe0 (
    .clk(clk),
    .rst_n(main_reset_n),
    .pix_in_valid(pix_in_valid[0]),
    .pix_in_ready(pix_in_ready[0]),
    .pix_in_data(pix_in_data[29:0]),
    .pix_in_sof(pix_in_sof[0]),
    .pix_out_valid(pix_out_valid[0]),
    .pix_out_data(pix_out_data[29:0]),
    .pix_out_sof(pix_out_sof[0]),
    .ld_valid(ld_valid[0]),
    .ld_ready(ld_ready[0]),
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
    .seq_in_frame(seq_in_frame[0]),
    .seq_sof_wait(seq_sof_wait[0]),
    .seq_idle(seq_idle[0]),
    .seq_ready(seq_ready[0]),
    .seq_line_count(seq_line_count[11:0]),
    .seq_early_sof(seq_early_sof[0]),
    .seq_discard(seq_discard[0]),
    .bist_start(bist_start),
    .bist_busy(stripe_bist_busy[0]),
    .bist_done(stripe_bist_done[0]),
    .bist_fail(stripe_bist_fail[2:0]),
    .bist_fail_addr(stripe_bist_fail_address[23:0]),
    .scan_in(scan_in[4:0]),
    .scan_out(scan_out[4:0]),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  dmu_stripe u_stripe1 (
    .clk(clk),
    .rst_n(main_reset_n),
    .pix_in_valid(pix_in_valid[1]),
    .pix_in_ready(pix_in_ready[1]),
    .pix_in_data(pix_in_data[59:30]),
    .pix_in_sof(pix_in_sof[1]),
    .pix_out_valid(pix_out_valid[1]),
    .pix_out_data(pix_out_data[59:30]),
    .pix_out_sof(pix_out_sof[1]),
    .ld_valid(ld_valid[1]),
    .ld_ready(ld_ready[1]),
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
    .seq_in_frame(seq_in_frame[1]),
    .seq_sof_wait(seq_sof_wait[1]),
    .seq_idle(seq_idle[1]),
    .seq_ready(seq_ready[1]),
    .seq_line_count(seq_line_count[23:12]),
    .seq_early_sof(seq_early_sof[1]),
    .seq_discard(seq_discard[1]),
    .bist_start(bist_start),
    .bist_busy(stripe_bist_busy[1]),
    .bist_done(stripe_bist_done[1]),
    .bist_fail(stripe_bist_fail[5:3]),
    .bist_fail_addr(stripe_bist_fail_address[47:24]),
    .scan_in(scan_in[9:5]),
    .scan_out(scan_out[9:5]),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  dmu_stripe u_stripe2 (
    .clk(clk),
    .rst_n(main_reset_n),
    .pix_in_valid(pix_in_valid[2]),
    .pix_in_ready(pix_in_ready[2]),
    .pix_in_data(pix_in_data[89:60]),
    .pix_in_sof(pix_in_sof[2]),
    .pix_out_valid(pix_out_valid[2]),
    .pix_out_data(pix_out_data[89:60]),
    .pix_out_sof(pix_out_sof[2]),
    .ld_valid(ld_valid[2]),
    .ld_ready(ld_ready[2]),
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
    .seq_in_frame(seq_in_frame[2]),
    .seq_sof_wait(seq_sof_wait[2]),
    .seq_idle(seq_idle[2]),
    .seq_ready(seq_ready[2]),
    .seq_line_count(seq_line_count[35:24]),
    .seq_early_sof(seq_early_sof[2]),
    .seq_discard(seq_discard[2]),
    .bist_start(bist_start),
    .bist_busy(stripe_bist_busy[2]),
    .bist_done(stripe_bist_done[2]),
    .bist_fail(stripe_bist_fail[8:6]),
    .bist_fail_addr(stripe_bist_fail_address[71:48]),
    .scan_in(scan_in[14:10]),
    .scan_out(scan_out[14:10]),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  dmu_stripe u_stripe3 (
    .clk(clk),
    .rst_n(main_reset_n),
    .pix_in_valid(pix_in_valid[3]),
    .pix_in_ready(pix_in_ready[3]),
    .pix_in_data(pix_in_data[119:90]),
    .pix_in_sof(pix_in_sof[3]),
    .pix_out_valid(pix_out_valid[3]),
    .pix_out_data(pix_out_data[119:90]),
    .pix_out_sof(pix_out_sof[3]),
    .ld_valid(ld_valid[3]),
    .ld_ready(ld_ready[3]),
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
    .seq_in_frame(seq_in_frame[3]),
    .seq_sof_wait(seq_sof_wait[3]),
    .seq_idle(seq_idle[3]),
    .seq_ready(seq_ready[3]),
    .seq_line_count(seq_line_count[47:36]),
    .seq_early_sof(seq_early_sof[3]),
    .seq_discard(seq_discard[3]),
    .bist_start(bist_start),
    .bist_busy(stripe_bist_busy[3]),
    .bist_done(stripe_bist_done[3]),
    .bist_fail(stripe_bist_fail[11:9]),
    .bist_fail_addr(stripe_bist_fail_address[95:72]),
    .scan_in(scan_in[19:15]),
    .scan_out(scan_out[19:15]),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

endmodule

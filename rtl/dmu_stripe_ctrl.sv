// Stripe control: pin registers, input buffer, issue, frame state and
// output registers
//
// Stage 0 is the head of the two-entry input buffer, whose entries are the
// pixel pin registers. A pixel issues from the head into stage 1 when the
// stripe is inside a frame, the line limit allows its line, and (with
// correction enabled) node columns k and k+1 of its block have landed in the
// node cache. It carries its cache slot, fx and fy down the pipeline, and
// leaves the output register (stage 11) 11 cycles after it issues.
//
// Frame rules: outside a frame a start-of-frame pixel is held (seq_sof_wait)
// and any other pixel is discarded (seq_discard). seq_frame_start starts the
// frame with the held pixel. Inside a frame a start-of-frame pixel at the
// head is held and reported once (seq_early_sof); the frame ends when the
// last pixel of line LINES-1 issues, on seq_frame_end, on ld_clear or on a
// BIST start.
module dmu_stripe_ctrl
  import dmu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // pixel ports
  input  logic        pix_in_valid,
  output logic        pix_in_ready,
  input  logic [29:0] pix_in_data,
  input  logic        pix_in_sof,
  output logic        pix_out_valid,
  output logic [29:0] pix_out_data,
  output logic        pix_out_sof,

  // line sequencing ports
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

  // configuration
  input  logic        correction_enable,
  input  logic [11:0] lines,

  // other units
  input  logic        bist_hold,
  input  logic        load_clear,
  input  logic        sram_idle,
  input  logic        rows_ready,
  input  logic [1:0]  head_slot,
  input  logic        head_landed,
  output logic        pop_one,
  output logic        pop_two,
  output logic        frame_end,
  output logic        pipeline_empty,

  // pipeline fields for the datapath
  output logic [29:0] gray_s1,
  output logic [1:0]  slot_s2,
  output logic [2:0]  fx_s3,
  output logic [2:0]  fy_s4,
  output logic [29:0] gray_s4,
  output logic [29:0] gray_s6,
  output logic [29:0] gray_s9,
  output logic [29:0] gray_s10,
  input  logic [29:0] corrected_s10
);

  // ---------------------------------------------------------------------
  // Pin registers of the sequencing inputs

  logic        frame_start_q;
  logic        frame_end_q;
  logic [11:0] line_limit_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start_q <= 1'b0;
      frame_end_q <= 1'b0;
      line_limit_q <= '0;
    end else begin
      frame_start_q <= seq_frame_start;
      frame_end_q <= seq_frame_end;
      line_limit_q <= seq_line_limit;
    end
  end

  // ---------------------------------------------------------------------
  // Input buffer (stage 0)

  logic        head_valid;
  logic        head_sof;
  logic [29:0] head_data;
  logic        pop;

  dmu_input_buffer #(
    .WIDTH(31)
  ) u_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(pix_in_valid),
    .in_ready(pix_in_ready),
    .in_data({pix_in_sof, pix_in_data}),
    .stop(bist_hold),
    .flush(1'b0),
    .out_valid(head_valid),
    .out_data({head_sof, head_data}),
    .out_pop(pop)
  );

  // ---------------------------------------------------------------------
  // Issue decision

  logic        in_frame;
  logic [8:0]  x;
  logic [11:0] y;
  logic        early_reported;
  logic [11:0] line_count;

  logic first_pixel;
  logic line_begin;
  logic line_last;
  logic frame_last;
  logic limit_ok;
  logic cache_ok;
  logic issue;
  logic discard;
  logic early_sof;
  logic frame_begin;

  // line_allowed (y <= seq_line_limit) and frame_last (y = LINES-1) are
  // registered flags of the current line, so that the issue decision starts
  // from flip-flops; line_allowed follows seq_line_limit a cycle later
  logic line_allowed;

  assign first_pixel = x == 9'd0 && y == 12'd0;
  assign line_begin = x == 9'd0;
  assign line_last = x == 9'(STRIPE_WIDTH - 1);
  assign limit_ok = !line_begin || line_allowed;
  assign cache_ok = !correction_enable || head_landed;

  // the start-of-frame pixel issues only as the first pixel of its frame
  assign issue = in_frame && head_valid && (!head_sof || first_pixel) && limit_ok && cache_ok;
  assign discard = !in_frame && head_valid && !head_sof;
  assign early_sof = in_frame && head_valid && head_sof && !first_pixel;
  assign pop = issue || discard;

  assign frame_end = in_frame && ((issue && line_last && frame_last) || frame_end_q || bist_hold || load_clear);
  assign frame_begin = !in_frame && frame_start_q && head_valid && head_sof && !bist_hold && !load_clear;

  // cache slots given back: one after the last pixel of a block, both slots
  // of the last block at the end of a line
  assign pop_one = issue && correction_enable && x[2:0] == 3'd7 && !line_last;
  assign pop_two = issue && correction_enable && line_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_allowed <= 1'b1;
      frame_last <= 1'b0;
    end else if (frame_begin || frame_end) begin
      // line 0; LINES is at least 16
      line_allowed <= 1'b1;
      frame_last <= 1'b0;
    end else if (issue && line_last) begin
      line_allowed <= y < line_limit_q;
      frame_last <= y == lines - 12'd2;
    end else begin
      line_allowed <= y <= line_limit_q;
      frame_last <= y == lines - 12'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      x <= '0;
      y <= '0;
      early_reported <= 1'b0;
      line_count <= '0;
    end else begin
      if (issue && line_begin) begin
        line_count <= y + 12'd1;
      end
      if (frame_begin) begin
        in_frame <= 1'b1;
        x <= '0;
        y <= '0;
        early_reported <= 1'b0;
        line_count <= '0;
      end else if (frame_end) begin
        in_frame <= 1'b0;
        x <= '0;
        y <= '0;
        early_reported <= 1'b0;
      end else begin
        if (issue) begin
          if (line_last) begin
            x <= '0;
            y <= y + 12'd1;
          end else begin
            x <= x + 9'd1;
          end
        end
        if (early_sof) begin
          early_reported <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // Pipeline control and pixel fields, stages 1 to 10

  logic [10:1]       valid_pipe;
  logic [10:1]       sof_pipe;
  logic [10:1][29:0] gray_pipe;
  logic [2:1][1:0]   slot_pipe;
  logic [3:1][2:0]   fx_pipe;
  logic [4:1][2:0]   fy_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      sof_pipe <= '0;
      gray_pipe <= '0;
      slot_pipe <= '0;
      fx_pipe <= '0;
      fy_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[9:1], issue};
      sof_pipe <= {sof_pipe[9:1], head_sof};
      gray_pipe <= {gray_pipe[9:1], head_data};
      slot_pipe <= {slot_pipe[1], head_slot};
      fx_pipe <= {fx_pipe[2:1], x[2:0]};
      fy_pipe <= {fy_pipe[3:1], y[2:0]};
    end
  end

  assign gray_s1 = gray_pipe[1];
  assign slot_s2 = slot_pipe[2];
  assign fx_s3 = fx_pipe[3];
  assign fy_s4 = fy_pipe[4];
  assign gray_s4 = gray_pipe[4];
  assign gray_s6 = gray_pipe[6];
  assign gray_s9 = gray_pipe[9];
  assign gray_s10 = gray_pipe[10];

  // ---------------------------------------------------------------------
  // Output registers (stage 11) and sequencing outputs

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_out_valid <= 1'b0;
      pix_out_sof <= 1'b0;
      pix_out_data <= '0;
      seq_sof_wait <= 1'b0;
      seq_idle <= 1'b0;
      seq_ready <= 1'b0;
      seq_early_sof <= 1'b0;
      seq_discard <= 1'b0;
    end else begin
      pix_out_valid <= valid_pipe[10];
      pix_out_sof <= valid_pipe[10] && sof_pipe[10];
      pix_out_data <= corrected_s10;
      seq_sof_wait <= !in_frame && !frame_begin && head_valid && head_sof;
      seq_idle <= pipeline_empty && sram_idle && !bist_hold;
      seq_ready <= !correction_enable || (rows_ready && head_landed && !in_frame);
      seq_early_sof <= early_sof && !early_reported;
      seq_discard <= discard;
    end
  end

  // no pixel in stages 1 to 11, and none issuing
  assign pipeline_empty = valid_pipe == '0 && !pix_out_valid && !issue;

  assign seq_in_frame = in_frame;
  assign seq_line_count = line_count;

endmodule

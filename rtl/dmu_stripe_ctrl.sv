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
  input  logic        core_clk,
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
  // a pixel or a frame end waits, or a stage still moves
  output logic        core_request,

  // stage clocks: clock k runs while a pixel is in stage k
  output logic [10:0] stage_clock,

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
  logic        limit_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start_q <= 1'b0;
      frame_end_q <= 1'b0;
    end else begin
      frame_start_q <= seq_frame_start;
      frame_end_q <= seq_frame_end;
    end
  end

  // Clock the line limit only when the top moves it, about once a line
  dmu_clock_gate u_limit_gate (
    .clk(clk),
    .enable(seq_line_limit != line_limit_q || !rst_n),
    .scan_en(scan_en),
    .gclk(limit_clock)
  );

  always_ff @(posedge limit_clock or negedge rst_n) begin
    if (!rst_n) begin
      line_limit_q <= '0;
    end else begin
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

  // Clock the pixel position on each issue and frame event, and the line
  // number and count only at the ends of a line
  logic position_clock;
  logic line_clock;

  dmu_clock_gate u_position_gate (
    .clk(core_clk),
    .enable(issue || frame_begin || frame_end || early_sof || !rst_n),
    .scan_en(scan_en),
    .gclk(position_clock)
  );

  dmu_clock_gate u_line_gate (
    .clk(core_clk),
    .enable((issue && (line_begin || line_last)) || frame_begin || frame_end || !rst_n),
    .scan_en(scan_en),
    .gclk(line_clock)
  );

  always_ff @(posedge position_clock or negedge rst_n) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      x <= '0;
      early_reported <= 1'b0;
    end else begin
      if (frame_begin) begin
        in_frame <= 1'b1;
        x <= '0;
        early_reported <= 1'b0;
      end else if (frame_end) begin
        in_frame <= 1'b0;
        x <= '0;
        early_reported <= 1'b0;
      end else begin
        if (issue) begin
          x <= line_last ? 9'd0 : x + 9'd1;
        end
        if (early_sof) begin
          early_reported <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge line_clock or negedge rst_n) begin
    if (!rst_n) begin
      y <= '0;
      line_count <= '0;
    end else begin
      if (issue && line_begin) begin
        line_count <= y + 12'd1;
      end
      if (frame_begin) begin
        y <= '0;
        line_count <= '0;
      end else if (frame_end) begin
        y <= '0;
      end else if (issue && line_last) begin
        y <= y + 12'd1;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Pipeline control and pixel fields, stages 1 to 10

  logic [10:1]       valid_pipe;
  logic [2:1][1:0]   slot_pipe;
  logic [3:1][2:0]   fx_pipe;
  logic [4:1][2:0]   fy_pipe;

  // Clock each stage only while it takes a pixel: stage k's registers load
  // from stage k-1 (the head for stage 1) when that stage holds a pixel
  logic [10:0] stage_load;
  assign stage_load = {valid_pipe, issue};

  for (genvar k = 0; k <= 10; k++) begin : g_stage_gate
    dmu_clock_gate u_gate (
      .clk(core_clk),
      .enable(stage_load[k] || !rst_n),
      .scan_en(scan_en),
      .gclk(stage_clock[k])
    );
  end

  // Clock the valid and start-of-frame flags only when one of them changes,
  // at the start and end of a run of pixels
  logic control_clock;
  logic control_change;
  logic sof_s10;
  assign control_change = {valid_pipe[9:1], issue} != valid_pipe || pix_out_valid != valid_pipe[10]
                          || pix_out_sof != (valid_pipe[10] && sof_s10);

  dmu_clock_gate u_control_gate (
    .clk(core_clk),
    .enable(control_change || !rst_n),
    .scan_en(scan_en),
    .gclk(control_clock)
  );

  always_ff @(posedge control_clock or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      pix_out_valid <= 1'b0;
      pix_out_sof <= 1'b0;
    end else begin
      valid_pipe <= {valid_pipe[9:1], issue};
      pix_out_valid <= valid_pipe[10];
      pix_out_sof <= valid_pipe[10] && sof_s10;
    end
  end

  // Clock fy only when the line changes it, for four cycles after each change
  logic fy_clock;
  logic fy_moving;
  assign fy_moving = fy_pipe != {fy_pipe[3:1], y[2:0]};

  dmu_clock_gate u_fy_gate (
    .clk(core_clk),
    .enable(fy_moving || !rst_n),
    .scan_en(scan_en),
    .gclk(fy_clock)
  );

  always_ff @(posedge fy_clock or negedge rst_n) begin
    if (!rst_n) begin
      fy_pipe <= '0;
    end else begin
      fy_pipe <= {fy_pipe[3:1], y[2:0]};
    end
  end

  // Pixel ring: each issued pixel's gray levels and start-of-frame flag are
  // written once, into the entry under the pointer, and read by the stages
  // that need them, instead of moving through a register in every stage.
  // The pointer moves on in every cycle with a pixel in stages 0 to 9, so a
  // pixel in stage k sits k entries behind it. A pixel in stage 10 sits in
  // the entry under the pointer and is read before the next issue
  // overwrites it.
  localparam int RING = 10;

  logic [RING-1:0]        ring_pointer;
  logic [RING-1:0][30:0]  ring;
  logic                   pointer_clock;

  dmu_clock_gate u_pointer_gate (
    .clk(core_clk),
    .enable(issue || valid_pipe[9:1] != '0 || !rst_n),
    .scan_en(scan_en),
    .gclk(pointer_clock)
  );

  always_ff @(posedge pointer_clock or negedge rst_n) begin
    if (!rst_n) begin
      ring_pointer <= RING'(1);
    end else begin
      ring_pointer <= {ring_pointer[RING-2:0], ring_pointer[RING-1]};
    end
  end

  // Mask the head's data for each pair of entries with their pointer bits,
  // so that it toggles the data pins of two entries, not of all ten
  logic [RING/2-1:0][30:0] pair_data;
  for (genvar j = 0; j < RING / 2; j++) begin : g_pair
    assign pair_data[j] = {head_sof, head_data} & {31{ring_pointer[2 * j] | ring_pointer[2 * j + 1]}};
  end

  for (genvar e = 0; e < RING; e++) begin : g_ring
    logic       entry_clock;
    logic [30:0] entry;

    dmu_clock_gate u_gate (
      .clk(core_clk),
      .enable((issue && ring_pointer[e]) || !rst_n),
      .scan_en(scan_en),
      .gclk(entry_clock)
    );

    always_ff @(posedge entry_clock or negedge rst_n) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= pair_data[e / 2];
      end
    end

    assign ring[e] = entry;
  end

  // Read the entry of stage k: entry e holds it when pointer bit e + k is set
  function automatic logic [30:0] ring_stage(input logic [RING-1:0][30:0] entries,
                                             input logic [RING-1:0] pointer, input int stage);
    logic [30:0] word;
    word = '0;
    for (int e = 0; e < RING; e++) begin
      word = word | (entries[e] & {31{pointer[(e + stage) % RING]}});
    end
    return word;
  endfunction

  logic [30:0] ring_s1;
  logic [30:0] ring_s4;
  logic [30:0] ring_s6;
  logic [30:0] ring_s9;
  logic [30:0] ring_s10;
  assign ring_s1 = ring_stage(ring, ring_pointer, 1);
  assign ring_s4 = ring_stage(ring, ring_pointer, 4);
  assign ring_s6 = ring_stage(ring, ring_pointer, 6);
  assign ring_s9 = ring_stage(ring, ring_pointer, 9);
  assign ring_s10 = ring_stage(ring, ring_pointer, 10);
  assign sof_s10 = ring_s10[30];

  // Stage 1 from the head
  always_ff @(posedge stage_clock[0] or negedge rst_n) begin
    if (!rst_n) begin
      slot_pipe[1] <= '0;
      fx_pipe[1] <= '0;
    end else begin
      slot_pipe[1] <= head_slot;
      fx_pipe[1] <= x[2:0];
    end
  end

  always_ff @(posedge stage_clock[1] or negedge rst_n) begin
    if (!rst_n) begin
      slot_pipe[2] <= '0;
      fx_pipe[2] <= '0;
    end else begin
      slot_pipe[2] <= slot_pipe[1];
      fx_pipe[2] <= fx_pipe[1];
    end
  end

  always_ff @(posedge stage_clock[2] or negedge rst_n) begin
    if (!rst_n) begin
      fx_pipe[3] <= '0;
    end else begin
      fx_pipe[3] <= fx_pipe[2];
    end
  end

  assign gray_s1 = ring_s1[29:0];
  assign slot_s2 = slot_pipe[2];
  assign fx_s3 = fx_pipe[3];
  assign fy_s4 = fy_pipe[4];
  assign gray_s4 = ring_s4[29:0];
  assign gray_s6 = ring_s6[29:0];
  assign gray_s9 = ring_s9[29:0];
  assign gray_s10 = ring_s10[29:0];

  // ---------------------------------------------------------------------
  // Output registers (stage 11) and sequencing outputs

  // pix_out_data holds the last pixel while pix_out_valid is low
  always_ff @(posedge stage_clock[10] or negedge rst_n) begin
    if (!rst_n) begin
      pix_out_data <= '0;
    end else begin
      pix_out_data <= corrected_s10;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_sof_wait <= 1'b0;
      seq_idle <= 1'b0;
      seq_ready <= 1'b0;
      seq_early_sof <= 1'b0;
      seq_discard <= 1'b0;
    end else begin
      seq_sof_wait <= !in_frame && !frame_begin && head_valid && head_sof;
      seq_idle <= pipeline_empty && sram_idle && !bist_hold;
      seq_ready <= !correction_enable || (rows_ready && head_landed && !in_frame);
      seq_early_sof <= early_sof && !early_reported;
      seq_discard <= discard;
    end
  end

  // no pixel in stages 1 to 11, and none issuing
  assign pipeline_empty = valid_pipe == '0 && !pix_out_valid && !issue;

  assign core_request = head_valid || frame_end_q || !pipeline_empty || fy_moving;
  assign seq_in_frame = in_frame;
  assign seq_line_count = line_count;

endmodule

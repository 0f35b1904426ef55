// Line sequencer and discard counters
module dmu_line_seq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // stripe status
  input  logic [3:0]  stripe_in_frame,
  input  logic [3:0]  stripe_sof_wait,
  input  logic [3:0]  stripe_idle,
  input  logic [3:0]  stripe_ready,
  input  logic [47:0] stripe_line_count,
  input  logic [3:0]  stripe_early_sof,
  input  logic [3:0]  stripe_discard,

  // frame control, broadcast to the stripes
  output logic        frame_start,
  output logic        frame_end,
  output logic [11:0] line_limit,

  // other top units
  input  logic        stream_active,
  input  logic        bist_launch,
  input  logic        bist_busy,
  input  logic        config_busy,
  input  logic        copy_done,
  output logic        copy_request,
  output logic [63:0] discard_count
);

  // Status of the stripes lags by a few cycles after each pulse that we
  // send, so hold off decisions until it has caught up
  localparam logic [2:0] SETTLE_CYCLES = 3'd7;
  localparam logic [1:0] LIMIT_HOLD_CYCLES = 2'd3;

  logic [3:0]  in_frame_seen;
  logic [3:0]  sof_wait_seen;
  logic [3:0]  idle_seen;
  logic [3:0]  ready_seen;
  logic [3:0]  discard_seen;
  logic        stream_active_last;
  logic        stream_drop;
  logic [2:0]  settle;
  logic [1:0]  limit_hold;
  logic        in_frame;
  logic        all_waiting;
  logic        start_now;
  logic        end_now;
  logic [11:0] count [4];
  logic [3:0]  lowest;
  logic [11:0] lowest_count;

  // Register the stripe status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame_seen <= '0;
      sof_wait_seen <= '0;
      idle_seen <= '0;
      ready_seen <= '0;
      discard_seen <= '0;
      stream_active_last <= 1'b0;
    end else begin
      in_frame_seen <= stripe_in_frame;
      sof_wait_seen <= stripe_sof_wait;
      idle_seen <= stripe_idle;
      ready_seen <= stripe_ready;
      discard_seen <= stripe_discard;
      stream_active_last <= stream_active;
    end
  end

  assign stream_drop = stream_active_last && !stream_active;

  // Frame start conditions
  assign all_waiting = (settle == '0) && (sof_wait_seen == '1) && (idle_seen == '1)
                    && !bist_busy && !bist_launch;
  assign copy_request = all_waiting;
  assign start_now = all_waiting && (ready_seen == '1) && copy_done && !config_busy
                  && stream_active;
  assign end_now = (stripe_early_sof != '0) || bist_launch || stream_drop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start <= 1'b0;
      frame_end <= 1'b0;
      settle <= '0;
      in_frame <= 1'b0;
    end else begin
      frame_start <= start_now;
      frame_end <= end_now;
      if (start_now || end_now) begin
        settle <= SETTLE_CYCLES;
      end else if (settle != '0) begin
        settle <= settle - 1'b1;
      end
      if (start_now) begin
        in_frame <= 1'b1;
      end else if (end_now || (settle == '0 && in_frame_seen == '0)) begin
        in_frame <= 1'b0;
      end
    end
  end

  // Lowest line count of the four stripes, with all six comparisons side
  // by side to keep one comparator on the path from the partition pins
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      count[s] = stripe_line_count[12*s +: 12];
    end
    for (int s = 0; s < 4; s++) begin
      lowest[s] = 1'b1;
      for (int t = 0; t < 4; t++) begin
        if (t < s && count[t] <= count[s]) begin
          lowest[s] = 1'b0;
        end
        if (t > s && count[t] < count[s]) begin
          lowest[s] = 1'b0;
        end
      end
    end
    lowest_count = '0;
    for (int s = 0; s < 4; s++) begin
      lowest_count = lowest_count | ({12{lowest[s]}} & count[s]);
    end
  end

  // Hold the limit at 0 outside a frame and in its first four cycles,
  // while the stripes still show the counts of the previous frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      limit_hold <= '0;
      line_limit <= '0;
    end else if (start_now) begin
      limit_hold <= LIMIT_HOLD_CYCLES;
      line_limit <= '0;
    end else if (!in_frame || limit_hold != '0) begin
      if (limit_hold != '0) begin
        limit_hold <= limit_hold - 1'b1;
      end
      line_limit <= '0;
    end else begin
      line_limit <= lowest_count;
    end
  end

  // Discard counters, saturating, each on a clock gated by its discard flag.
  // The saturation test stays behind the gate, because from the gated
  // counter to the gate's enable the clock tree leaves too little time.
  for (genvar s = 0; s < 4; s++) begin : g_discard
    logic count_clock;

    dmu_clock_gate u_gate (
      .clk(clk),
      .enable(discard_seen[s] || !rst_n),
      .scan_en(scan_en),
      .gclk(count_clock)
    );

    always_ff @(posedge count_clock or negedge rst_n) begin
      if (!rst_n) begin
        discard_count[16*s +: 16] <= '0;
      end else if (discard_seen[s] && discard_count[16*s +: 16] != '1) begin
        discard_count[16*s +: 16] <= discard_count[16*s +: 16] + 1'b1;
      end
    end
  end

endmodule

// Memory BIST sequencer
module dmu_mbist_seq (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // handshakes from the TAP
  input  logic         bist_request,
  output logic         bist_acknowledge,
  input  logic         status_request,
  output logic         status_acknowledge,

  // values held steady for the TAP
  output logic         bist_busy,
  output logic         bist_done,
  output logic [107:0] bist_result,
  input  logic [71:0]  status_value,
  output logic [71:0]  status_snapshot,

  // stripes
  output logic         bist_launch,
  output logic         stripe_bist_start,
  input  logic [3:0]   stripe_bist_busy,
  input  logic [3:0]   stripe_bist_done,
  input  logic [11:0]  stripe_bist_fail,
  input  logic [95:0]  stripe_bist_fail_address
);

  // The stripes still show the previous run's done for a few cycles
  localparam logic [3:0] START_GUARD_CYCLES = 4'd12;

  logic       bist_request_sync;
  logic       status_request_sync;
  logic [3:0] start_guard;
  logic [3:0] stripe_busy_seen;
  logic [3:0] stripe_done_seen;
  logic       run_finished;
  logic       result_load;
  logic       result_clock;
  logic       snapshot_load;
  logic       snapshot_clock;

  dmu_sync #(.WIDTH(2)) u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d({status_request, bist_request}),
    .q({status_request_sync, bist_request_sync})
  );

  // Start a run on a new request; a request while busy is acknowledged
  // and dropped
  assign bist_launch = bist_request_sync && !bist_acknowledge && !bist_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stripe_busy_seen <= '0;
      stripe_done_seen <= '0;
    end else begin
      stripe_busy_seen <= stripe_bist_busy;
      stripe_done_seen <= stripe_bist_done;
    end
  end

  assign run_finished = (start_guard == '0) && (stripe_done_seen == '1)
                     && (stripe_busy_seen == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_acknowledge <= 1'b0;
      stripe_bist_start <= 1'b0;
      bist_busy <= 1'b0;
      bist_done <= 1'b0;
      start_guard <= '0;
    end else begin
      bist_acknowledge <= bist_request_sync;
      stripe_bist_start <= bist_launch;
      if (bist_launch) begin
        bist_busy <= 1'b1;
        bist_done <= 1'b0;
        start_guard <= START_GUARD_CYCLES;
      end else if (bist_busy) begin
        if (start_guard != '0) begin
          start_guard <= start_guard - 1'b1;
        end else if (run_finished) begin
          bist_busy <= 1'b0;
          bist_done <= 1'b1;
        end
      end
    end
  end

  // Collect the results as done rises; they then stay until the next run
  assign result_load = bist_busy && run_finished;

  dmu_clock_gate u_result_gate (
    .clk(clk),
    .enable(result_load || !rst_n),
    .scan_en(scan_en),
    .gclk(result_clock)
  );

  always_ff @(posedge result_clock or negedge rst_n) begin
    if (!rst_n) begin
      bist_result <= '0;
    end else begin
      for (int k = 0; k < 12; k++) begin
        bist_result[9*k] <= stripe_bist_fail[k];
        bist_result[9*k+1 +: 8] <= stripe_bist_fail_address[8*k +: 8];
      end
    end
  end

  // Snapshot the status counters for the TAP
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_acknowledge <= 1'b0;
    end else begin
      status_acknowledge <= status_request_sync;
    end
  end

  assign snapshot_load = status_request_sync && !status_acknowledge;

  dmu_clock_gate u_snapshot_gate (
    .clk(clk),
    .enable(snapshot_load || !rst_n),
    .scan_en(scan_en),
    .gclk(snapshot_clock)
  );

  always_ff @(posedge snapshot_clock or negedge rst_n) begin
    if (!rst_n) begin
      status_snapshot <= '0;
    end else begin
      status_snapshot <= status_value;
    end
  end

endmodule

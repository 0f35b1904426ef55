// Memory BIST engine: March C- on the three banks in parallel
//
// A bist_start pulse stops pixel and row acceptance (hold), ends the frame,
// and waits until the pipeline is empty and no SRAM access is in flight.
// Then, with A_MEN and A_BIST_MEN low for a cycle on each side of every
// A_BIST_EN change, it runs
//   up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0
// over all 256 words with all-zero and all-one words (one shared data net),
// and records for each bank a fail flag and the address of its first
// failing read. A read issued in cycle i is compared in cycle i+2 against
// the pin register of A_DOUT. At the end it pulses finish (the loader and
// prefetch clear every row and the cache) and holds done until the next
// start. A start while busy is ignored.
module dmu_mbist_engine (
  input  logic             clk,
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             bist_start,
  output logic             bist_busy,
  output logic             bist_done,
  output logic [2:0]       bist_fail,
  output logic [23:0]      bist_fail_addr,

  // to the other units
  output logic             hold,
  output logic             finish,
  input  logic             pipeline_empty,
  input  logic             sram_idle,

  // SRAM BIST port, shared by the three banks
  output logic             sram_bist_en,
  output logic             sram_bist_men,
  output logic             sram_bist_wen,
  output logic             sram_bist_ren,
  output logic [7:0]       sram_bist_addr,
  output logic             sram_bist_data,
  input  logic [2:0][31:0] dout_q,
  // a read reaches A_DOUT in this cycle, for the pin registers' clock
  output logic             read_landed
);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    GUARD,
    RUN,
    TAIL,
    OFF,
    FINISH
  } state_t;

  state_t     state;
  logic       start_q;
  logic [2:0] element;
  logic [7:0] address;
  logic       phase;
  logic [1:0] wait_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q <= 1'b0;
    end else begin
      start_q <= bist_start;
    end
  end

  assign hold = start_q || bist_busy;

  // ---------------------------------------------------------------------
  // March C- operation of the current (element, address, phase)

  logic op_write;
  logic op_value;
  logic two_ops;
  logic descending;
  logic last_op;

  always_comb begin
    two_ops = element != 3'd0 && element != 3'd5;
    descending = element == 3'd3 || element == 3'd4;
    op_write = 1'b0;
    op_value = 1'b0;
    case (element)
      3'd0: begin op_write = 1'b1; op_value = 1'b0; end
      3'd1: begin op_write = phase; op_value = phase; end
      3'd2: begin op_write = phase; op_value = !phase; end
      3'd3: begin op_write = phase; op_value = phase; end
      3'd4: begin op_write = phase; op_value = !phase; end
      default: begin op_write = 1'b0; op_value = 1'b0; end
    endcase
    last_op = element == 3'd5 && address == 8'd255;
  end

  // compare pipeline: at the SRAM, at A_DOUT, in the pin register
  logic [3:1]       compare_valid;
  logic [3:1]       compare_value;
  logic [3:1][7:0]  compare_addr;

  // Clock the engine only from a start to the cycle after FINISH. In IDLE
  // the compare pipeline, the SRAM enables and A_BIST_EN are already low, so
  // without a start and with finish low no register of the engine changes.
  logic engine_clock;

  dmu_clock_gate u_engine_gate (
    .clk(core_clk),
    .enable(start_q || bist_busy || finish || !rst_n),
    .scan_en(scan_en),
    .gclk(engine_clock)
  );

  always_ff @(posedge engine_clock or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      bist_busy <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= '0;
      bist_fail_addr <= '0;
      finish <= 1'b0;
      element <= '0;
      address <= '0;
      phase <= 1'b0;
      wait_count <= '0;
      sram_bist_en <= 1'b0;
      sram_bist_men <= 1'b0;
      sram_bist_wen <= 1'b0;
      sram_bist_ren <= 1'b0;
      sram_bist_addr <= '0;
      sram_bist_data <= 1'b0;
      compare_valid <= '0;
      compare_value <= '0;
      compare_addr <= '0;
    end else begin
      finish <= 1'b0;
      sram_bist_men <= 1'b0;
      sram_bist_wen <= 1'b0;
      sram_bist_ren <= 1'b0;

      compare_valid <= {compare_valid[2:1], 1'b0};
      compare_value <= {compare_value[2:1], 1'b0};
      compare_addr <= {compare_addr[2:1], 8'd0};

      case (state)
        IDLE: begin
          if (start_q) begin
            state <= DRAIN;
            bist_busy <= 1'b1;
            bist_done <= 1'b0;
            bist_fail <= '0;
            bist_fail_addr <= '0;
          end
        end
        DRAIN: begin
          element <= '0;
          address <= '0;
          phase <= 1'b0;
          if (pipeline_empty && sram_idle) begin
            state <= GUARD;
          end
        end
        GUARD: begin
          // no access in this cycle; A_BIST_EN rises for the next one
          sram_bist_en <= 1'b1;
          state <= RUN;
        end
        RUN: begin
          // the first RUN cycle is the one in which A_BIST_EN changed, with
          // both enables still low; the operation reaches the SRAM next cycle
          sram_bist_men <= 1'b1;
          sram_bist_wen <= op_write;
          sram_bist_ren <= !op_write;
          sram_bist_addr <= address;
          sram_bist_data <= op_value;
          compare_valid[1] <= !op_write;
          compare_value[1] <= op_value;
          compare_addr[1] <= address;
          if (two_ops && !phase) begin
            phase <= 1'b1;
          end else begin
            phase <= 1'b0;
            if (descending ? address == 8'd0 : address == 8'd255) begin
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
            end else begin
              address <= descending ? address - 8'd1 : address + 8'd1;
            end
          end
          if (last_op) begin
            state <= TAIL;
            wait_count <= '0;
          end
        end
        TAIL: begin
          // enables low; the last reads are compared before A_BIST_EN falls
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd2) begin
            sram_bist_en <= 1'b0;
            state <= OFF;
          end
        end
        OFF: begin
          // A_BIST_EN changed in this cycle, with both enables low
          state <= FINISH;
        end
        FINISH: begin
          finish <= 1'b1;
          bist_busy <= 1'b0;
          bist_done <= 1'b1;
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase

      // compare the pin registers with the expected word
      if (compare_valid[3]) begin
        for (int b = 0; b < 3; b++) begin
          if (dout_q[b] != {32{compare_value[3]}} && !bist_fail[b]) begin
            bist_fail[b] <= 1'b1;
            bist_fail_addr[8 * b +: 8] <= compare_addr[3];
          end
        end
      end
    end
  end

  // only inside a run, so that the pin registers' clock plainly stops outside one
  assign read_landed = bist_busy && compare_valid[2];

endmodule

// IEEE 1149.1 test access port
module dmu_jtag_tap (
  input  logic         jtag_tck,
  input  logic         jtag_rst_n,
  input  logic         jtag_tms,
  input  logic         jtag_tdi,
  output logic         jtag_tdo,
  input  logic         scan_en,

  // handshakes to the clk domain
  output logic         bist_request,
  input  logic         bist_acknowledge,
  input  logic         bist_busy,
  input  logic         bist_done,
  input  logic [107:0] bist_result,
  output logic         status_request,
  input  logic         status_acknowledge,
  input  logic [71:0]  status_snapshot
);

  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_MBIST_START = 4'h2;
  localparam logic [3:0] IR_MBIST_RESULT = 4'h3;
  localparam logic [3:0] IR_STATUS = 4'h4;
  localparam logic [31:0] IDCODE = 32'h1D3A0001;
  localparam int DATA_WIDTH = 110;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } state_t;

  state_t                  state;
  state_t                  state_next;
  logic [3:0]              instruction;
  logic [3:0]              instruction_shift;
  logic [DATA_WIDTH-1:0]   data_shift;
  logic [71:0]             status_hold;
  logic                    bist_pending;
  logic                    status_pending;
  logic                    bist_acknowledge_sync;
  logic                    bist_busy_sync;
  logic                    bist_done_sync;
  logic                    status_acknowledge_sync;
  logic                    data_step;
  logic                    data_clock;
  logic                    status_take;
  logic                    status_clock;

  // Controller
  always_comb begin
    unique case (state)
      TEST_LOGIC_RESET: state_next = jtag_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = jtag_tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = jtag_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = jtag_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = jtag_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = jtag_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = jtag_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = jtag_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = jtag_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = jtag_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = jtag_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = jtag_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = jtag_tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge jtag_tck or negedge jtag_rst_n) begin
    if (!jtag_rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Instruction register
  always_ff @(posedge jtag_tck or negedge jtag_rst_n) begin
    if (!jtag_rst_n) begin
      instruction_shift <= '0;
      instruction <= IR_IDCODE;
    end else begin
      unique case (state)
        TEST_LOGIC_RESET: instruction <= IR_IDCODE;
        CAPTURE_IR:       instruction_shift <= 4'b0001;
        SHIFT_IR:         instruction_shift <= {jtag_tdi, instruction_shift[3:1]};
        UPDATE_IR:        instruction <= instruction_shift;
        default: ;
      endcase
    end
  end

  // Bring the clk-side flags over
  dmu_sync #(.WIDTH(4)) u_flag_sync (
    .clk(jtag_tck),
    .rst_n(jtag_rst_n),
    .d({status_acknowledge, bist_done, bist_busy, bist_acknowledge}),
    .q({status_acknowledge_sync, bist_done_sync, bist_busy_sync, bist_acknowledge_sync})
  );

  // Data registers, shifted in at the top of each one's length. The BIST
  // results are taken only while done is seen, when they are steady.
  assign data_step = (state == CAPTURE_DR) || (state == SHIFT_DR);

  dmu_clock_gate u_data_gate (
    .clk(jtag_tck),
    .enable(data_step || !jtag_rst_n),
    .scan_en(scan_en),
    .gclk(data_clock)
  );

  always_ff @(posedge data_clock or negedge jtag_rst_n) begin
    if (!jtag_rst_n) begin
      data_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      data_shift <= '0;
      unique case (instruction)
        IR_IDCODE:       data_shift[31:0] <= IDCODE;
        IR_MBIST_RESULT: data_shift <= {bist_done_sync ? bist_result : 108'd0,
                                        bist_busy_sync, bist_done_sync};
        IR_STATUS:       data_shift[71:0] <= status_hold;
        default: ;
      endcase
    end else if (state == SHIFT_DR) begin
      unique case (instruction)
        IR_IDCODE:       data_shift[31:0] <= {jtag_tdi, data_shift[31:1]};
        IR_MBIST_RESULT: data_shift <= {jtag_tdi, data_shift[DATA_WIDTH-1:1]};
        IR_STATUS:       data_shift[71:0] <= {jtag_tdi, data_shift[71:1]};
        default:         data_shift[0] <= jtag_tdi;
      endcase
    end
  end

  // Four-phase request to start a BIST run
  always_ff @(posedge jtag_tck or negedge jtag_rst_n) begin
    if (!jtag_rst_n) begin
      bist_pending <= 1'b0;
      bist_request <= 1'b0;
    end else begin
      if (state == UPDATE_DR && instruction == IR_MBIST_START && data_shift[0]) begin
        bist_pending <= 1'b1;
      end else if (bist_pending && !bist_request && !bist_acknowledge_sync) begin
        bist_pending <= 1'b0;
      end
      if (bist_request) begin
        bist_request <= !bist_acknowledge_sync;
      end else begin
        bist_request <= bist_pending && !bist_acknowledge_sync;
      end
    end
  end

  // Four-phase request for a STATUS snapshot at Update-IR. The snapshot is
  // taken over once the acknowledge is seen, a few TCK cycles later, so a
  // STATUS scan should begin after some cycles in Run-Test/Idle.
  always_ff @(posedge jtag_tck or negedge jtag_rst_n) begin
    if (!jtag_rst_n) begin
      status_pending <= 1'b0;
      status_request <= 1'b0;
    end else begin
      if (state == UPDATE_IR && instruction_shift == IR_STATUS) begin
        status_pending <= 1'b1;
      end else if (status_pending && !status_request && !status_acknowledge_sync) begin
        status_pending <= 1'b0;
      end
      if (status_request) begin
        status_request <= !status_acknowledge_sync;
      end else begin
        status_request <= status_pending && !status_acknowledge_sync;
      end
    end
  end

  // Take the snapshot over once the acknowledge is seen
  assign status_take = status_request && status_acknowledge_sync;

  dmu_clock_gate u_status_gate (
    .clk(jtag_tck),
    .enable(status_take || !jtag_rst_n),
    .scan_en(scan_en),
    .gclk(status_clock)
  );

  always_ff @(posedge status_clock or negedge jtag_rst_n) begin
    if (!jtag_rst_n) begin
      status_hold <= '0;
    end else begin
      status_hold <= status_snapshot;
    end
  end

  // Drive TDO on the falling edge, low outside the shift states
  always_ff @(negedge jtag_tck or negedge jtag_rst_n) begin
    if (!jtag_rst_n) begin
      jtag_tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      jtag_tdo <= instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      jtag_tdo <= data_shift[0];
    end else begin
      jtag_tdo <= 1'b0;
    end
  end

endmodule

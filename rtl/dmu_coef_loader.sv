// Coefficient loader: node-row acceptance, row flags and bank writes
//
// Node row r lives in bank r mod 3. For each bank the loader keeps the row
// that it holds, whether that row is complete, and whether it belongs to the
// frame in progress (or, outside a frame, the coming one) or to the frame
// after it ("next"). A row packet starts with the word at ld_addr 0; the
// word at ld_addr ROW_WORDS-1 completes it. The first word of the expected
// row waits in the input buffer (ld_ready drops) until its bank is free: the
// bank is empty, or its row is no longer needed because the prefetch has
// begun the block row after it or has read the frame's last line. Any other
// packet is accepted and dropped, with its payload.
module dmu_coef_loader
  import dmu_pkg::*;
(
  input  logic             clk,
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // load port
  input  logic             ld_valid,
  output logic             ld_ready,
  input  logic [8:0]       ld_row,
  input  logic [7:0]       ld_addr,
  input  logic [29:0]      ld_data,
  input  logic             ld_clear,

  // registered ld_clear, for the other units
  output logic             load_clear,
  // a word waits at the head of the buffer
  output logic             word_waiting,

  // BIST: hold stops acceptance, start and finish clear every row
  input  logic             bist_hold,
  input  logic             bist_finish,

  // frame state
  input  logic             frame_end,
  input  logic             correction_enable,
  input  logic [11:0]      lines,

  // prefetch position
  input  logic [8:0]       prefetch_block_row,
  input  logic             prefetch_done,

  // row flags
  output logic [2:0]       row_complete,
  output logic [2:0]       row_next,
  output logic [2:0][8:0]  row_number,
  output logic             rows_ready,

  // bank writes, registered at the SRAM inputs
  output logic [2:0]       write_en,
  output logic [7:0]       write_addr,
  output logic [31:0]      write_data,
  output logic             write_idle
);

  // ---------------------------------------------------------------------
  // Pin registers: two-entry buffer, and the clear pulse

  logic        head_valid;
  logic [8:0]  head_row;
  logic [7:0]  head_addr;
  logic [29:0] head_data;
  logic        head_pop;
  logic        clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_clear <= 1'b0;
    end else begin
      load_clear <= ld_clear;
    end
  end

  // a BIST run or ld_clear cancels the row in progress and clears the flags
  assign clear = load_clear | bist_hold | bist_finish;

  dmu_input_buffer #(
    .WIDTH(47)
  ) u_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(ld_valid),
    .in_ready(ld_ready),
    .in_data({ld_row, ld_addr, ld_data}),
    .stop(bist_hold),
    .flush(clear),
    .out_valid(head_valid),
    .out_data({head_row, head_addr, head_data}),
    .out_pop(head_pop)
  );

  // ---------------------------------------------------------------------
  // Expected row and packet state

  logic [8:0] expect_row;
  logic [1:0] expect_bank;
  logic       expect_next;
  logic       packet_active;
  logic [8:0] packet_row;
  logic [1:0] packet_bank;
  logic       packet_next;

  // rows 0 .. ceil(LINES/8) belong to a frame (LINES is static within a
  // frame; the register follows a cfg_ write a cycle later)
  logic [8:0] last_row;
  logic [8:0] last_row_d;
  logic       last_row_clock;
  assign last_row_d = 9'((13'(lines) + 13'd7) >> 3);

  // Clock the last row only when LINES moves it
  dmu_clock_gate u_last_row_gate (
    .clk(core_clk),
    .enable(last_row_d != last_row || !rst_n),
    .scan_en(scan_en),
    .gclk(last_row_clock)
  );

  always_ff @(posedge last_row_clock or negedge rst_n) begin
    if (!rst_n) begin
      last_row <= 9'((MAX_LINES + 7) / 8);
    end else begin
      last_row <= last_row_d;
    end
  end

  // after the frame's last row the next expected row is row 0 of the next
  // frame
  logic       effective_next;
  logic [8:0] effective_row;
  logic [1:0] effective_bank;
  assign effective_next = expect_next | (expect_row > last_row);
  assign effective_row = (effective_next & ~expect_next) ? 9'd0 : expect_row;
  assign effective_bank = (effective_next & ~expect_next) ? 2'd0 : expect_bank;

  // a bank may be written once its row is not needed any more
  logic [2:0] bank_free;
  for (genvar b = 0; b < 3; b++) begin : g_bank_free
    assign bank_free[b] = !row_complete[b]
                          || (!row_next[b] && (prefetch_done || prefetch_block_row > row_number[b]));
  end

  logic is_start;
  logic start_match;
  logic start_accept;
  logic data_word;
  logic row_done;
  logic stall;

  assign is_start = head_addr == 8'd0;
  assign start_match = head_valid && is_start && head_row == effective_row;
  logic expected_bank_free;
  always_comb begin
    case (effective_bank)
      2'd1: expected_bank_free = bank_free[1];
      2'd2: expected_bank_free = bank_free[2];
      default: expected_bank_free = bank_free[0];
    endcase
  end

  assign stall = start_match && !expected_bank_free;
  assign start_accept = start_match && expected_bank_free && !clear;
  assign data_word = head_valid && !is_start && packet_active && head_row == packet_row
                     && head_addr < 8'(ROW_WORDS) && !clear;
  assign row_done = data_word && head_addr == 8'(ROW_WORDS - 1);
  assign head_pop = !stall;

  // ---------------------------------------------------------------------
  // Next state: the word first, then a frame end, then a clear

  logic [2:0]      complete_d;
  logic [2:0]      next_d;
  logic [2:0][8:0] number_d;
  logic [8:0]      expect_row_d;
  logic [1:0]      expect_bank_d;
  logic            expect_next_d;
  logic            packet_active_d;
  logic [8:0]      packet_row_d;
  logic [1:0]      packet_bank_d;
  logic            packet_next_d;

  always_comb begin
    complete_d = row_complete;
    next_d = row_next;
    number_d = row_number;
    expect_row_d = expect_row;
    expect_bank_d = expect_bank;
    expect_next_d = expect_next;
    packet_active_d = packet_active;
    packet_row_d = packet_row;
    packet_bank_d = packet_bank;
    packet_next_d = packet_next;

    // a header word ends any packet in progress
    if (head_valid && is_start && !stall) begin
      packet_active_d = 1'b0;
    end

    if (start_accept) begin
      packet_active_d = 1'b1;
      packet_row_d = head_row;
      packet_bank_d = effective_bank;
      packet_next_d = effective_next;
      complete_d[effective_bank] = 1'b0;
      number_d[effective_bank] = head_row;
      next_d[effective_bank] = effective_next;
      if (effective_next && !expect_next) begin
        expect_next_d = 1'b1;
        expect_row_d = 9'd0;
        expect_bank_d = 2'd0;
      end
    end

    if (row_done) begin
      packet_active_d = 1'b0;
      complete_d[packet_bank] = 1'b1;
      expect_row_d = expect_row_d + 9'd1;
      expect_bank_d = (expect_bank_d == 2'd2) ? 2'd0 : expect_bank_d + 2'd1;
    end

    // the end of a correction-enabled frame drops its rows and keeps those
    // of the next frame; a disabled frame has no rows of its own
    if (frame_end && correction_enable) begin
      for (int b = 0; b < 3; b++) begin
        if (next_d[b]) begin
          next_d[b] = 1'b0;
        end else begin
          complete_d[b] = 1'b0;
        end
      end
      if (packet_active_d && !packet_next_d) begin
        packet_active_d = 1'b0;
      end
      packet_next_d = 1'b0;
      if (expect_next_d) begin
        expect_next_d = 1'b0;
      end else begin
        expect_row_d = 9'd0;
        expect_bank_d = 2'd0;
      end
    end

    if (clear) begin
      complete_d = '0;
      next_d = '0;
      expect_row_d = 9'd0;
      expect_bank_d = 2'd0;
      expect_next_d = 1'b0;
      packet_active_d = 1'b0;
      packet_next_d = 1'b0;
    end
  end

  // Clock the row flags and packet state only for a word that leaves the
  // buffer, a frame end and a clear; a stalled header word changes nothing
  logic flags_clock;

  dmu_clock_gate u_flags_gate (
    .clk(core_clk),
    .enable((head_valid && !stall) || (frame_end && correction_enable) || clear || !rst_n),
    .scan_en(scan_en),
    .gclk(flags_clock)
  );

  always_ff @(posedge flags_clock or negedge rst_n) begin
    if (!rst_n) begin
      row_complete <= '0;
      row_next <= '0;
      expect_row <= '0;
      expect_bank <= '0;
      expect_next <= 1'b0;
      packet_active <= 1'b0;
      packet_row <= '0;
      packet_bank <= '0;
      packet_next <= 1'b0;
    end else begin
      row_complete <= complete_d;
      row_next <= next_d;
      expect_row <= expect_row_d;
      expect_bank <= expect_bank_d;
      expect_next <= expect_next_d;
      packet_active <= packet_active_d;
      packet_row <= packet_row_d;
      packet_bank <= packet_bank_d;
      packet_next <= packet_next_d;
    end
  end

  // Clock a bank's row number only when a packet starts in that bank
  for (genvar b = 0; b < 3; b++) begin : g_row_number
    logic number_clock;

    dmu_clock_gate u_gate (
      .clk(core_clk),
      .enable((start_accept && effective_bank == 2'(b)) || !rst_n),
      .scan_en(scan_en),
      .gclk(number_clock)
    );

    logic [8:0] number_q;

    always_ff @(posedge number_clock or negedge rst_n) begin
      if (!rst_n) begin
        number_q <= '0;
      end else begin
        number_q <= number_d[b];
      end
    end

    assign row_number[b] = number_q;
  end

  // rows 0 and 1 of the coming frame are complete
  assign rows_ready = row_complete[0] && !row_next[0] && row_number[0] == 9'd0
                      && row_complete[1] && !row_next[1] && row_number[1] == 9'd1;

  // ---------------------------------------------------------------------
  // Bank write registers: one word a cycle into the packet's bank

  logic [1:0] write_bank;
  logic       write_word;
  assign write_bank = start_accept ? effective_bank : packet_bank;
  assign write_word = start_accept | data_word;

  // Clock the write enables while a write starts or ends, and the address
  // and data only for a word that is written. The bank reads A_ADDR and
  // A_DIN of the write port only with write_en high, so the address and data
  // registers may hold an old word in other cycles.
  logic enable_clock;
  logic word_clock;

  dmu_clock_gate u_enable_gate (
    .clk(core_clk),
    .enable(write_word || !write_idle || !rst_n),
    .scan_en(scan_en),
    .gclk(enable_clock)
  );

  dmu_clock_gate u_word_gate (
    .clk(core_clk),
    .enable(write_word || !rst_n),
    .scan_en(scan_en),
    .gclk(word_clock)
  );

  always_ff @(posedge enable_clock or negedge rst_n) begin
    if (!rst_n) begin
      write_en <= '0;
    end else begin
      for (int b = 0; b < 3; b++) begin
        write_en[b] <= write_word && write_bank == 2'(b);
      end
    end
  end

  always_ff @(posedge word_clock or negedge rst_n) begin
    if (!rst_n) begin
      write_addr <= '0;
      write_data <= '0;
    end else begin
      write_addr <= head_addr;
      write_data <= {2'b00, head_data};
    end
  end

  assign write_idle = write_en == 3'b000;
  assign word_waiting = head_valid;

endmodule

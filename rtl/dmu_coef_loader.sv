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
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_row <= 9'((MAX_LINES + 7) / 8);
    end else begin
      last_row <= 9'((13'(lines) + 13'd7) >> 3);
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_complete <= '0;
      row_next <= '0;
      row_number <= '0;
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
      row_number <= number_d;
      expect_row <= expect_row_d;
      expect_bank <= expect_bank_d;
      expect_next <= expect_next_d;
      packet_active <= packet_active_d;
      packet_row <= packet_row_d;
      packet_bank <= packet_bank_d;
      packet_next <= packet_next_d;
    end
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_en <= '0;
      write_addr <= '0;
      write_data <= '0;
    end else begin
      for (int b = 0; b < 3; b++) begin
        write_en[b] <= write_word && write_bank == 2'(b);
      end
      write_addr <= head_addr;
      write_data <= {2'b00, head_data};
    end
  end

  assign write_idle = write_en == 3'b000;

endmodule

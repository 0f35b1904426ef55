// Node-column prefetch and node cache
//
// The prefetch reads the node columns of a line in order, column 0 to 40,
// and then those of the next line, one plane word a cycle from both active
// banks at once (block row b reads banks b mod 3 and (b+1) mod 3). It starts
// a column whenever a cache slot is free and both rows of the line are
// complete. The read path takes three cycles: address at the SRAM in cycle
// i, A_DOUT into its pin register at the end of cycle i+1, pin register into
// the cache at the end of cycle i+2, so the column has landed in cycle i+3.
//
// The cache is a ring of four column slots, each with P plane words of both
// active rows. Slots are taken in order by the prefetch and given back in
// order by the pixel side: one when the last pixel of a block leaves the
// input buffer, two at the end of a line.
module dmu_node_prefetch
  import dmu_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // configuration
  input  logic                                correction_enable,
  input  logic [11:0]                         lines,

  // start over at line 0 with an empty cache (frame end, clear, BIST)
  input  logic                                restart,

  // row flags from the loader
  input  logic [2:0]                          row_complete,
  input  logic [2:0]                          row_next,
  input  logic [2:0][8:0]                     row_number,

  // prefetch position for the loader
  output logic [8:0]                          block_row,
  output logic                                done,

  // pixel side
  input  logic                                pop_one,
  input  logic                                pop_two,
  output logic [1:0]                          head_slot,
  output logic                                head_landed,

  // SRAM read side
  output logic [2:0]                          read_en,
  output logic [7:0]                          read_addr,
  input  logic [2:0][31:0]                    sram_dout,
  output logic [2:0][31:0]                    dout_q,
  output logic                                idle,
  // a BIST read reached A_DOUT in this cycle
  input  logic                                bist_read,
  // a read is issued or in flight
  output logic                                active,

  // node cache: [row][slot][plane] words of {R, G, B}
  output logic [1:0][CACHE_SLOTS-1:0][PLANES-1:0][29:0] cache
);

  localparam int PLANE_BITS = $clog2(PLANES);

  // ---------------------------------------------------------------------
  // Pin registers at the SRAM outputs: A_DOUT drives nothing else

  // A_DOUT changes only after a read, so clock a bank's pin register in the
  // cycle after a functional read of that bank or a BIST read. After a
  // restart the cycle after a read is skipped, and the old word then held is
  // never used, because the node cache and the BIST compare take the pin
  // registers only in the cycle after a read.
  logic       b_valid;
  logic [1:0] b_top;
  logic [1:0] b_bottom;
  assign b_bottom = (b_top == 2'd2) ? 2'd0 : b_top + 2'd1;

  for (genvar b = 0; b < 3; b++) begin : g_dout
    logic        dout_clock;
    logic [31:0] word_q;

    dmu_clock_gate u_gate (
      .clk(clk),
      .enable((b_valid && (b_top == 2'(b) || b_bottom == 2'(b))) || bist_read || !rst_n),
      .scan_en(scan_en),
      .gclk(dout_clock)
    );

    always_ff @(posedge dout_clock or negedge rst_n) begin
      if (!rst_n) begin
        word_q <= '0;
      end else begin
        word_q <= sram_dout[b];
      end
    end

    assign dout_q[b] = word_q;
  end

  // ---------------------------------------------------------------------
  // Read position

  logic [11:0]           line;
  logic [5:0]            column;
  logic [PLANE_BITS-1:0] plane;
  logic [7:0]            address;
  logic                  busy;
  logic [1:0]            top_bank;
  logic [1:0]            bottom_bank;
  logic [1:0]            column_slot;

  assign block_row = line[11:3];
  assign bottom_bank = (top_bank == 2'd2) ? 2'd0 : top_bank + 2'd1;

  // slot ring
  logic [1:0]             head;
  logic [1:0]             tail;
  logic [2:0]             taken;
  logic [CACHE_SLOTS-1:0] landed;
  logic [2:0]             given_back;
  logic                   slot_free;

  assign head_slot = head;
  assign head_landed = landed[head] && landed[head + 2'd1];
  assign given_back = pop_two ? 3'd2 : (pop_one ? 3'd1 : 3'd0);
  assign slot_free = (taken - given_back) < 3'(CACHE_SLOTS);

  // both rows of the line are complete and belong to the frame
  logic [2:0] holds_top;
  logic [2:0] holds_bottom;
  logic       rows_ok;
  for (genvar b = 0; b < 3; b++) begin : g_row_check
    assign holds_top[b] = top_bank == 2'(b) && row_complete[b] && !row_next[b]
                          && row_number[b] == block_row;
    assign holds_bottom[b] = bottom_bank == 2'(b) && row_complete[b] && !row_next[b]
                             && row_number[b] == block_row + 9'd1;
  end
  assign rows_ok = |holds_top && |holds_bottom;

  logic start;
  logic issue;
  logic last_plane;
  logic last_column;
  logic last_line;
  assign start = correction_enable && !busy && !done && slot_free && rows_ok;
  assign issue = start || busy;
  assign last_plane = plane == PLANE_BITS'(PLANES - 1);
  assign last_column = column == 6'(NODE_COLUMNS - 1);
  assign last_line = line == lines - 12'd1;

  // read pipeline: A at the SRAM, B at A_DOUT, C in the pin registers
  logic                  a_valid;
  logic [1:0]            a_slot;
  logic [PLANE_BITS-1:0] a_plane;
  logic [1:0]            a_top;
  logic [1:0]            b_slot;
  logic [PLANE_BITS-1:0] b_plane;
  logic                  c_valid;
  logic [1:0]            c_slot;
  logic [PLANE_BITS-1:0] c_plane;
  logic [1:0]            c_top;

  // Clock the read position, the slot ring and the read pipeline only while
  // a read is issued or in flight, a slot is given back or the prefetch
  // restarts. The slot, plane and bank of each read pipeline stage load only
  // with that stage's valid flag, which is the only time that they are read.
  logic control_clock;

  dmu_clock_gate u_control_gate (
    .clk(clk),
    .enable(restart || issue || pop_one || pop_two || a_valid || b_valid || c_valid || !rst_n),
    .scan_en(scan_en),
    .gclk(control_clock)
  );

  always_ff @(posedge control_clock or negedge rst_n) begin
    if (!rst_n) begin
      line <= '0;
      column <= '0;
      plane <= '0;
      address <= '0;
      busy <= 1'b0;
      done <= 1'b0;
      top_bank <= '0;
      column_slot <= '0;
      head <= '0;
      tail <= '0;
      taken <= '0;
      landed <= '0;
      read_en <= '0;
      read_addr <= '0;
      a_valid <= 1'b0;
      a_slot <= '0;
      a_plane <= '0;
      a_top <= '0;
      b_valid <= 1'b0;
      b_slot <= '0;
      b_plane <= '0;
      b_top <= '0;
      c_valid <= 1'b0;
      c_slot <= '0;
      c_plane <= '0;
      c_top <= '0;
    end else if (restart) begin
      line <= '0;
      column <= '0;
      plane <= '0;
      address <= '0;
      busy <= 1'b0;
      done <= 1'b0;
      top_bank <= '0;
      column_slot <= '0;
      head <= '0;
      tail <= '0;
      taken <= '0;
      landed <= '0;
      read_en <= '0;
      a_valid <= 1'b0;
      b_valid <= 1'b0;
      c_valid <= 1'b0;
    end else begin
      // reads
      read_en <= '0;
      if (issue) begin
        read_en[top_bank] <= 1'b1;
        read_en[bottom_bank] <= 1'b1;
        read_addr <= address;
        a_slot <= start ? tail : column_slot;
        a_plane <= plane;
        a_top <= top_bank;
      end
      a_valid <= issue;
      b_valid <= a_valid;
      c_valid <= b_valid;
      if (a_valid) begin
        b_slot <= a_slot;
        b_plane <= a_plane;
        b_top <= a_top;
      end
      if (b_valid) begin
        c_slot <= b_slot;
        c_plane <= b_plane;
        c_top <= b_top;
      end

      if (start) begin
        column_slot <= tail;
        tail <= tail + 2'd1;
      end

      if (issue) begin
        address <= address + 8'd1;
        if (last_plane) begin
          plane <= '0;
          busy <= 1'b0;
          if (last_column) begin
            column <= '0;
            address <= '0;
            line <= line + 12'd1;
            if (line[2:0] == 3'd7) begin
              top_bank <= bottom_bank;
            end
            if (last_line) begin
              done <= 1'b1;
            end
          end else begin
            column <= column + 6'd1;
          end
        end else begin
          plane <= plane + PLANE_BITS'(1);
          busy <= 1'b1;
        end
      end

      // slots taken and given back
      taken <= taken + {2'b00, start} - given_back;
      head <= head + given_back[1:0];

      // landed flags: set when the last plane is written, cleared when the
      // slot is given back
      for (int s = 0; s < CACHE_SLOTS; s++) begin
        if ((pop_one || pop_two) && head == 2'(s)) begin
          landed[s] <= 1'b0;
        end else if (pop_two && head + 2'd1 == 2'(s)) begin
          landed[s] <= 1'b0;
        end else if (c_valid && c_slot == 2'(s) && c_plane == PLANE_BITS'(PLANES - 1)) begin
          landed[s] <= 1'b1;
        end
      end
    end
  end

  assign idle = !(busy || a_valid || b_valid || c_valid);
  assign active = start || !idle;

  // ---------------------------------------------------------------------
  // Node cache: one clock gate per slot and plane, written from the pin
  // registers of the two banks that the column was read from

  logic [29:0] top_word;
  logic [29:0] bottom_word;
  always_comb begin
    case (c_top)
      2'd1: begin top_word = dout_q[1][29:0]; bottom_word = dout_q[2][29:0]; end
      2'd2: begin top_word = dout_q[2][29:0]; bottom_word = dout_q[0][29:0]; end
      default: begin top_word = dout_q[0][29:0]; bottom_word = dout_q[1][29:0]; end
    endcase
  end

  // Mask the landing words for each plane, so that they toggle the data pins
  // of the four words of their plane, not of all 16
  logic [PLANES-1:0][29:0] plane_top;
  logic [PLANES-1:0][29:0] plane_bottom;
  for (genvar p = 0; p < PLANES; p++) begin : g_plane_data
    assign plane_top[p] = top_word & {30{c_plane == PLANE_BITS'(p)}};
    assign plane_bottom[p] = bottom_word & {30{c_plane == PLANE_BITS'(p)}};
  end

  for (genvar s = 0; s < CACHE_SLOTS; s++) begin : g_slot
    for (genvar p = 0; p < PLANES; p++) begin : g_plane
      logic        word_clock;
      logic [29:0] top_q;
      logic [29:0] bottom_q;
      dmu_clock_gate u_gate (
        .clk(clk),
        .enable((c_valid && c_slot == 2'(s) && c_plane == PLANE_BITS'(p)) || !rst_n),
        .scan_en(scan_en),
        .gclk(word_clock)
      );
      always_ff @(posedge word_clock or negedge rst_n) begin
        if (!rst_n) begin
          top_q <= '0;
          bottom_q <= '0;
        end else begin
          top_q <= plane_top[p];
          bottom_q <= plane_bottom[p];
        end
      end
      assign cache[0][s][p] = top_q;
      assign cache[1][s][p] = bottom_q;
    end
  end

endmodule

// Node prefetch against its mutant, with the coefficient loader
module prefetch_equivalence (
  input logic             clk,
  input logic             rst_n,
  input logic             ld_valid,
  input logic [8:0]       ld_row,
  input logic [7:0]       ld_addr,
  input logic [29:0]      ld_data,
  input logic             ld_clear,
  input logic             bist_hold,
  input logic             bist_finish,
  input logic             frame_end,
  input logic             correction_enable,
  input logic [11:0]      lines_written,
  input logic             pop_one,
  input logic             pop_two,
  input logic [2:0][31:0] sram_dout,
  input logic             bist_read
);

  logic [8:0] block_row;

  // LINES as the partition holds it: 2800 after reset, and a write takes
  // effect only with a value in 16 to 2800, as in dmu_stripe_cfg, and only
  // while the prefetch is in block row 0. In dmu_top the partitions receive
  // LINES only in the frame-start copy, which runs while every partition
  // waits outside a frame, and outside a frame the prefetch stays in line 0,
  // since it restarts at each frame end and moves to the next line only as
  // pixels issue.
  logic [11:0] lines;
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      lines <= 12'd2800;
    else if (block_row == 9'd0 && lines_written >= 12'd16 && lines_written <= 12'd2800)
      lines <= lines_written;

  // Loader, fed back by the original prefetch as in dmu_stripe
  logic             ld_ready;
  logic             load_clear;
  logic             rows_ready;
  logic [2:0]       row_complete;
  logic [2:0]       row_next;
  logic [2:0][8:0]  row_number;
  logic [2:0]       write_en;
  logic [7:0]       write_addr;
  logic [31:0]      write_data;
  logic             write_idle;
  logic             restart;

  // Outputs of both copies, original first
  logic [1:0][8:0]        block_rows;
  logic [1:0]             done;
  logic [1:0][1:0]        head_slots;
  logic [1:0]             head_landed_flags;
  logic [1:0][2:0]        read_en;
  logic [1:0][7:0]        read_addr;
  logic [1:0][2:0][31:0]  dout_q;
  logic [1:0]             idle;

  dmu_coef_loader loader (
    .clk(clk),
    .core_clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .ld_valid(ld_valid),
    .ld_ready(ld_ready),
    .ld_row(ld_row),
    .ld_addr(ld_addr),
    .ld_data(ld_data),
    .ld_clear(ld_clear),
    .load_clear(load_clear),
    .word_waiting(),
    .bist_hold(bist_hold),
    .bist_finish(bist_finish),
    .frame_end(frame_end),
    .correction_enable(correction_enable),
    .lines(lines),
    .prefetch_block_row(block_rows[0]),
    .prefetch_done(done[0]),
    .row_complete(row_complete),
    .row_next(row_next),
    .row_number(row_number),
    .rows_ready(rows_ready),
    .write_en(write_en),
    .write_addr(write_addr),
    .write_data(write_data),
    .write_idle(write_idle)
  );

  assign restart = frame_end || load_clear || bist_hold || bist_finish;

  dmu_node_prefetch original (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .correction_enable(correction_enable),
    .lines(lines),
    .restart(restart),
    .row_complete(row_complete),
    .row_next(row_next),
    .row_number(row_number),
    .block_row(block_rows[0]),
    .done(done[0]),
    .pop_one(pop_one),
    .pop_two(pop_two),
    .head_slot(head_slots[0]),
    .head_landed(head_landed_flags[0]),
    .read_en(read_en[0]),
    .read_addr(read_addr[0]),
    .sram_dout(sram_dout),
    .dout_q(dout_q[0]),
    .idle(idle[0]),
    .bist_read(bist_read),
    .active(),
    .cache()
  );

  dmu_node_prefetch_mutant mutant (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .correction_enable(correction_enable),
    .lines(lines),
    .restart(restart),
    .row_complete(row_complete),
    .row_next(row_next),
    .row_number(row_number),
    .block_row(block_rows[1]),
    .done(done[1]),
    .pop_one(pop_one),
    .pop_two(pop_two),
    .head_slot(head_slots[1]),
    .head_landed(head_landed_flags[1]),
    .read_en(read_en[1]),
    .read_addr(read_addr[1]),
    .sram_dout(sram_dout),
    .dout_q(dout_q[1]),
    .idle(idle[1]),
    .bist_read(bist_read),
    .active(),
    .cache()
  );

  assign block_row = block_rows[0];

  // Every output of the prefetch is the same in every cycle. The node cache
  // is left out, because its clock gates need a proof with derived clocks.
  // Its writes come from the c_ stage and dout_q, which are compared.
  always_comb begin
    assert (block_rows[0] == block_rows[1]);
    assert (done[0] == done[1]);
    assert (head_slots[0] == head_slots[1]);
    assert (head_landed_flags[0] == head_landed_flags[1]);
    assert (read_en[0] == read_en[1]);
    assert (read_addr[0] == read_addr[1]);
    assert (dout_q[0] == dout_q[1]);
    assert (idle[0] == idle[1]);
  end

  // Start from reset
  logic first = 1'b1;
  always_ff @(posedge clk)
    first <= 1'b0;
  always_comb
    if (first)
      assume (!rst_n);

  // Invariants that make the proof inductive. A complete row sits in bank
  // (row mod 3), and the expected row stays at 351 or less. A packet in
  // progress is for the expected row and frame. Rows of the next frame are
  // expected only once the loader has moved on to that frame, with every row
  // below the expected one loaded, so the expected row stays at 3 or less.
  // The prefetch's top bank is (block row mod 3), its line passes LINES-1
  // only once done, and the two copies hold the same state.
  always_comb begin
    for (int b = 0; b < 3; b++)
      if (row_complete[b])
        assert (row_number[b] % 9'd3 == 9'(b));
    assert (loader.last_row <= 9'd350);
    assert (loader.expect_row <= 9'd351);
    assert (9'(loader.expect_bank) == loader.expect_row % 9'd3);
    if (row_next != 3'b000 || (loader.packet_active && loader.packet_next))
      assert (loader.expect_next);
    if (loader.expect_next) begin
      assert (loader.expect_row <= 9'd3);
      for (int b = 0; b < 3; b++)
        if (9'(b) < loader.expect_row)
          assert (row_complete[b] && row_next[b] && row_number[b] == 9'(b));
    end
    if (loader.packet_active) begin
      assert (loader.packet_next == loader.expect_next);
      assert (loader.packet_row == loader.expect_row);
      assert (loader.packet_row <= 9'd350);
      assert (9'(loader.packet_bank) == loader.packet_row % 9'd3);
      assert (row_number[loader.packet_bank] == loader.packet_row);
      assert (row_next[loader.packet_bank] == loader.packet_next);
      assert (!row_complete[loader.packet_bank]);
    end
    assert (9'(original.top_bank) == block_row % 9'd3);
    assert (lines >= 12'd16 && lines <= 12'd2800);
    assert (original.line <= lines);
    assert (original.line < lines || original.done);
    if (original.done)
      assert (!original.busy && original.line == lines && original.column == 6'd0 && original.plane == 2'd0);
    assert (original.line == mutant.line);
    assert (original.column == mutant.column);
    assert (original.plane == mutant.plane);
    assert (original.address == mutant.address);
    assert (original.busy == mutant.busy);
    assert (original.top_bank == mutant.top_bank);
    assert (original.column_slot == mutant.column_slot);
    assert (original.head == mutant.head);
    assert (original.tail == mutant.tail);
    assert (original.taken == mutant.taken);
    assert (original.landed == mutant.landed);
    assert (original.a_valid == mutant.a_valid);
    assert (original.a_slot == mutant.a_slot);
    assert (original.a_plane == mutant.a_plane);
    assert (original.a_top == mutant.a_top);
    assert (original.b_valid == mutant.b_valid);
    assert (original.b_slot == mutant.b_slot);
    assert (original.b_plane == mutant.b_plane);
    assert (original.b_top == mutant.b_top);
    assert (original.c_valid == mutant.c_valid);
    assert (original.c_slot == mutant.c_slot);
    assert (original.c_plane == mutant.c_plane);
    assert (original.c_top == mutant.c_top);
  end

endmodule

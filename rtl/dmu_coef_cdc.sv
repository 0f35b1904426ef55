// Coefficient stream receiver and FIFO
module dmu_coef_cdc (
  // coef_clk side
  input  logic        coef_clk,
  input  logic        coef_rst_n,
  input  logic        coef_in_valid,
  output logic        coef_in_ready,
  input  logic [31:0] coef_in_data,
  input  logic        scan_en,

  // clk side
  input  logic        clk,
  input  logic        rst_n,
  output logic        stream_active,
  output logic        read_valid,
  output logic [31:0] read_data,
  input  logic        read_pop
);

  localparam int DEPTH = 8;
  localparam int POINTER_WIDTH = $clog2(DEPTH) + 1;

  typedef logic [POINTER_WIDTH-1:0] pointer_t;

  function automatic pointer_t to_gray(pointer_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic pointer_t from_gray(pointer_t value);
    pointer_t result;
    result[POINTER_WIDTH-1] = value[POINTER_WIDTH-1];
    for (int i = POINTER_WIDTH - 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  logic        main_active;
  logic        stream_active_echo;
  logic        main_active_echo;
  logic        coef_side_active;
  logic        input_valid;
  logic [31:0] input_data;
  // Packed, so that the words on their own gated clocks stay flip-flops and
  // are not read as a memory with one write port a clock
  logic [DEPTH-1:0][31:0] storage;
  pointer_t    write_pointer;
  pointer_t    write_gray;
  pointer_t    read_gray_seen;
  pointer_t    fill;
  pointer_t    read_pointer;
  pointer_t    read_gray;
  pointer_t    write_gray_sync;
  pointer_t    write_gray_seen;
  logic        write_active;
  logic        input_take;
  logic        input_clock;
  logic        write_step;
  logic        write_clock;
  logic        read_step;
  logic        read_clock;

  // Carry each reset into the other domain, and echo each view back. Either
  // side works only while both resets are released as seen from both sides,
  // so a reset of one domain is applied as a synchronous clear in the other.
  dmu_sync u_main_reset_sync (
    .clk(coef_clk),
    .rst_n(coef_rst_n),
    .d(rst_n),
    .q(main_active)
  );

  dmu_sync u_coef_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(coef_rst_n),
    .q(stream_active_echo)
  );

  dmu_sync u_main_echo_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(main_active),
    .q(main_active_echo)
  );

  dmu_sync u_coef_echo_sync (
    .clk(coef_clk),
    .rst_n(coef_rst_n),
    .d(stream_active_echo),
    .q(coef_side_active)
  );

  assign stream_active = stream_active_echo && main_active_echo;

  assign write_active = main_active && coef_side_active;

  // Register the stream at the pins, only for a word that is taken. The FIFO
  // writes input_data only in the cycle after such a word, so the value that
  // the gate keeps in other cycles is never used.
  assign input_take = coef_in_valid && coef_in_ready;

  dmu_clock_gate u_input_gate (
    .clk(coef_clk),
    .enable(input_take),
    .scan_en(scan_en),
    .gclk(input_clock)
  );

  always_ff @(posedge input_clock) begin
    input_data <= coef_in_data;
  end

  // Count the word in the input register and a possible transfer in this
  // cycle, so that coef_in_ready never depends on coef_in_valid
  assign fill = write_pointer + pointer_t'(input_valid) + pointer_t'(coef_in_ready)
              - from_gray(read_gray_seen);

  always_ff @(posedge coef_clk or negedge coef_rst_n) begin
    if (!coef_rst_n) begin
      input_valid <= 1'b0;
      coef_in_ready <= 1'b0;
    end else if (!write_active) begin
      input_valid <= 1'b0;
      coef_in_ready <= 1'b0;
    end else begin
      input_valid <= input_take;
      coef_in_ready <= fill < pointer_t'(DEPTH);
    end
  end

  // Move the write pointer only on a write or a clear
  assign write_step = input_valid || !write_active;

  dmu_clock_gate u_write_gate (
    .clk(coef_clk),
    .enable(write_step || !coef_rst_n),
    .scan_en(scan_en),
    .gclk(write_clock)
  );

  always_ff @(posedge write_clock or negedge coef_rst_n) begin
    if (!coef_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (!write_active) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else begin
      write_pointer <= write_pointer + 1'b1;
      write_gray <= to_gray(write_pointer + 1'b1);
    end
  end

  // Write the FIFO, each word on its own gated clock
  for (genvar i = 0; i < DEPTH; i++) begin : g_storage
    logic word_clock;

    dmu_clock_gate u_gate (
      .clk(coef_clk),
      .enable(input_valid && write_active && write_pointer[POINTER_WIDTH-2:0] == (POINTER_WIDTH-1)'(i)),
      .scan_en(scan_en),
      .gclk(word_clock)
    );

    always_ff @(posedge word_clock) begin
      storage[i] <= input_data;
    end
  end

  // Bring the read pointer to the write side
  dmu_sync #(.WIDTH(POINTER_WIDTH)) u_read_pointer_sync (
    .clk(coef_clk),
    .rst_n(coef_rst_n),
    .d(read_gray),
    .q(read_gray_seen)
  );

  // Bring the write pointer to the read side. The extra stage makes the
  // pointer arrive one cycle after the coef_rst_n view, so that the jump of
  // an asynchronously cleared write pointer never shows as stale words.
  dmu_sync #(.WIDTH(POINTER_WIDTH)) u_write_pointer_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(write_gray),
    .q(write_gray_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_gray_seen <= '0;
    end else begin
      write_gray_seen <= write_gray_sync;
    end
  end

  // Read the FIFO
  assign read_valid = stream_active && (read_gray != write_gray_seen);
  assign read_data = storage[read_pointer[POINTER_WIDTH-2:0]];

  // Move the read pointer only on a read or a clear. The gate opens for any
  // waiting word and leaves read_pop to the logic behind it, because read_pop
  // decodes the FIFO word, which reaches the gate's enable too late.
  assign read_step = read_valid || !stream_active;

  dmu_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_step || !rst_n),
    .scan_en(scan_en),
    .gclk(read_clock)
  );

  always_ff @(posedge read_clock or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (!stream_active) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (read_pop && read_valid) begin
      read_pointer <= read_pointer + 1'b1;
      read_gray <= to_gray(read_pointer + 1'b1);
    end
  end

endmodule

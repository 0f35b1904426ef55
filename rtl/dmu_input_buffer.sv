// Two-entry input buffer behind a registered ready
//
// The entries are the pin registers of the port: a word accepted in cycle t
// is in an entry, and at the head when the buffer was empty, in cycle t+1.
// The ready register is predicted conservatively: it assumes that a word was
// accepted whenever ready was high, so the buffer never overflows, and it
// stays high at one word a cycle when the head leaves the buffer every cycle.
module dmu_input_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // port side
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  // ready low from the next cycle on while stop is high
  input  logic             stop,
  // drop the stored entries; a word accepted in this cycle is kept
  input  logic             flush,

  // head of the buffer
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_pop
);

  logic             push;
  logic             pop;
  logic [1:0]       entry_valid;
  logic             write_pointer;
  logic             read_pointer;
  logic [WIDTH-1:0] entry0;
  logic [WIDTH-1:0] entry1;
  logic             clock0;
  logic             clock1;
  logic [1:0]       stored;
  logic [1:0]       predicted;

  assign push = in_valid & in_ready;
  assign out_valid = entry_valid[read_pointer];
  assign out_data = read_pointer ? entry1 : entry0;
  assign pop = out_pop & out_valid & ~flush;

  // each entry is clocked only when a word is written into it; the clock
  // also runs during reset, so that the reset value is applied even when no
  // reset edge is seen (a simulation that starts in reset)
  dmu_clock_gate u_gate0 (
    .clk(clk),
    .enable((push & ~write_pointer) | ~rst_n),
    .scan_en(scan_en),
    .gclk(clock0)
  );

  dmu_clock_gate u_gate1 (
    .clk(clk),
    .enable((push & write_pointer) | ~rst_n),
    .scan_en(scan_en),
    .gclk(clock1)
  );

  always_ff @(posedge clock0 or negedge rst_n) begin
    if (!rst_n) begin
      entry0 <= '0;
    end else begin
      entry0 <= in_data;
    end
  end

  always_ff @(posedge clock1 or negedge rst_n) begin
    if (!rst_n) begin
      entry1 <= '0;
    end else begin
      entry1 <= in_data;
    end
  end

  // occupancy after this cycle if a word arrives whenever ready is high
  assign stored = {1'b0, entry_valid[0]} + {1'b0, entry_valid[1]};
  always_comb begin
    if (flush) begin
      predicted = {1'b0, in_ready};
    end else begin
      predicted = stored + {1'b0, in_ready} - {1'b0, pop};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 2'b00;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      in_ready <= !stop && (predicted <= 2'd1);
      if (flush) begin
        entry_valid <= push ? (write_pointer ? 2'b10 : 2'b01) : 2'b00;
        read_pointer <= write_pointer;
        write_pointer <= write_pointer ^ push;
      end else begin
        if (push) begin
          entry_valid[write_pointer] <= 1'b1;
        end
        if (pop) begin
          entry_valid[read_pointer] <= 1'b0;
        end
        write_pointer <= write_pointer ^ push;
        read_pointer <= read_pointer ^ pop;
      end
    end
  end

endmodule

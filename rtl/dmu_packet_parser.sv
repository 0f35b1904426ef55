// Coefficient packet parser
module dmu_packet_parser
  import dmu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        stream_active,

  // FIFO read side
  input  logic        word_valid,
  input  logic [31:0] word_data,
  output logic        word_pop,

  // shadow register writes
  input  logic        copy_busy,
  output logic        config_busy,
  output logic        config_write,
  output logic [8:0]  config_address,
  output logic [31:0] config_data,

  // node-row words
  output logic        row_valid,
  input  logic        row_ready,
  output logic [1:0]  row_stripe,
  output logic [8:0]  row_number,
  output logic [7:0]  row_word,
  output logic [29:0] row_data,

  output logic [7:0]  invalid_count
);

  localparam logic [3:0] TYPE_CONFIG = 4'd1;
  localparam logic [3:0] TYPE_ROW = 4'd2;

  typedef enum logic [1:0] {
    HEADER,
    CONFIG,
    ROW
  } state_t;

  state_t     state;
  logic [7:0] remaining;
  logic [8:0] address;
  logic [3:0] header_type;
  logic       config_header;
  logic       header_pop;
  logic       write_next;
  logic       write_clock;
  logic       step;
  logic       step_clock;
  logic       invalid_header;
  logic       invalid_clock;

  assign header_type = word_data[31:28];
  assign config_header = (state == HEADER) && (header_type == TYPE_CONFIG);

  // Hold a configuration header while the shadow registers are copied
  always_comb begin
    unique case (state)
      CONFIG:  word_pop = word_valid;
      ROW:     word_pop = word_valid && row_ready;
      default: word_pop = word_valid && !(config_header && copy_busy);
    endcase
  end

  assign header_pop = (state == HEADER) && word_pop;
  assign config_busy = (state == CONFIG) || (header_pop && config_header) || config_write;

  // Register the configuration writes, which keeps the FIFO read out of the
  // range checks
  assign write_next = stream_active && (state == CONFIG) && word_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_write <= 1'b0;
    end else begin
      config_write <= write_next;
    end
  end

  // Load the write's address and data only with the write. They used to be
  // loaded in every cycle, and the shadow registers read them only while
  // config_write is set, so the values that the gate keeps are never used.
  dmu_clock_gate u_write_gate (
    .clk(clk),
    .enable(write_next || !rst_n),
    .scan_en(scan_en),
    .gclk(write_clock)
  );

  always_ff @(posedge write_clock or negedge rst_n) begin
    if (!rst_n) begin
      config_address <= '0;
      config_data <= '0;
    end else begin
      config_address <= address;
      config_data <= word_data;
    end
  end

  // Node-row words
  assign row_valid = (state == ROW) && word_valid;
  assign row_data = word_data[29:0];

  // Step the parser only while a word waits or the stream is reset, the only
  // cycles in which its registers can load. The gate leaves the header
  // decode to the logic behind it, because the FIFO word reaches the gate's
  // enable too late.
  assign step = word_valid || !stream_active;

  dmu_clock_gate u_step_gate (
    .clk(clk),
    .enable(step || !rst_n),
    .scan_en(scan_en),
    .gclk(step_clock)
  );

  always_ff @(posedge step_clock or negedge rst_n) begin
    if (!rst_n) begin
      state <= HEADER;
      remaining <= '0;
      address <= '0;
      row_stripe <= '0;
      row_number <= '0;
      row_word <= '0;
    end else if (!stream_active) begin
      state <= HEADER;
    end else begin
      unique case (state)
        HEADER: begin
          if (header_pop) begin
            if (header_type == TYPE_CONFIG && word_data[27:20] != '0) begin
              state <= CONFIG;
              remaining <= word_data[27:20];
              address <= {1'b0, word_data[7:0]};
            end else if (header_type == TYPE_ROW) begin
              state <= ROW;
              row_stripe <= word_data[27:26];
              row_number <= word_data[8:0];
              row_word <= '0;
            end
          end
        end
        CONFIG: begin
          if (word_pop) begin
            remaining <= remaining - 1'b1;
            address <= address + 1'b1;
            if (remaining == 8'd1) begin
              state <= HEADER;
            end
          end
        end
        default: begin
          if (word_pop) begin
            row_word <= row_word + 1'b1;
            if (row_word == 8'(ROW_WORDS - 1)) begin
              state <= HEADER;
            end
          end
        end
      endcase
    end
  end

  // Count invalid headers, saturating; only rst_n clears the count
  assign invalid_header = stream_active && header_pop && header_type != TYPE_CONFIG
                       && header_type != TYPE_ROW && invalid_count != '1;

  dmu_clock_gate u_invalid_gate (
    .clk(clk),
    .enable((stream_active && state == HEADER && word_valid) || !rst_n),
    .scan_en(scan_en),
    .gclk(invalid_clock)
  );

  always_ff @(posedge invalid_clock or negedge rst_n) begin
    if (!rst_n) begin
      invalid_count <= '0;
    end else if (invalid_header) begin
      invalid_count <= invalid_count + 1'b1;
    end
  end

endmodule

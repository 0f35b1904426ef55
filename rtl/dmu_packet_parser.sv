// Coefficient packet parser
module dmu_packet_parser
  import dmu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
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
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_write <= 1'b0;
      config_address <= '0;
      config_data <= '0;
    end else begin
      config_write <= stream_active && (state == CONFIG) && word_valid;
      config_address <= address;
      config_data <= word_data;
    end
  end

  // Node-row words
  assign row_valid = (state == ROW) && word_valid;
  assign row_data = word_data[29:0];

  always_ff @(posedge clk or negedge rst_n) begin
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
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      invalid_count <= '0;
    end else if (stream_active && header_pop && header_type != TYPE_CONFIG
                 && header_type != TYPE_ROW && invalid_count != '1) begin
      invalid_count <= invalid_count + 1'b1;
    end
  end

endmodule

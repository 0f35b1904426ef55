// Shadow registers and frame-start copy
module dmu_shadow_regs
  import dmu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // writes from configuration packets
  input  logic        write_valid,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,

  // copy control
  input  logic        copy_request,
  input  logic        config_busy,
  input  logic        frame_start,
  output logic        copy_busy,
  output logic        copy_done,

  // broadcast to the active registers of every stripe
  output logic        cfg_valid,
  output logic [6:0]  cfg_addr,
  output logic [15:0] cfg_data
);

  localparam int CURVE_ENTRIES = 64;
  localparam int XTALK_ENTRIES = 24;
  localparam logic [6:0] LAST_PLANE = REG_PLANE_LEVEL + 7'(PLANES - 1);
  localparam logic [6:0] LAST_ADDRESS = REG_XTALK + 7'(XTALK_ENTRIES - 1);

  // seq_ready follows a cfg_ write within three cycles, and the line
  // sequencer registers it once more
  localparam int SETTLE_CYCLES = 6;

  logic        control;
  logic [11:0] lines;
  logic [5:0]  plane_level [PLANES];
  logic [7:0]  curve [CURVE_ENTRIES];
  logic [15:0] xtalk [XTALK_ENTRIES];

  logic        register_space;
  logic [6:0]  register_address;
  logic [6:0]  copy_address;
  logic        copy_issue;
  logic [2:0]  settle;
  logic [15:0] read_value;

  logic        write_clock;
  logic        copy_clock;

  assign register_space = write_valid && (write_address[8:7] == 2'b00);
  assign register_address = write_address[6:0];

  // Clock the register map only on a write to it
  dmu_clock_gate u_write_gate (
    .clk(clk),
    .enable(register_space || !rst_n),
    .scan_en(scan_en),
    .gclk(write_clock)
  );

  // Write the register map
  always_ff @(posedge write_clock or negedge rst_n) begin
    if (!rst_n) begin
      control <= 1'b0;
      lines <= 12'(MAX_LINES);
    end else if (register_space) begin
      if (register_address == REG_CTRL) begin
        control <= write_data[0];
      end
      if (register_address == REG_LINES && write_data >= 32'd16
          && write_data <= 32'(MAX_LINES)) begin
        lines <= write_data[11:0];
      end
    end
  end

  always_ff @(posedge write_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < PLANES; p++) begin
        plane_level[p] <= plane_level_reset(p);
      end
    end else if (register_space) begin
      for (int p = 0; p < PLANES; p++) begin
        if (register_address == REG_PLANE_LEVEL + 7'(p)) begin
          plane_level[p] <= write_data[5:0];
        end
      end
    end
  end

  always_ff @(posedge write_clock or negedge rst_n) begin
    if (!rst_n) begin
      curve <= '{default: '0};
      xtalk <= '{default: '0};
    end else if (register_space) begin
      for (int i = 0; i < CURVE_ENTRIES; i++) begin
        if (register_address == REG_CURVE + 7'(i)) begin
          curve[i] <= write_data[7:0];
        end
      end
      for (int i = 0; i < XTALK_ENTRIES; i++) begin
        if (register_address == REG_XTALK + 7'(i)) begin
          xtalk[i] <= write_data[15:0];
        end
      end
    end
  end

  // Select the register being copied
  always_comb begin
    read_value = '0;
    if (copy_address == REG_CTRL) begin
      read_value = {15'd0, control};
    end else if (copy_address == REG_LINES) begin
      read_value = {4'd0, lines};
    end
    for (int p = 0; p < PLANES; p++) begin
      if (copy_address == REG_PLANE_LEVEL + 7'(p)) begin
        read_value = {10'd0, plane_level[p]};
      end
    end
    for (int i = 0; i < CURVE_ENTRIES; i++) begin
      if (copy_address == REG_CURVE + 7'(i)) begin
        read_value = {8'd0, curve[i]};
      end
    end
    for (int i = 0; i < XTALK_ENTRIES; i++) begin
      if (copy_address == REG_XTALK + 7'(i)) begin
        read_value = xtalk[i];
      end
    end
  end

  // Copy every register to the stripes, then let seq_ready settle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_busy <= 1'b0;
      copy_issue <= 1'b0;
      copy_done <= 1'b0;
      copy_address <= '0;
      settle <= '0;
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= 1'b0;
      if (!copy_busy) begin
        if (copy_request && !copy_done && !config_busy) begin
          copy_busy <= 1'b1;
          copy_issue <= 1'b1;
          copy_address <= REG_CTRL;
        end
      end else if (copy_issue) begin
        cfg_valid <= 1'b1;
        if (copy_address == LAST_PLANE) begin
          copy_address <= REG_CURVE;
        end else begin
          copy_address <= copy_address + 1'b1;
        end
        if (copy_address == LAST_ADDRESS) begin
          copy_issue <= 1'b0;
          settle <= 3'(SETTLE_CYCLES);
        end
      end else begin
        settle <= settle - 1'b1;
        if (settle == 3'd1) begin
          copy_busy <= 1'b0;
          copy_done <= 1'b1;
        end
      end

      // A write or a frame start makes the copy stale
      if (write_valid || frame_start) begin
        copy_done <= 1'b0;
      end
    end
  end

  // Clock the broadcast word only while the copy issues
  dmu_clock_gate u_copy_gate (
    .clk(clk),
    .enable((copy_busy && copy_issue) || !rst_n),
    .scan_en(scan_en),
    .gclk(copy_clock)
  );

  always_ff @(posedge copy_clock or negedge rst_n) begin
    if (!rst_n) begin
      cfg_addr <= '0;
      cfg_data <= '0;
    end else begin
      cfg_addr <= copy_address;
      cfg_data <= read_value;
    end
  end

endmodule

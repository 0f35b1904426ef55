// Active configuration registers of a stripe
//
// Written over the cfg_ bus by the top's frame-start copy (register map of
// the interface page). Each register with its own write enable is clocked
// through its own clock gate, so that its flip-flops need no hold
// multiplexer; the gated clocks also run during reset, so that the reset
// values hold even where no reset edge is seen. The top writes them only outside a frame with the pipeline
// empty, so the datapath reads them without a copy.
module dmu_stripe_cfg
  import dmu_pkg::*;
(
  input  logic                        clk,
  input  logic                        core_clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // configuration port
  input  logic                        cfg_valid,
  input  logic [6:0]                  cfg_addr,
  input  logic [15:0]                 cfg_data,

  // a write is in the pin registers
  output logic                        write_pending,

  // active registers
  output logic                        correction_enable,
  output logic [11:0]                 lines,
  output logic [PLANES-1:0][5:0]      plane_level,
  output logic [63:0][7:0]            curve,
  output logic [2:0][7:0][15:0]       xtalk
);

  logic        valid_q;
  logic [6:0]  addr_q;
  logic [15:0] data_q;

  // pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      addr_q <= '0;
      data_q <= '0;
    end else begin
      valid_q <= cfg_valid;
      addr_q <= cfg_addr;
      data_q <= cfg_data;
    end
  end

  assign write_pending = valid_q;

  // CTRL: one bit, a plain enable
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      correction_enable <= 1'b0;
    end else if (valid_q && addr_q == REG_CTRL) begin
      correction_enable <= data_q[0];
    end
  end

  // LINES: writes outside 16 to 2800 change nothing
  logic lines_write;
  logic lines_clock;
  assign lines_write = valid_q && addr_q == REG_LINES && data_q >= 16'd16 && data_q <= 16'(MAX_LINES);

  dmu_clock_gate u_lines_gate (
    .clk(core_clk),
    .enable(lines_write || !rst_n),
    .scan_en(scan_en),
    .gclk(lines_clock)
  );

  always_ff @(posedge lines_clock or negedge rst_n) begin
    if (!rst_n) begin
      lines <= 12'(MAX_LINES);
    end else begin
      lines <= data_q[11:0];
    end
  end

  for (genvar p = 0; p < PLANES; p++) begin : g_plane_level
    logic       level_clock;
    logic [5:0] level_q;
    dmu_clock_gate u_gate (
      .clk(core_clk),
      .enable((valid_q && addr_q == REG_PLANE_LEVEL + 7'(p)) || !rst_n),
      .scan_en(scan_en),
      .gclk(level_clock)
    );
    always_ff @(posedge level_clock or negedge rst_n) begin
      if (!rst_n) begin
        level_q <= plane_level_reset(p);
      end else begin
        level_q <= data_q[5:0];
      end
    end
    assign plane_level[p] = level_q;
  end

  // CURVE[i]
  for (genvar i = 0; i < 64; i++) begin : g_curve
    logic       curve_clock;
    logic [7:0] curve_q;
    dmu_clock_gate u_gate (
      .clk(core_clk),
      .enable((valid_q && addr_q == REG_CURVE + 7'(i)) || !rst_n),
      .scan_en(scan_en),
      .gclk(curve_clock)
    );
    always_ff @(posedge curve_clock or negedge rst_n) begin
      if (!rst_n) begin
        curve_q <= '0;
      end else begin
        curve_q <= data_q[7:0];
      end
    end
    assign curve[i] = curve_q;
  end

  // XTALK[c][n] at 0x50 + 8c + n
  for (genvar c = 0; c < 3; c++) begin : g_xtalk_channel
    for (genvar n = 0; n < 8; n++) begin : g_xtalk_band
      logic        xtalk_clock;
      logic [15:0] xtalk_q;
      dmu_clock_gate u_gate (
        .clk(core_clk),
        .enable((valid_q && addr_q == REG_XTALK + 7'(8 * c + n)) || !rst_n),
        .scan_en(scan_en),
        .gclk(xtalk_clock)
      );
      always_ff @(posedge xtalk_clock or negedge rst_n) begin
        if (!rst_n) begin
          xtalk_q <= '0;
        end else begin
          xtalk_q <= data_q;
        end
      end
      assign xtalk[c][n] = xtalk_q;
    end
  end

endmodule

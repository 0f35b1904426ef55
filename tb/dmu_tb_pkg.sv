// Demura testbench package
`timescale 1ns/1ps

package dmu_tb_pkg;

  // The heavier functions carry Verilator's no_inline_task mark. Inlined into
  // the run sequences and unrolled, they made the build take minutes.

  // Sizes
  localparam int PLANES = 4;
  localparam int STRIPES = 4;
  localparam int STRIPE_WIDTH = 320;
  localparam int NODE_COLUMNS = 41;
  localparam int ROW_WORDS = NODE_COLUMNS * PLANES;
  localparam int MIN_LINES = 16;
  localparam int MAX_LINES = 2800;

  // Cycles from acceptance to output for a pixel that is not held
  localparam int LATENCY = 12;

  // Stream packet types
  localparam logic [3:0] TYPE_CONFIG = 4'd1;
  localparam logic [3:0] TYPE_ROW = 4'd2;

  // Register addresses
  localparam int ADDR_CTRL = 'h00;
  localparam int ADDR_LINES = 'h01;
  localparam int ADDR_PLANE_LEVEL = 'h02;
  localparam int ADDR_CURVE = 'h10;
  localparam int ADDR_XTALK = 'h50;
  localparam int CONFIG_SPAN = 'h68;

  // TAP instructions and data registers
  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_MBIST_START = 4'h2;
  localparam logic [3:0] IR_MBIST_RESULT = 4'h3;
  localparam logic [3:0] IR_STATUS = 4'h4;
  localparam logic [3:0] IR_BYPASS = 4'hF;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;
  localparam logic [3:0] BYPASS_OPCODES [8] = '{IR_BYPASS, 4'h0, 4'h5, 4'h6, 4'h7, 4'h9, 4'hC, 4'hE};
  localparam logic [31:0] IDCODE_VALUE = 32'h1D3A_0001;
  localparam int MBIST_RESULT_BITS = 110;
  localparam int STATUS_BITS = 72;
  localparam int SRAMS = 12;

  // BIST run length: March C- makes 10 accesses to each of 256 words, one a
  // cycle, and a run takes about 2,600 cycles
  localparam int MARCH_OPERATIONS = 10 * 256;
  localparam int MBIST_CYCLES_MAX = 2700;

  // Shadow register set
  typedef struct packed {
    logic enable;
    logic [11:0] lines;
    logic [PLANES-1:0][5:0] plane_level;
    logic [63:0][7:0] curve;
    logic [2:0][7:0][15:0] xtalk;
  } dmu_config_t;

  // Four nodes around a pixel: [row][column][plane]
  typedef logic [1:0][1:0][PLANES-1:0][29:0] node_square_t;

  // Register values after rst_n
  function automatic dmu_config_t config_reset();
    /*verilator no_inline_task*/
    dmu_config_t cfg;
    cfg = '0;
    cfg.lines = 12'(MAX_LINES);
    cfg.plane_level[0] = 6'd0;
    cfg.plane_level[1] = 6'd21;
    cfg.plane_level[2] = 6'd42;
    cfg.plane_level[3] = 6'd63;
    return cfg;
  endfunction

  // One register write; a missing register or a value out of range changes nothing
  function automatic dmu_config_t config_write(dmu_config_t cfg, int addr, logic [31:0] value);
    /*verilator no_inline_task*/
    dmu_config_t result;
    result = cfg;
    if (addr == ADDR_CTRL) begin
      result.enable = value[0];
    end else if (addr == ADDR_LINES) begin
      if (value >= MIN_LINES && value <= MAX_LINES)
        result.lines = value[11:0];
    end else if (addr >= ADDR_PLANE_LEVEL && addr < ADDR_PLANE_LEVEL + PLANES) begin
      result.plane_level[addr - ADDR_PLANE_LEVEL] = value[5:0];
    end else if (addr >= ADDR_CURVE && addr < ADDR_CURVE + 64) begin
      result.curve[addr - ADDR_CURVE] = value[7:0];
    end else if (addr >= ADDR_XTALK && addr < ADDR_XTALK + 24) begin
      result.xtalk[(addr - ADDR_XTALK) / 8][(addr - ADDR_XTALK) % 8] = value[15:0];
    end
    return result;
  endfunction

  // Register value as a host sends it
  function automatic logic [31:0] config_value(dmu_config_t cfg, int addr);
    /*verilator no_inline_task*/
    logic [31:0] value;
    value = '0;
    if (addr == ADDR_CTRL)
      value[0] = cfg.enable;
    else if (addr == ADDR_LINES)
      value[11:0] = cfg.lines;
    else if (addr >= ADDR_PLANE_LEVEL && addr < ADDR_PLANE_LEVEL + PLANES)
      value[5:0] = cfg.plane_level[addr - ADDR_PLANE_LEVEL];
    else if (addr >= ADDR_CURVE && addr < ADDR_CURVE + 64)
      value[7:0] = cfg.curve[addr - ADDR_CURVE];
    else if (addr >= ADDR_XTALK && addr < ADDR_XTALK + 24)
      value[15:0] = cfg.xtalk[(addr - ADDR_XTALK) / 8][(addr - ADDR_XTALK) % 8];
    return value;
  endfunction

  // Packet headers
  function automatic logic [31:0] config_header(int addr, int count);
    return {TYPE_CONFIG, 8'(count), 12'd0, 8'(addr)};
  endfunction

  function automatic logic [31:0] row_header(int stripe, int row);
    return {TYPE_ROW, 2'(stripe), 17'd0, 9'(row)};
  endfunction

  // Node rows of a frame: 0 to ceil(LINES/8)
  function automatic int last_row(int lines);
    return (lines + 7) / 8;
  endfunction

  // Channel c of a pixel or node word: 0 R, 1 G, 2 B
  function automatic int channel_value(logic [29:0] word, int channel);
    return int'(word[29 - 10 * channel -: 10]);
  endfunction

  function automatic int node_offset(logic [29:0] word, int channel);
    logic signed [9:0] field;
    field = word[29 - 10 * channel -: 10];
    return int'(field);
  endfunction

  // Bilinear interpolation of one plane, in 1/256 code
  function automatic int plane_offset(node_square_t nodes, int channel, int plane, int fx, int fy);
    /*verilator no_inline_task*/
    int upper;
    int lower;
    upper = node_offset(nodes[0][0][plane], channel) * (8 - fx) + node_offset(nodes[0][1][plane], channel) * fx;
    lower = node_offset(nodes[1][0][plane], channel) * (8 - fx) + node_offset(nodes[1][1][plane], channel) * fx;
    return upper * (8 - fy) + lower * fy;
  endfunction

  // Plane select and gray blend, in 1/64 code
  function automatic int blended_offset(dmu_config_t cfg, node_square_t nodes, int channel, int gray, int fx, int fy);
    /*verilator no_inline_task*/
    int level;
    int count;
    int lo;
    int hi;
    int weight;
    int sum;
    level = gray >> 4;
    count = 0;
    for (int p = 0; p < PLANES; p++)
      if (level >= int'(cfg.plane_level[p]))
        count++;
    if (count == 0) begin
      lo = 0;
      hi = 0;
    end else if (count == PLANES) begin
      lo = PLANES - 1;
      hi = PLANES - 1;
    end else begin
      lo = count - 1;
      hi = count;
    end
    weight = int'(cfg.curve[level]);
    sum = plane_offset(nodes, channel, lo, fx, fy) * (256 - weight) + plane_offset(nodes, channel, hi, fx, fy) * weight;
    return (sum + 512) >>> 10;
  endfunction

  // Corrected pixel at (x, y) of its stripe
  function automatic logic [29:0] reference_pixel(dmu_config_t cfg, node_square_t nodes, logic [29:0] pixel, int x, int y);
    /*verilator no_inline_task*/
    int gray [3];
    int blend [3];
    int fx;
    int fy;
    logic [29:0] result;
    if (!cfg.enable)
      return pixel;
    fx = x & 7;
    fy = y & 7;
    for (int c = 0; c < 3; c++) begin
      gray[c] = channel_value(pixel, c);
      blend[c] = blended_offset(cfg, nodes, c, gray[c], fx, fy);
    end
    for (int c = 0; c < 3; c++) begin
      logic [15:0] coefficients;
      logic signed [7:0] k1;
      logic signed [7:0] k2;
      int first;
      int second;
      int mix;
      int value;
      coefficients = cfg.xtalk[c][gray[c] >> 7];
      k1 = coefficients[7:0];
      k2 = coefficients[15:8];
      first = (c == 0) ? 1 : 0;
      second = (c == 2) ? 1 : 2;
      mix = 128 * blend[c] + int'(k1) * blend[first] + int'(k2) * blend[second];
      value = gray[c] + ((mix + 4096) >>> 13);
      if (value < 0)
        value = 0;
      if (value > 1023)
        value = 1023;
      result[29 - 10 * c -: 10] = 10'(value);
    end
    return result;
  endfunction

  // Integer hash for node data and pixel values
  function automatic logic [31:0] mix32(logic [31:0] value);
    /*verilator no_inline_task*/
    logic [31:0] h;
    h = value;
    h = h ^ (h >> 16);
    h = h * 32'h85eb_ca6b;
    h = h ^ (h >> 13);
    h = h * 32'hc2b2_ae35;
    h = h ^ (h >> 16);
    return h;
  endfunction

  // Hash of four integers
  function automatic logic [31:0] hash4(int a, int b, int c, int d);
    /*verilator no_inline_task*/
    return mix32(mix32(mix32(mix32(32'(a)) ^ 32'(b)) ^ 32'(c)) ^ 32'(d));
  endfunction

  // Node data and pixels drawn from a seed
  function automatic logic [29:0] node_word(int seed, int stripe, int row, int column, int plane);
    /*verilator no_inline_task*/
    logic [31:0] h;
    h = hash4(seed, stripe * 512 + row, column, plane);
    return h[29:0];
  endfunction

  function automatic logic [29:0] pixel_word(int seed, int stripe, int index);
    /*verilator no_inline_task*/
    logic [31:0] h;
    h = hash4(seed, stripe + 16, index, 'h5a5);
    return h[29:0];
  endfunction

  function automatic node_square_t node_square(int seed, int stripe, int x, int y);
    /*verilator no_inline_task*/
    node_square_t nodes;
    for (int i = 0; i < 2; i++)
      for (int j = 0; j < 2; j++)
        for (int p = 0; p < PLANES; p++)
          nodes[i][j][p] = node_word(seed, stripe, (y >> 3) + i, (x >> 3) + j, p);
    return nodes;
  endfunction

  // Random register set with ascending plane levels
  function automatic dmu_config_t random_config(int seed, bit enable, int lines);
    /*verilator no_inline_task*/
    dmu_config_t cfg;
    int level;
    cfg = config_reset();
    cfg.enable = enable;
    cfg.lines = 12'(lines);
    level = int'(hash4(seed, 1, 0, 0) % 6);
    for (int p = 0; p < PLANES; p++) begin
      cfg.plane_level[p] = 6'(level);
      level += 8 + int'(hash4(seed, 2, p, 0) % 5);
    end
    for (int i = 0; i < 64; i++)
      cfg.curve[i] = 8'(hash4(seed, 3, i, 0));
    for (int c = 0; c < 3; c++)
      for (int n = 0; n < 8; n++)
        cfg.xtalk[c][n] = 16'(hash4(seed, 4, c, n));
    return cfg;
  endfunction

  // What a frame is checked against
  typedef struct {
    dmu_config_t cfg;
    int node_seed;
    int vectors;
  } plan_t;

  // Set once the power-on reset has acted. A netlist starts at random
  // values, so no port is judged before then.
  bit checking = 1'b0;

  // Failure count; the first failures print a BENCH FAIL line each
  int unsigned failures = 0;
  localparam int FAILURES_SHOWN = 30;

  function automatic void fail(string message);
    failures++;
    if (failures <= FAILURES_SHOWN)
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

endpackage

// Elephantgrass-DMU sizes
package dmu_pkg;

  // calibration planes and node grid
  localparam int PLANES = 4;
  localparam int NODE_COLUMNS = 41;
  localparam int ROW_WORDS = NODE_COLUMNS * PLANES;
  localparam int STRIPE_WIDTH = 320;
  localparam int BLOCKS = STRIPE_WIDTH / 8;
  localparam int MAX_LINES = 2800;

  // node cache
  localparam int CACHE_SLOTS = 4;

  // register addresses
  localparam logic [6:0] REG_CTRL = 7'h00;
  localparam logic [6:0] REG_LINES = 7'h01;
  localparam logic [6:0] REG_PLANE_LEVEL = 7'h02;
  localparam logic [6:0] REG_CURVE = 7'h10;
  localparam logic [6:0] REG_XTALK = 7'h50;

  localparam int PIPELINE_LATENCY = 12;

  // plane gray levels after reset, spread evenly over gray[9:4]
  function automatic logic [5:0] plane_level_reset(input int plane);
    return 6'((63 * plane) / (PLANES - 1));
  endfunction

endpackage

package xbar_pkg;

  localparam int PORTS = 32;
  localparam int BANKS = 32;
  localparam int LANES = 8;
  localparam int ADDR_WIDTH = 14;
  localparam int PHASE_WIDTH = 5;
  localparam int STAGING_DEPTH = 11;

  // derived sizes
  localparam int LANE_BITS = 8;
  localparam int TILE_BITS = PORTS * LANE_BITS;
  localparam int CELL_WORDS = BANKS;
  localparam int POINTER_WIDTH = $clog2(STAGING_DEPTH);
  localparam int OCCUPANCY_WIDTH = $clog2(STAGING_DEPTH + 1);
  localparam int COUNT_WIDTH = $clog2(CELL_WORDS + 1);
  localparam int EVENT_WIDTH = $clog2(PORTS + 1);
  localparam int REGISTER_WIDTH = 16;
  localparam logic [REGISTER_WIDTH-1:0] IDENTIFICATION = REGISTER_WIDTH'(16'h5800 + STAGING_DEPTH);

endpackage

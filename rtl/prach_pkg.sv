package prach_pkg;

  // sizing
  localparam int CARRIERS_PER_LANE = 2;
  localparam int LANES = 4;
  localparam int CARRIERS = LANES * CARRIERS_PER_LANE;
  localparam int CARRIER_BITS = 4;
  localparam int INDEX_BITS = 2;

  // scan chains
  localparam int LANE_CHAINS = 4;
  localparam int TOP_CHAINS = 4;
  localparam int SCAN_CHAINS = LANES * LANE_CHAINS + TOP_CHAINS;

  // occasion geometry
  localparam int SYMBOL_SAMPLES = 256;
  localparam int PARK_LIMIT = 128;
  localparam int BINS = 139;
  localparam int FIRST_BIN = 187;

  // AHB register map, byte addresses
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_PARAMS = 12'h004;
  localparam logic [11:0] REG_TURNAROUND = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam logic [11:0] REG_MISSED = 12'h014;
  localparam logic [11:0] REG_ABORTED = 12'h018;
  localparam logic [11:0] REG_DROPPED_BASE = 12'h020;
  localparam logic [11:0] REG_CARRIER_BASE = 12'h100;
  localparam int CARRIER_STRIDE = 32;
  localparam logic [31:0] ID_VALUE = 32'h5052_4143;

endpackage

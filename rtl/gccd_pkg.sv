package gccd_pkg;

  // Decoder units per lane, set from the first synthesis
  localparam int D = 1;

  localparam int LANES = 4;
  localparam int LINE_BITS = 128;
  localparam int LINES = 128;
  localparam int TILE_BITS = 32;
  localparam int TILES = 4;
  localparam int BANKS = 4;
  localparam int SLOTS = 2;

  localparam int LANE_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = 2;
  localparam int SCAN_CHAINS = LANES * LANE_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // Outer Reed-Solomon strengths
  localparam int RS_T3 = 3;
  localparam int RS_T5 = 2;

  // Fixed latencies of the BCH units, which the lane's row delay line follows
  localparam int BCH_SYNDROME_LATENCY = 2;
  localparam int BCH_DECODER_LATENCY = 7;

  localparam int CORRECTED_BITS = 10;
  localparam int LANE_STATUS_BITS = CORRECTED_BITS + 1;

  localparam logic [15:0] ID_CODE = 16'h6CCD;
  localparam logic [7:0] ID_VERSION = 8'h01;

endpackage

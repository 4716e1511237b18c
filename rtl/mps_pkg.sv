// Cleome-MPS shared parameters

package mps_pkg;

  // Lanes per partition: 24, 32, 40 or 48
  localparam int LANES = 32;
  localparam int PARTS = 4;

  // Delay-line stage
  localparam int SAMPLE_W = 32;
  localparam int TAG_W = 2;
  localparam logic [1:0] TAG_IDLE = 2'd0;
  localparam logic [1:0] TAG_CHIP = 2'd1;
  localparam logic [1:0] TAG_ROUND = 2'd2;
  localparam logic [1:0] TAG_PASS = 2'd3;

  // Datapath widths
  localparam int ACC_W = 15;
  localparam int ENERGY_W = 24;
  localparam int BIN_W = 10;
  localparam int BINS = 1024;
  localparam int OFFSET_W = 18;
  localparam int LIST_DEPTH = 8;
  localparam int CAND_W = BIN_W + ENERGY_W;

  // Code generator
  localparam int LFSR_W = 25;
  localparam int CODE_INDEX_W = 16;
  localparam int FRAME_CHIPS = 38400;

  // Sample buffer and counters
  localparam int BUFFER_CHIPS = 4096;
  localparam int COUNT_W = 24;
  localparam int STAMP_W = 24;

  // Scan
  localparam int SCAN_CHAINS = 8;

  // Partition candidate port commands
  localparam logic [1:0] CL_NONE = 2'd0;
  localparam logic [1:0] CL_LIST = 2'd1;
  localparam logic [1:0] CL_PROFILE = 2'd2;
  localparam int CL_LATENCY = 3;

endpackage

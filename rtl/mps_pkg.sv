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

  // Path table and the job record kept in its spare bits
  localparam int SLOTS = 32;
  localparam int SLOT_W = 5;
  localparam int PATHS = 8;
  localparam int PASSES_W = 5;
  localparam int RECORD_W = 90;
  localparam int RECORD_THRESHOLD = 0;
  localparam int RECORD_SEPARATION = 24;
  localparam int RECORD_FINGERS = 32;
  localparam int RECORD_PASSES = 36;
  localparam int RECORD_PROFILE = 41;
  localparam int RECORD_FIRST = 42;
  localparam int RECORD_LAST = 66;
  localparam int CHUNK_W = 20;

  // Jobs in flight at the top, sized for 64-chip jobs back to back
  // A path set is in use for about 3 x LANES + 19 cycles, from the first
  // answer of u_part0 to its last write, and a job record for about
  // 4 x LANES + 99 cycles, from the job's start to that write. The sizes
  // below add 6 and 24 cycles of margin.
  localparam int PATH_SETS = (3 * LANES + 25) / 64 + 1;
  localparam int JOB_RECORDS = (4 * LANES + 123) / 64 + 1;

  // Report types
  localparam logic [3:0] REPORT_PATH = 4'd1;
  localparam logic [3:0] REPORT_END = 4'd2;
  localparam logic [3:0] REPORT_ERROR = 4'd3;
  localparam logic [3:0] REPORT_PROFILE = 4'd4;

endpackage

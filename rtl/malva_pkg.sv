package malva_pkg;

  // sizing
  parameter int ROWS = 2;
  parameter int TILES = 8;
  parameter int QUERY_ROWS = TILES * ROWS;
  parameter int ROW_BITS = $clog2(QUERY_ROWS);
  parameter int SCORE_BEATS = QUERY_ROWS / 4;
  parameter int KEYS_PER_BLOCK = 64;
  parameter int CHUNKS = 16;
  parameter int BEATS_PER_ROW = 8;
  parameter int HEADS = 8;
  parameter int SLOTS = 64;

  // scan
  parameter int TILE_CHAINS = 4;
  parameter int TOP_CHAINS = 8;
  parameter int SCAN_CHAINS = TILES * TILE_CHAINS + TOP_CHAINS;

  // pipeline depths, in enabled cycles
  parameter int TILE_LATENCY = 12;
  parameter int ROW_STATS_LATENCY = 19;
  parameter int JOB_START_DELAY = ROW_STATS_LATENCY + 3;
  parameter int READY_AFTER_RESET = 3;
  parameter int OUTPUT_RESET_DELAY = 4;

  // first-beat TUSER fields
  parameter int USER_KIND_LSB = 0;
  parameter int USER_HEAD_LSB = 3;
  parameter int USER_SLOT_LSB = 6;
  parameter int USER_ROW_LSB = 12;
  parameter int USER_FLAG_BIT = 12;

  typedef enum logic [2:0] {
    KIND_NEXT = 3'd0,
    KIND_QUERY = 3'd1,
    KIND_KEY = 3'd2,
    KIND_GAIN = 3'd3,
    KIND_ROTATION = 3'd4,
    KIND_HEAD = 3'd5
  } kind_t;

  // special values
  parameter logic [15:0] BF16_NAN = 16'h7fc0;
  parameter logic [31:0] FP32_NAN = 32'h7fc00000;

endpackage

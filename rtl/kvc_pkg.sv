// Shared sizes and encodings of the key-value cache
package kvc_pkg;

  // Request fields
  localparam int KEY_W = 128;
  localparam int VALUE_W = 256;
  localparam int VERSION_W = 16;
  localparam int TAG_W = 16;
  localparam int LEN_W = 6;
  localparam int OP_W = 2;

  // Op bits
  localparam int OP_SET_BIT = 0;
  localparam int OP_NOCOUNT_BIT = 1;

  // Cache geometry
  localparam int SLICES = 4;
  localparam int SLICE_W = 2;
  localparam int SET_W = 8;
  localparam int SETS = 256;
  localparam int META_W = 32;

  // Write buffer: the credit loop needs at least 7 entries at a SET every second request
  localparam int WB_DEPTH = 8;
  localparam int WB_COUNT_W = 4;

  // Top-level queues
  localparam int RSP_DEPTH = 12;
  localparam int PRM_DEPTH = 8;
  localparam int RECENT_DEPTH = 8;

  // Sketch geometry
  localparam int ROWS = 4;
  localparam int ROW_INDEX_W = 10;
  localparam int BANK_WORDS = 128;
  localparam int WORD_ADDR_W = 7;
  localparam int COUNTER_W = 16;
  localparam int SKETCH_WORD_W = 64;

  // Cycles a bank operation or drain may wait before asking for a bubble
  localparam int BANK_WAIT_LIMIT = 16;

  // Scan chains
  localparam int SLICE_SCAN_CHAINS = 16;
  localparam int TOP_OWN_SCAN_CHAINS = 32;
  localparam int TOP_SCAN_CHAINS = SLICES * SLICE_SCAN_CHAINS + TOP_OWN_SCAN_CHAINS;

endpackage

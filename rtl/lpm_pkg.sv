// Burlap-LPM shared constants

package lpm_pkg;

  // key split
  localparam int STRIDE = 7;
  localparam int ROOT_BITS = 12;
  localparam int TILES = 4;
  localparam int LEAF_BITS = 64 - ROOT_BITS - TILES * STRIDE;
  localparam int CHUNKS = 1 << STRIDE;

  // request opcodes
  localparam logic [2:0] OP_LOOKUP = 3'd1;
  localparam logic [2:0] OP_WRITE = 3'd2;

  // write targets
  localparam logic [2:0] TARGET_ROOT = 3'd0;
  localparam logic [2:0] TARGET_TILE0 = 3'd1;
  localparam logic [2:0] TARGET_LEAF = 3'd5;
  localparam logic [2:0] TARGET_RESULT = 3'd6;

  // node formats
  localparam logic [2:0] FMT_NONE = 3'd0;
  localparam logic [2:0] FMT_DENSE = 3'd1;
  localparam logic [2:0] FMT_BITMAP = 3'd2;
  localparam logic [2:0] FMT_KEYLIST = 3'd3;
  localparam logic [2:0] FMT_SKIP = 3'd4;

  // table sizes
  localparam int NODE_LINE_BITS = 512;
  localparam int NODE_LINE_ADDR_BITS = 9;
  localparam int LEAF_LINE_BITS = 1024;
  localparam int LEAF_LINE_ADDR_BITS = 8;
  localparam int LEAF_ENTRIES = 16;
  localparam int KEYLIST_ENTRIES = 20;
  localparam int RESULT_INDEX_BITS = 13;

  // hop bus
  localparam int HOP_DATA_BITS = 88;

endpackage

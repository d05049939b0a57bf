// Shared sizes and encodings of the decompression engine.
package zdec_pkg;

  // SIZES
  localparam int HIST_BYTES = 8192;
  localparam int WORD_ADDR_BITS = 10;   // 8-byte words in an 8 KiB buffer
  localparam int BYTE_ADDR_BITS = 13;
  localparam int BLOCK_SIZE_BITS = 14;  // 0 to 8192 bytes
  localparam int FRAME_ID_BITS = 8;

  // UNIT KINDS ON THE BLOCK PORT
  localparam logic [2:0] UNIT_COMPRESSED = 3'd0;
  localparam logic [2:0] UNIT_RAW = 3'd1;
  localparam logic [2:0] UNIT_RLE = 3'd2;
  localparam logic [2:0] UNIT_PASS = 3'd3;
  localparam logic [2:0] UNIT_ABORT = 3'd4;

  // PACKET KINDS ON M_AXIS_TUSER
  localparam logic [1:0] PKT_DECODED = 2'd0;
  localparam logic [1:0] PKT_SKIPPABLE = 2'd1;
  localparam logic [1:0] PKT_SOFTWARE = 2'd2;

  // STATUS CODES
  localparam logic [3:0] STATUS_OK = 4'd0;
  localparam logic [3:0] STATUS_CHECKSUM = 4'd1;
  localparam logic [3:0] STATUS_CORRUPT = 4'd2;
  localparam logic [3:0] STATUS_TRUNCATED = 4'd3;
  localparam logic [3:0] STATUS_SKIPPABLE = 4'd4;
  localparam logic [3:0] STATUS_SOFTWARE = 4'd5;
  localparam logic [3:0] STATUS_UNKNOWN = 4'd6;

endpackage

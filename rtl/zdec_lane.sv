// Decoder lane: receives one unit at a time, decodes it against its history and returns its bytes.
module zdec_lane
  import zdec_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,              // synchronized core reset, registered here again
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  // BLOCK PORT
  input  logic        blk_valid,
  output logic        blk_ready,
  input  logic [63:0] blk_data,
  input  logic [3:0]  blk_bytes,          // 0 to 8, from byte 0
  input  logic        blk_end,            // last beat of the unit
  input  logic [2:0]  blk_kind,
  input  logic        blk_first,          // first unit of its frame
  input  logic        blk_last,           // last unit of its frame
  input  logic [7:0]  blk_frame,
  input  logic [13:0] blk_size,           // regenerated size of an RLE block

  // RING IN, FROM THE PREVIOUS LANE
  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  input  logic [63:0] ring_in_data,
  input  logic [2:0]  ring_in_kind,

  // RING OUT, TO THE NEXT LANE
  output logic        ring_out_valid,
  input  logic        ring_out_ready,
  output logic [63:0] ring_out_data,
  output logic [2:0]  ring_out_kind,

  // OUTPUT PORT, TO THE MERGE
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic [3:0]  out_bytes,          // 0 to 8, from byte 0
  output logic        out_end,            // last beat of the unit
  output logic        out_error,          // with out_end: the unit is corrupt or killed

  // PERFORMANCE COUNTERS
  output logic [31:0] stat_units,
  output logic [31:0] stat_huf_lookups,
  output logic [31:0] stat_huf_cycles,
  output logic [31:0] stat_exec_cycles
);

endmodule

// Beat kinds of the ring between lanes.
package zdec_ring_pkg;

  localparam logic [2:0] RING_HUFFMAN_HEAD = 3'd0;
  localparam logic [2:0] RING_STATE_DATA = 3'd1;
  localparam logic [2:0] RING_TAIL = 3'd3;
  localparam logic [2:0] RING_OFFSETS = 3'd4;
  localparam logic [2:0] RING_INFO = 3'd5;
  localparam logic [2:0] RING_KILL = 3'd6;
  localparam logic [2:0] RING_FSE_HEAD = 3'd7;

endpackage

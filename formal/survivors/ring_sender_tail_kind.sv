// Unit kinds that bring the ring sender to TAIL_START.
module ring_sender_tail_kind
  import zdec_pkg::*;
(
  input logic       clk,
  input logic       rst_n,
  input logic       clear,
  input logic       enable,
  input logic       unit_error,
  input logic [2:0] kind,
  input logic       idle,
  input logic       sending,              // neither IDLE nor KILL nor FINISHED
  input logic       tail_start
);

  logic       init = 1'b1;
  logic       past_held;
  logic [2:0] past_kind;

  always_ff @(posedge clk) begin
    init <= 1'b0;
    past_held <= rst_n && !clear && (enable || !idle);
    past_kind <= kind;
  end

  // ASSUMPTIONS FROM THE LANE
  // kind is the block writer's descriptor, which the lane changes only in
  // UNIT_RECEIVE, before enable rises. unit_error includes every kind from
  // UNIT_ABORT up (zdec_lane.sv:441).
  always_comb begin
    if (init)
      assume (!rst_n);
    if (!init && past_held)
      assume (kind == past_kind);
    if (enable && kind >= UNIT_ABORT)
      assume (unit_error);
  end

  // TAIL_START ONLY FOR COMPRESSED, RAW AND RLE UNITS
  always_comb begin
    if (!init && tail_start)
      assert (kind inside {UNIT_COMPRESSED, UNIT_RAW, UNIT_RLE});
    if (!init && sending)
      assert (kind inside {UNIT_COMPRESSED, UNIT_RAW, UNIT_RLE});
  end

endmodule

bind zdec_ring_sender ring_sender_tail_kind u_tail_kind (
  .clk        (clk),
  .rst_n      (rst_n),
  .clear      (clear),
  .enable     (enable),
  .unit_error (unit_error),
  .kind       (kind),
  .idle       (state == IDLE),
  .sending    (!(state inside {IDLE, KILL, FINISHED})),
  .tail_start (state == TAIL_START)
);

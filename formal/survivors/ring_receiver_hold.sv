// Flags and window base of the ring receiver between its clears.
module ring_receiver_hold
  import zdec_ring_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic        clear,
  input logic        ring_valid,
  input logic        ring_ready,
  input logic [2:0]  ring_kind,
  input logic        hist_req,
  input logic        busy,
  input logic        done,
  input logic        killed,
  input logic        info_valid,
  input logic [12:0] base
);

  logic        init = 1'b1;
  logic        reset_seen = 1'b0;
  logic        past_quiet;                // last edge had neither reset nor clear
  logic        past_done;
  logic        past_hist_req;
  logic        past_killed;
  logic        past_info_valid;
  logic [12:0] past_base;
  logic        info_taken;                // an info beat since the last clear

  always_ff @(posedge clk) begin
    init <= 1'b0;
    if (!rst_n)
      reset_seen <= 1'b1;
    past_quiet <= rst_n && !clear;
    past_done <= done;
    past_hist_req <= hist_req;
    past_killed <= killed;
    past_info_valid <= info_valid;
    past_base <= base;
    if (!rst_n || clear)
      info_taken <= 1'b0;
    else if (ring_valid && ring_ready && ring_kind == RING_INFO)
      info_taken <= 1'b1;
  end

  // the previous lane sends one info beat a unit
  always_comb begin
    if (init)
      assume (!rst_n);
    if (info_taken)
      assume (!(ring_valid && ring_kind == RING_INFO));
  end

  always_comb begin
    if (!init && reset_seen) begin
      assert (!hist_req || busy);
      assert (!info_valid || info_taken);
      if (!past_quiet)
        assert (!done && !killed && !info_valid);
      if (past_quiet) begin
        assert (!past_killed || killed);
        if (past_info_valid)
          assert (info_valid && base == past_base);
        assert (!past_done || done);
        if (past_done && !past_hist_req)
          assert (!hist_req);
      end
    end
  end

endmodule

bind zdec_ring_receiver ring_receiver_hold u_hold (
  .clk        (clk),
  .rst_n      (rst_n),
  .clear      (clear),
  .ring_valid (ring_valid),
  .ring_ready (ring_ready),
  .ring_kind  (ring_kind),
  .hist_req   (hist_req),
  .busy       (busy),
  .done       (handoff_done),
  .killed     (killed),
  .info_valid (info_valid),
  .base       (base)
);

// Flags of the literals decoder, checked by decoder_hold.
bind zdec_lit_decoder decoder_hold #(.REQUESTS_IN_BUSY (1'b0)) u_lit_hold (
  .clk       (clk),
  .rst_n     (rst_n),
  .start     (start),
  .busy      (busy),
  .done      (done),
  .hist_req  (hist_req),
  .error     (lit_error),
  .oversized (lit_oversized),
  .settled   (state == IDLE || state >= DEFER_NEXT)
);

// Size of the literals, held from done to the next start.
module lit_size_hold (
  input logic        clk,
  input logic        rst_n,
  input logic        start,
  input logic        done,
  input logic [13:0] lit_size,
  input logic        settled              // a state that can follow done
);

  logic        init = 1'b1;
  logic        reset_seen = 1'b0;
  logic        past_running;
  logic        past_start;
  logic        past_held;
  logic        done_seen;
  logic [13:0] past_size;

  always_ff @(posedge clk) begin
    init <= 1'b0;
    if (!rst_n)
      reset_seen <= 1'b1;
    past_running <= rst_n;
    past_start <= start;
    past_held <= done || done_seen;
    past_size <= lit_size;
    if (!rst_n || start)
      done_seen <= 1'b0;
    else if (done)
      done_seen <= 1'b1;
  end

  always_comb begin
    if (!init && reset_seen) begin
      assert (!done_seen || settled);
      if (past_running && past_held && !past_start)
        assert (lit_size == past_size);
    end
  end

endmodule

bind zdec_lit_decoder lit_size_hold u_size_hold (
  .clk      (clk),
  .rst_n    (rst_n),
  .start    (start),
  .done     (done),
  .lit_size (lit_size),
  .settled  (state == IDLE || state >= DEFER_NEXT)
);

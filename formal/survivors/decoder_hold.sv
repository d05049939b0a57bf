// Busy, done and error flags of the literals and sequences decoders between starts.
module decoder_hold #(
  parameter bit ERRORS_FROM_START = 1'b0, // errors held from the start, not from done
  parameter bit REQUESTS_IN_BUSY = 1'b1,  // a history request only while busy
  parameter bit BUSY_FROM_START = 1'b1    // busy rises only at a start
) (
  input logic clk,
  input logic rst_n,
  input logic start,
  input logic busy,
  input logic done,
  input logic hist_req,
  input logic error,
  input logic oversized,
  input logic settled                     // a state that can follow done
);

  logic init = 1'b1;
  logic reset_seen = 1'b0;
  logic past_running;
  logic past_start;
  logic past_busy;
  logic past_error;
  logic past_oversized;
  logic done_seen;                        // a done since the last start
  logic past_held;

  always_ff @(posedge clk) begin
    init <= 1'b0;
    if (!rst_n)
      reset_seen <= 1'b1;
    past_running <= rst_n;
    past_start <= start;
    past_busy <= busy;
    past_error <= error;
    past_oversized <= oversized;
    past_held <= ERRORS_FROM_START || done || done_seen;
    if (!rst_n || start)
      done_seen <= 1'b0;
    else if (done)
      done_seen <= 1'b1;
  end

  always_comb begin
    if (init)
      assume (!rst_n);
    if (!init && reset_seen) begin
      if (REQUESTS_IN_BUSY)
        assert (!hist_req || busy);
      assert (!done_seen || settled);
      if (!past_running)
        assert (!busy && !done);
      if (past_running) begin
        if (BUSY_FROM_START && !past_busy && !past_start)
          assert (!busy);
        if (done)
          assert (past_busy && !done_seen);
        if (past_held && !past_start) begin
          assert (!past_error || error);
          assert (!past_oversized || oversized);
        end
      end
    end
  end

endmodule

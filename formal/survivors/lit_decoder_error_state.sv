// Entropy state of a literals section that fails before its state is ready.
module lit_decoder_error_state (
  input logic clk,
  input logic rst_n,
  input logic start,
  input logic done,
  input logic lit_error,
  input logic huf_state_ready,
  input logic failed,
  input logic finished,
  input logic idle,                       // IDLE
  input logic defer_next                  // DEFER_NEXT
);

  logic init = 1'b1;
  logic failed_done;                      // a done with lit_error since the last start

  always_ff @(posedge clk) begin
    init <= 1'b0;
    if (!rst_n || start)
      failed_done <= 1'b0;
    else if (done && lit_error)
      failed_done <= 1'b1;
  end

  always_comb begin
    if (init)
      assume (!rst_n);
    if (!init) begin
      assert (!(done && lit_error) || huf_state_ready);
      assert (!failed_done || huf_state_ready);

      // induction helpers
      assert (!done || finished);
      assert (!done || idle || defer_next);
      assert (!(done && idle) || lit_error == failed);
      assert (!(done && defer_next) || !lit_error);
      assert (!failed_done || (failed && finished));
    end
  end

endmodule

bind zdec_lit_decoder lit_decoder_error_state u_error_state (
  .clk             (clk),
  .rst_n           (rst_n),
  .start           (start),
  .done            (done),
  .lit_error       (lit_error),
  .huf_state_ready (huf_state_ready),
  .failed          (failed),
  .finished        (finished),
  .idle            (state == IDLE),
  .defer_next      (state == DEFER_NEXT)
);

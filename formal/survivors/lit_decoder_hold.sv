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

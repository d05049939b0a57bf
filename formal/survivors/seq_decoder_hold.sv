// Flags of the sequences decoder, checked by decoder_hold.
bind zdec_seq_decoder decoder_hold #(.ERRORS_FROM_START (1'b1), .BUSY_FROM_START (1'b0)) u_seq_hold (
  .clk       (clk),
  .rst_n     (rst_n),
  .start     (start),
  .busy      (busy),
  .done      (done),
  .hist_req  (hist_req),
  .error     (seq_error),
  .oversized (seq_oversized),
  .settled   (state == S_IDLE)
);

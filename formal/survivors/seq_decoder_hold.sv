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

// Result of the resolve pass, held between starts.
module seq_resolve_hold (
  input logic clk,
  input logic rst_n,
  input logic start,
  input logic resolve_error
);

  logic init = 1'b1;
  logic reset_seen = 1'b0;
  logic past_running;
  logic past_start;
  logic past_resolve_error;

  always_ff @(posedge clk) begin
    init <= 1'b0;
    if (!rst_n)
      reset_seen <= 1'b1;
    past_running <= rst_n;
    past_start <= start;
    past_resolve_error <= resolve_error;
  end

  always_comb begin
    if (!init && reset_seen && past_running && !past_start)
      assert (!past_resolve_error || resolve_error);
  end

endmodule

bind zdec_seq_decoder seq_resolve_hold u_resolve_hold (
  .clk           (clk),
  .rst_n         (rst_n),
  .start         (start),
  .resolve_error (resolve_error)
);

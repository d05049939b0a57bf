// Start that clears the normalized counts before the weights decoder reads them.
module fse_weights_norm (
  input logic clk,
  input logic rst_n,
  input logic taken,                      // start taken in IDLE
  input logic reading,                    // CHECK, LOW_SYMBOLS or SPREAD
  input logic running                     // any state but IDLE
);

  logic init = 1'b1;
  logic cleared;                          // all 13 counts cleared since the reset

  always_ff @(posedge clk) begin
    init <= 1'b0;
    if (!rst_n)
      cleared <= 1'b0;
    else if (taken)
      cleared <= 1'b1;
  end

  always_comb begin
    if (init)
      assume (!rst_n);
    if (!init) begin
      assert (!reading || cleared);
      assert (!running || cleared);
    end
  end

endmodule

bind zdec_huf_fse_weights fse_weights_norm u_norm (
  .clk     (clk),
  .rst_n   (rst_n),
  .taken   (state == IDLE && start),
  .reading (state inside {CHECK, LOW_SYMBOLS, SPREAD}),
  .running (state != IDLE)
);

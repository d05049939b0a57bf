// Handshake flags of the port buffer after a reset edge.
module port_buffer_reset (
  input logic clk,
  input logic rst_n,
  input logic out_valid,
  input logic in_ready,
  input logic head_free
);

  logic init = 1'b1;
  logic past_reset;

  always_ff @(posedge clk) begin
    init <= 1'b0;
    past_reset <= !rst_n;
  end

  // The running branch clears skid_valid whenever head_free is high.
  always_comb begin
    if (!init && past_reset) begin
      assert (!out_valid);
      assert (!in_ready);
      assert (head_free);
    end
  end

endmodule

bind zdec_lane_port_buffer port_buffer_reset u_reset (
  .clk       (clk),
  .rst_n     (rst_n),
  .out_valid (out_valid),
  .in_ready  (in_ready),
  .head_free (head_free)
);

// The port buffer takes a beat whenever it holds fewer than two.
module port_buffer_ready (
  input logic clk,
  input logic rst_n,
  input logic in_valid,
  input logic in_ready,
  input logic out_valid,
  input logic out_ready
);

  logic       init = 1'b1;
  logic       reset_seen = 1'b0;
  logic       past_running;
  logic [1:0] held;

  // BEATS HELD, FROM THE PORTS
  always_ff @(posedge clk) begin
    init <= 1'b0;
    past_running <= rst_n;
    if (!rst_n)
      reset_seen <= 1'b1;
    if (!rst_n)
      held <= 2'd0;
    else
      held <= held + {1'b0, in_valid && in_ready} - {1'b0, out_valid && out_ready};
  end

  always_comb begin
    if (!init && reset_seen && past_running) begin
      assert (held <= 2'd2);
      assert (out_valid == (held != 2'd0));
      assert (in_ready == (held != 2'd2));
    end
  end

endmodule

bind zdec_lane_port_buffer port_buffer_ready u_ready (
  .clk       (clk),
  .rst_n     (rst_n),
  .in_valid  (in_valid),
  .in_ready  (in_ready),
  .out_valid (out_valid),
  .out_ready (out_ready)
);

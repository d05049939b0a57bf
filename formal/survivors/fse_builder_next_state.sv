// State that the FSE table builder takes after S_NEXT.
module fse_builder_next_state (
  input logic       clk,
  input logic       rst_n,
  input logic       in_next,
  input logic [3:0] state
);

  logic init = 1'b1;
  logic past_next;

  always_ff @(posedge clk) begin
    init <= 1'b0;
    past_next <= rst_n && in_next;
  end

  always_comb begin
    if (init)
      assume (!rst_n);
    if (!init && past_next)
      assert (!state[3]);
  end

endmodule

bind zdec_fse_builder fse_builder_next_state u_next_state (
  .clk     (clk),
  .rst_n   (rst_n),
  .in_next (state == S_NEXT),
  .state   (state)
);

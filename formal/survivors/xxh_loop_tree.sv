// Bit 0 of two adder inputs in stage B of the loop multiplier.
module xxh_loop_tree (
  input logic clk,
  input logic b_low,
  input logic c_low
);

  logic init = 1'b1;

  always_ff @(posedge clk)
    init <= 1'b0;

  // stage A has no reset, so its registers hold a product only from the first edge
  always_comb begin
    if (!init) begin
      assert (!b_low);
      assert (!c_low);
    end
  end

endmodule

bind zdec_xxh xxh_loop_tree u_loop_tree (
  .clk   (clk),
  .b_low (u_loop_mul.u_csa8.u_level_2b.b[0]),
  .c_low (u_loop_mul.u_csa8.u_level_2b.c[0])
);

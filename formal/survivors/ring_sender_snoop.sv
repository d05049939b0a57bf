// Word that the ring sender takes from the executor's write port.
module ring_sender_snoop (
  input logic        clk,
  input logic        rst_n,
  input logic        snoop_hit,
  input logic        snoop_take,
  input logic [63:0] snoop_data,
  input logic [63:0] exec_write_data
);

  logic        init = 1'b1;
  logic        past_hit;
  logic [63:0] past_write_data;

  always_ff @(posedge clk) begin
    init <= 1'b0;
    past_hit <= snoop_hit;
    past_write_data <= exec_write_data;
  end

  always_comb begin
    if (init)
      assume (!rst_n);
    if (!init && snoop_take) begin
      assert (past_hit);
      assert (snoop_data == past_write_data);
    end
  end

endmodule

bind zdec_ring_sender ring_sender_snoop u_snoop (
  .clk             (clk),
  .rst_n           (rst_n),
  .snoop_hit       (snoop_hit),
  .snoop_take      (snoop_take),
  .snoop_data      (snoop_data),
  .exec_write_data (exec_write_data)
);

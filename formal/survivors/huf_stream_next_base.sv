// Output base of the second stream that a Huffman stream engine uses.
module huf_stream_next_base (
  input logic        clk,
  input logic        rst_n,
  input logic        start,
  input logic        next_valid,
  input logic [13:0] next_out_base,
  input logic        has_next,
  input logic [13:0] next_base
);

  logic        init = 1'b1;
  logic        sampled;                   // a start with next_valid since the reset
  logic [13:0] sampled_base;

  always_ff @(posedge clk) begin
    init <= 1'b0;
    if (!rst_n) begin
      sampled <= 1'b0;
    end else if (start) begin
      sampled <= next_valid;
      sampled_base <= next_out_base;
    end
  end

  // next_base reaches out_pos only in a finish with has_next
  always_comb begin
    if (init)
      assume (!rst_n);
    if (!init && has_next) begin
      assert (sampled);
      assert (next_base == sampled_base);
    end
  end

endmodule

bind zdec_huf_stream huf_stream_next_base u_next_base (
  .clk           (clk),
  .rst_n         (rst_n),
  .start         (start),
  .next_valid    (next_valid),
  .next_out_base (next_out_base),
  .has_next      (has_next),
  .next_base     (next_base)
);

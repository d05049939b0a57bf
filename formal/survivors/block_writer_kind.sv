// Unit kind of the block writer while its enable is low.
module block_writer_kind (
  input logic       clk,
  input logic       rst_n,
  input logic       clear,
  input logic       enable,
  input logic [2:0] kind
);

  logic       init = 1'b1;
  logic       past_quiet;
  logic [2:0] past_kind;

  always_ff @(posedge clk) begin
    init <= 1'b0;
    past_quiet <= rst_n && !clear && !enable;
    past_kind <= kind;
  end

  always_comb begin
    if (!init && past_quiet)
      assert (kind == past_kind);
  end

endmodule

bind zdec_lane_block_writer block_writer_kind u_kind (
  .clk    (clk),
  .rst_n  (rst_n),
  .clear  (clear),
  .enable (enable),
  .kind   (kind)
);

// Contents and read data of the memory model while its enable is low.
module ram_hold (
  input logic        clk,
  input logic        ce,
  input logic [63:0] rdata,
  input logic [7:0]  watch,
  input logic [63:0] watched
);

  logic        init = 1'b1;
  logic        past_ce;
  logic [63:0] past_rdata;
  logic [63:0] past_watched;

  always_ff @(posedge clk) begin
    init <= 1'b0;
    past_ce <= ce;
    past_rdata <= rdata;
    past_watched <= watched;
  end

  always_comb begin
    if (!init && !past_ce) begin
      assert (rdata == past_rdata);
      assert (watched == past_watched);
    end
  end

endmodule

module ram_watch (
  input  logic       clk,
  output logic [7:0] watch
);

  // any address, chosen at the start and held
  always_ff @(posedge clk)
    watch <= watch;

endmodule

bind zdec_ram_256x64 ram_watch u_watch (.clk(clk), .watch());

bind zdec_ram_256x64 ram_hold u_hold (
  .clk     (clk),
  .ce      (ce),
  .rdata   (rdata),
  .watch   (u_watch.watch),
  .watched (u_macro.mem[u_watch.watch])
);

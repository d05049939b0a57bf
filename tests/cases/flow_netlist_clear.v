module lane_part (clk, addr, wdata, rdata);
  input clk;
  input [7:0] addr;
  input [63:0] wdata;
  output [63:0] rdata;
  fakeram_256x64 \u_hist_bank_0.u_macro  (
    .clk(clk),
    .ce_in(1'b1),
    .we_in(1'b0),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );
endmodule

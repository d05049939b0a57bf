// Fixed-priority arbiter of four interleaved memory banks among several clients.
module zdec_lane_arbiter #(
  parameter int CLIENTS = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,

  // CLIENTS, INDEX 0 FIRST
  input  logic [CLIENTS-1:0]         req,
  input  logic [CLIENTS-1:0]         we,
  input  logic [CLIENTS-1:0][9:0]    addr,        // word address, bank in bits 1:0
  input  logic [CLIENTS-1:0][63:0]   wdata,
  output logic [CLIENTS-1:0]         gnt,
  output logic [CLIENTS-1:0]         rvalid,
  output logic [CLIENTS-1:0][63:0]   rdata,

  // BANKS
  output logic [3:0]                 bank_ce,
  output logic [3:0]                 bank_we,
  output logic [3:0][7:0]            bank_addr,
  output logic [3:0][63:0]           bank_wdata,
  input  logic [3:0][63:0]           bank_rdata
);

  logic [CLIENTS-1:0][1:0] read_bank;

  // GRANT
  always_comb begin
    logic [3:0] taken;
    taken = '0;
    gnt = '0;
    bank_ce = '0;
    bank_we = '0;
    bank_addr = '0;
    bank_wdata = '0;
    for (int c = 0; c < CLIENTS; c++) begin
      if (req[c] && !taken[addr[c][1:0]]) begin
        gnt[c] = 1'b1;
        taken[addr[c][1:0]] = 1'b1;
      end
    end
    for (int b = 0; b < 4; b++) begin
      for (int c = CLIENTS - 1; c >= 0; c--) begin
        if (gnt[c] && addr[c][1:0] == b[1:0]) begin
          bank_ce[b] = 1'b1;
          bank_we[b] = we[c];
          bank_addr[b] = addr[c][9:2];
          bank_wdata[b] = wdata[c];
        end
      end
    end
  end

  // READ RETURN
  always_ff @(posedge clk) begin
    if (!rst_n)
      rvalid <= '0;
    else
      rvalid <= gnt & ~we;
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CLIENTS; c++)
      read_bank[c] <= addr[c][1:0];
  end

  always_comb begin
    for (int c = 0; c < CLIENTS; c++)
      rdata[c] = bank_rdata[read_bank[c]];
  end

endmodule

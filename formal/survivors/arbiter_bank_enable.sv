// Bank enables of the memory arbiter against its grants.
module arbiter_bank_enable #(
  parameter int CLIENTS = 4
) (
  input logic [CLIENTS-1:0]      gnt,
  input logic [CLIENTS-1:0][9:0] addr,
  input logic [3:0]              bank_ce
);

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic held;
      held = 1'b0;
      for (int c = 0; c < CLIENTS; c++)
        held |= gnt[c] && addr[c][1:0] == 2'(b);
      assert (bank_ce[b] == held);
    end
  end

endmodule

bind zdec_lane_arbiter arbiter_bank_enable #(.CLIENTS(CLIENTS)) u_bank_enable (
  .gnt     (gnt),
  .addr    (addr),
  .bank_ce (bank_ce)
);

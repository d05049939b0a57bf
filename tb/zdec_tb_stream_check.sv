`timescale 1ns / 1ps

module zdec_tb_stream_check (
  input logic         clk,
  input logic         active,     // core out of reset, handshake rules apply
  input logic [127:0] tdata,
  input logic [15:0]  tkeep,
  input logic [1:0]   tuser,
  input logic         tlast,
  input logic         tvalid,
  input logic         tready
);

  logic         waiting = 1'b0;
  logic         first_beat = 1'b1;
  logic [146:0] held_beat = '0;
  logic [1:0]   packet_user = '0;

  function automatic void fail(string reason);
    $display("BENCH FAIL output stream: %s at %0t ps", reason, $realtime);
    $finish;
  endfunction

  function automatic logic contiguous(logic [15:0] keep);
    return ((keep + 16'd1) & keep) == 16'd0;
  endfunction

  always @(posedge clk) begin
    // HANDSHAKE
    if (!active) begin
      waiting = 1'b0;
      first_beat = 1'b1;
    end else begin
      if (waiting && !tvalid)
        fail("m_axis_tvalid fell before its beat was taken");
      if (waiting && {tdata, tkeep, tuser, tlast} != held_beat)
        fail("beat changed while waiting for m_axis_tready");
      waiting = tvalid && !tready;
      held_beat = {tdata, tkeep, tuser, tlast};
    end

    // BEAT SHAPE
    if (active && tvalid && tready) begin
      if (!contiguous(tkeep))
        fail($sformatf("tkeep 0x%04h is not contiguous from bit 0", tkeep));
      if (!tlast && tkeep != 16'hFFFF)
        fail($sformatf("tkeep 0x%04h on a beat without tlast", tkeep));
      if (tkeep == 16'h0000 && !(tlast && first_beat))
        fail("beat with no bytes inside a packet");
      if (!first_beat && tuser != packet_user)
        fail($sformatf("tuser changed from %0d to %0d inside a packet", packet_user, tuser));
      if (first_beat)
        packet_user = tuser;
      first_beat = tlast;
    end
  end

endmodule

`timescale 1ns / 1ps
module scan_shift_tb;

  // PORTS OF THE DESIGN
  logic         clk = 1'b0;
  logic         apb_pclk = 1'b0;
  logic [27:0]  scan_in = '0;
  wire  [27:0]  scan_out;
  wire          s_axis_tready;
  wire  [127:0] m_axis_tdata;
  wire  [15:0]  m_axis_tkeep;
  wire  [1:0]   m_axis_tuser;
  wire          m_axis_tlast;
  wire          m_axis_tvalid;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire          irq;

  zdec dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .apb_pclk      (apb_pclk),
    .apb_presetn   (1'b1),
    .s_axis_tdata  (128'd0),
    .s_axis_tkeep  (16'd0),
    .s_axis_tlast  (1'b0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b0),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'd0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .irq           (irq),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // STREAMS
  // One 32-bit Galois LFSR a chain, each from its own seed, so that a chain
  // that reaches the wrong output is told apart.
  logic [31:0] lfsr [28];
  integer      cycles;
  integer      trace;
  string       path;

  function automatic logic [31:0] next_state(logic [31:0] state);
    return state[0] ? (state >> 1) ^ 32'hA3000000 : state >> 1;
  endfunction

  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      $fatal(1, "scan_shift_tb: +cycles=N is missing");
    if (!$value$plusargs("trace=%s", path))
      $fatal(1, "scan_shift_tb: +trace=FILE is missing");
    trace = $fopen(path, "w");
    if (trace == 0)
      $fatal(1, "scan_shift_tb: cannot write %s", path);
    for (int chain = 0; chain < 28; chain++)
      lfsr[chain] = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));

    // Each line holds the inputs shifted at one rising edge and the outputs
    // seen after it, as 28 characters each, chain 27 first.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < 28; chain++) begin
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = next_state(lfsr[chain]);
      end
      #2;
      clk = 1'b1;
      apb_pclk = 1'b1;
      #3;
      clk = 1'b0;
      apb_pclk = 1'b0;
      $fdisplay(trace, "%b %b", scan_in, scan_out);
    end
    $fclose(trace);
    $finish;
  end

endmodule

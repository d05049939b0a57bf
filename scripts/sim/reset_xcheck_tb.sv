`timescale 1ns / 1ps
module reset_xcheck_tb;

  // PORTS OF THE DESIGN
  // Every input is driven to a known value and both clocks run, so that any
  // unknown value at an output can only come from state that reset missed.
  logic         clk = 1'b0;
  logic         apb_pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         apb_presetn = 1'b0;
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
  wire  [27:0]  scan_out;

  zdec dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .apb_pclk      (apb_pclk),
    .apb_presetn   (apb_presetn),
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
    .m_axis_tready (1'b1),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'd0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .irq           (irq),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (28'd0),
    .scan_out      (scan_out)
  );

  // CLOCKS
  // The two clocks are unrelated, as on the chip.
  always #1.0 clk = ~clk;
  always #2.7 apb_pclk = ~apb_pclk;

  // CHECKS
  // From the end of the reset window on, every control output must be 0 or
  // 1 at each falling edge of its own clock.
  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 64;
  logic checking = 1'b0;
  int   unknown = 0;

  always @(negedge clk)
    if (checking && $isunknown({s_axis_tready, m_axis_tvalid})) begin
      unknown++;
      if (unknown <= 10)
        $display("reset_xcheck: at %0t s_axis_tready=%b m_axis_tvalid=%b", $time, s_axis_tready, m_axis_tvalid);
    end

  always @(negedge apb_pclk)
    if (checking && $isunknown({apb_pready, apb_pslverr, irq})) begin
      unknown++;
      if (unknown <= 10)
        $display("reset_xcheck: at %0t apb_pready=%b apb_pslverr=%b irq=%b", $time, apb_pready, apb_pslverr, irq);
    end

  // SEQUENCE
  // Both resets are held for RESET_CYCLES of the slower clock, checked over
  // the last quarter of that window, released, and checked for RUN_CYCLES.
  initial begin
    repeat (RESET_CYCLES * 3 / 4) @(posedge apb_pclk);
    checking = 1'b1;
    repeat (RESET_CYCLES / 4) @(posedge apb_pclk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
    repeat (RUN_CYCLES) @(posedge apb_pclk);
    if (unknown > 0)
      $fatal(1, "reset_xcheck: %0d samples of control outputs were unknown after reset", unknown);
    $display("reset_xcheck: every control output known from the reset window on");
    $finish;
  end

endmodule

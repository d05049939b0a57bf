// Reset synchronizers of both clock domains and the resets of the two-sided structures.
module zdec_reset (
  input  logic clk,
  input  logic pclk,
  input  logic rst_n,
  input  logic apb_presetn,
  input  logic scan_mode,

  output logic core_rst_n,          // core logic, clk
  output logic core_open_next,      // clk, low one cycle before core_rst_n falls
  output logic apb_rst_n,           // APB register file, pclk
  output logic apb_open_next,       // pclk, low one cycle before apb_rst_n falls
  output logic cross_clk_rst_n,    // clk side of the status FIFO and snapshot handshake
  output logic cross_pclk_rst_n    // pclk side of the same
);

  logic core_stage_1;
  logic core_stage_2;
  logic apb_stage_1;
  logic apb_stage_2;
  logic core_in_pclk;
  logic cross_pclk;
  logic cross_back_in_clk;

  // CORE RESET IN CLK
  // Assertion and release both pass through the flops. The synchronizer output
  // closes the ports one cycle before the extra stage puts the core in reset.
  zdec_sync u_core_stage_1 (.clk(clk), .rst_n(1'b1), .d(rst_n), .q(core_stage_1));

  always_ff @(posedge clk) begin
    core_stage_2 <= core_stage_1;
  end

  assign core_rst_n = scan_mode ? rst_n : core_stage_2;
  assign core_open_next = scan_mode ? rst_n : core_stage_1;

  // APB RESET IN PCLK
  zdec_sync u_apb_stage_1 (.clk(pclk), .rst_n(1'b1), .d(apb_presetn), .q(apb_stage_1));

  always_ff @(posedge pclk) begin
    apb_stage_2 <= apb_stage_1;
  end

  assign apb_rst_n = scan_mode ? apb_presetn : apb_stage_2;
  assign apb_open_next = scan_mode ? apb_presetn : apb_stage_1;

  // TWO-SIDED STRUCTURES
  // The pclk side is held while either reset is asserted. The clk side is
  // then held until the pclk side has come out again, so that neither side
  // can see a stale pointer of the other.
  zdec_sync u_core_to_pclk (.clk(pclk), .rst_n(1'b1), .d(core_rst_n), .q(core_in_pclk));

  assign cross_pclk = apb_rst_n && core_in_pclk;
  assign cross_pclk_rst_n = scan_mode ? apb_presetn : cross_pclk;

  zdec_sync u_cross_to_clk (.clk(clk), .rst_n(1'b1), .d(cross_pclk), .q(cross_back_in_clk));

  assign cross_clk_rst_n = scan_mode ? rst_n : core_rst_n && cross_back_in_clk;

endmodule

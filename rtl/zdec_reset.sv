// Reset synchronizers of both clock domains and the resets of the two-sided structures.
module zdec_reset #(
  parameter int CORE_COPIES = 1
) (
  input  logic                   clk,
  input  logic                   pclk,
  input  logic                   rst_n,
  input  logic                   apb_presetn,
  input  logic                   scan_mode,

  output logic [CORE_COPIES-1:0] core_rst_n,        // core logic, clk, one copy for each region
  output logic                   core_open_next,    // clk, low one cycle before core_rst_n falls
  output logic                   apb_rst_n,         // APB register file, pclk
  output logic                   apb_open_next,     // pclk, low one cycle before apb_rst_n falls
  output logic                   cross_clk_rst_n,   // clk side of the status FIFO and snapshot handshake
  output logic                   cross_pclk_rst_n   // pclk side of the same
);

  logic core_stage_1;
  logic apb_stage_1;
  logic core_in_pclk;
  logic cross_back_in_clk;

  // CORE RESET IN CLK
  // The test bypass selects the raw reset in front of the last flop, never
  // behind it. Synthesis builds a bypass mux with a consensus term that case
  // analysis cannot switch off, so a mux behind the flop left the raw reset
  // timed to every reset pin. Each copy drives one region of the top.
  zdec_sync u_core_stage_1 (.clk(clk), .rst_n(1'b1), .d(rst_n), .q(core_stage_1));

  assign core_open_next = scan_mode ? rst_n : core_stage_1;

  always_ff @(posedge clk) begin
    for (int i = 0; i < CORE_COPIES; i++) begin
      core_rst_n[i] <= core_open_next;
    end
  end

  // APB RESET IN PCLK
  zdec_sync u_apb_stage_1 (.clk(pclk), .rst_n(1'b1), .d(apb_presetn), .q(apb_stage_1));

  assign apb_open_next = scan_mode ? apb_presetn : apb_stage_1;

  always_ff @(posedge pclk) begin
    apb_rst_n <= apb_open_next;
  end

  // TWO-SIDED STRUCTURES
  // The pclk side is held while either reset is asserted. The clk side is
  // then held until the pclk side has come out again, so that neither side
  // can see a stale pointer of the other. Both enter reset with the logic of
  // their own domain.
  zdec_sync u_core_to_pclk (.clk(pclk), .rst_n(1'b1), .d(core_rst_n[0]), .q(core_in_pclk));

  always_ff @(posedge pclk) begin
    cross_pclk_rst_n <= scan_mode ? apb_presetn : apb_stage_1 && core_in_pclk;
  end

  zdec_sync u_cross_to_clk (.clk(clk), .rst_n(1'b1), .d(cross_pclk_rst_n), .q(cross_back_in_clk));

  always_ff @(posedge clk) begin
    cross_clk_rst_n <= scan_mode ? rst_n : core_stage_1 && cross_back_in_clk;
  end

endmodule

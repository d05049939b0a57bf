// Two-entry buffer that puts a register on both sides of a valid/ready handshake.
module zdec_lane_port_buffer #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             push;
  logic             pop;

  assign push = in_valid && in_ready;
  assign pop = out_valid && out_ready;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (!out_valid || pop) begin
        out_valid <= skid_valid || push;
        skid_valid <= 1'b0;
        in_ready <= 1'b1;
      end else if (push) begin
        skid_valid <= 1'b1;
        in_ready <= 1'b0;
      end else begin
        in_ready <= !skid_valid;
      end
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    if (!out_valid || pop) begin
      if (skid_valid)
        out_data <= skid_data;
      else if (push)
        out_data <= in_data;
    end
    if (push && out_valid && !pop)
      skid_data <= in_data;
  end

endmodule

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
  logic             head_free;

  assign push = in_valid && in_ready;
  assign pop = out_valid && out_ready;
  assign head_free = !out_valid || pop;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (head_free) begin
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
  // The data registers sample the input whenever they could take a beat,
  // offered or not, and the valid flags say which samples count. This keeps
  // the port inputs off the register enables.
  always_ff @(posedge clk) begin
    if (head_free)
      out_data <= skid_valid ? skid_data : in_data;
    if (!skid_valid)
      skid_data <= in_data;
  end

endmodule

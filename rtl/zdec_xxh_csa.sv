// Carry-save adder of three 64-bit words, modulo 2^64.
module zdec_xxh_csa (
  input  logic [63:0] a,
  input  logic [63:0] b,
  input  logic [63:0] c,
  output logic [63:0] sum,
  output logic [63:0] carry
);

  logic [63:0] majority;

  assign sum = a ^ b ^ c;
  assign majority = (a & b) | (a & c) | (b & c);
  assign carry = {majority[62:0], 1'b0};

endmodule

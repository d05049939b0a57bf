// Reduces eight 64-bit words to a sum and carry pair in four carry-save levels.
module zdec_xxh_csa8 (
  input  logic [63:0] in [8],
  output logic [63:0] sum,
  output logic [63:0] carry
);

  logic [63:0] sum_1a, carry_1a, sum_1b, carry_1b;
  logic [63:0] sum_2a, carry_2a, sum_2b, carry_2b;
  logic [63:0] sum_3, carry_3;

  zdec_xxh_csa u_level_1a (.a(in[0]), .b(in[1]), .c(in[2]), .sum(sum_1a), .carry(carry_1a));
  zdec_xxh_csa u_level_1b (.a(in[3]), .b(in[4]), .c(in[5]), .sum(sum_1b), .carry(carry_1b));
  zdec_xxh_csa u_level_2a (.a(sum_1a), .b(carry_1a), .c(sum_1b), .sum(sum_2a), .carry(carry_2a));
  zdec_xxh_csa u_level_2b (.a(carry_1b), .b(in[6]), .c(in[7]), .sum(sum_2b), .carry(carry_2b));
  zdec_xxh_csa u_level_3 (.a(sum_2a), .b(carry_2a), .c(sum_2b), .sum(sum_3), .carry(carry_3));
  zdec_xxh_csa u_level_4 (.a(sum_3), .b(carry_3), .c(carry_2b), .sum(sum), .carry(carry));

endmodule

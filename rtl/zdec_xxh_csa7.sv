// Reduces seven 64-bit words to a sum and carry pair in four carry-save levels.
module zdec_xxh_csa7 (
  input  logic [63:0] in [7],
  output logic [63:0] sum,
  output logic [63:0] carry
);

  logic [63:0] sum_1a, carry_1a, sum_1b, carry_1b;
  logic [63:0] sum_2, carry_2;
  logic [63:0] sum_3, carry_3;

  zdec_xxh_csa u_level_1a (.a(in[0]), .b(in[1]), .c(in[2]), .sum(sum_1a), .carry(carry_1a));
  zdec_xxh_csa u_level_1b (.a(in[3]), .b(in[4]), .c(in[5]), .sum(sum_1b), .carry(carry_1b));
  zdec_xxh_csa u_level_2 (.a(sum_1a), .b(carry_1a), .c(sum_1b), .sum(sum_2), .carry(carry_2));
  zdec_xxh_csa u_level_3 (.a(sum_2), .b(carry_2), .c(carry_1b), .sum(sum_3), .carry(carry_3));
  zdec_xxh_csa u_level_4 (.a(sum_3), .b(carry_3), .c(in[6]), .sum(sum), .carry(carry));

endmodule

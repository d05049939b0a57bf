// Two-stage partial-product tree for a constant given as canonical signed digits, modulo 2^64.
module zdec_xxh_mul #(
  parameter logic [63:0] POSITIVE = '0,   // digits +1
  parameter logic [63:0] NEGATIVE = '0    // digits -1
) (
  input  logic        clk,
  input  logic [63:0] x,
  output logic [63:0] sum,                // product is sum + carry
  output logic [63:0] carry
);

  localparam int SLOTS = 28;

  function automatic int slot_of(input int bit_index);
    int count;
    count = 0;
    for (int i = 0; i < bit_index; i++) begin
      if (POSITIVE[i] || NEGATIVE[i]) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int negative_count();
    int count;
    count = 0;
    for (int i = 0; i < 64; i++) begin
      if (NEGATIVE[i]) begin
        count++;
      end
    end
    return count;
  endfunction

  localparam int DIGITS = slot_of(64);
  localparam int NEGATIVE_DIGITS = negative_count();

  logic [63:0] term [SLOTS];
  logic [63:0] group_sum [4];
  logic [63:0] group_carry [4];
  logic [63:0] stage_a [8];
  logic [63:0] tree_sum, tree_carry;

  // PARTIAL PRODUCTS
  // A digit -1 adds the inverted shifted operand. The ones that complete
  // the two's complements are summed into the last slot.
  for (genvar i = 0; i < 64; i++) begin : g_digit
    if (POSITIVE[i]) begin : g_positive
      assign term[slot_of(i)] = x << i;
    end else if (NEGATIVE[i]) begin : g_negative
      assign term[slot_of(i)] = ~(x << i);
    end
  end

  for (genvar s = DIGITS; s < SLOTS - 1; s++) begin : g_unused
    assign term[s] = '0;
  end

  assign term[SLOTS-1] = 64'(NEGATIVE_DIGITS);

  // STAGE A, FOUR GROUPS OF SEVEN
  for (genvar g = 0; g < 4; g++) begin : g_group
    zdec_xxh_csa7 u_csa7 (
      .in    (term[7*g +: 7]),
      .sum   (group_sum[g]),
      .carry (group_carry[g])
    );
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 4; g++) begin
      stage_a[2*g] <= group_sum[g];
      stage_a[2*g+1] <= group_carry[g];
    end
  end

  // STAGE B
  zdec_xxh_csa8 u_csa8 (
    .in    (stage_a),
    .sum   (tree_sum),
    .carry (tree_carry)
  );

  // The carry-propagate add is left to the user, so that it can write its own
  // destination register.
  always_ff @(posedge clk) begin
    sum <= tree_sum;
    carry <= tree_carry;
  end

endmodule

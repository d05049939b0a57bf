// xxHash64 finalizer: merges the accumulators, hashes the tail and mixes the digest.
module zdec_xxh_final (
  input  logic         clk,
  input  logic         rst_n,

  // JOB FROM THE CHECKER
  input  logic         job_valid,
  output logic         job_ready,
  input  logic [63:0]  job_length,
  input  logic [255:0] job_tail,
  input  logic [4:0]   job_tail_bytes,
  input  logic         job_stripes,
  input  logic [255:0] job_accumulators,

  // DIGEST
  output logic         result_valid,
  input  logic         result_ready,
  output logic [63:0]  result_digest,
  output logic [63:0]  result_length,

  output logic         busy
);

  localparam logic [63:0] PRIME64_3 = 64'h165667B19E3779F9;
  localparam logic [63:0] PRIME64_4 = 64'h85EBCA77C2B2AE63;
  localparam logic [63:0] PRIME64_5 = 64'h27D4EB2F165667C5;

  // CSD DIGITS OF THE PRIMES
  localparam logic [63:0] PRIME64_1_POSITIVE = 64'hA040020208000A88;
  localparam logic [63:0] PRIME64_1_NEGATIVE = 64'h0208885082144001;
  localparam logic [63:0] PRIME64_2_POSITIVE = 64'h0404004128150050;
  localparam logic [63:0] PRIME64_2_NEGATIVE = 64'h4151520400401501;
  localparam logic [63:0] PRIME64_3_POSITIVE = 64'h2080880220400201;
  localparam logic [63:0] PRIME64_3_NEGATIVE = 64'h0A2A205082088808;
  localparam logic [63:0] PRIME64_5_POSITIVE = 64'h2815004020808805;
  localparam logic [63:0] PRIME64_5_NEGATIVE = 64'h004015110A2A2040;

  typedef enum logic [1:0] {
    CONST_P1,
    CONST_P2,
    CONST_P3,
    CONST_P5
  } constant_t;

  typedef enum logic [4:0] {
    IDLE,
    MULTIPLY,
    MERGE_1,
    MERGE_2,
    MERGE_3,
    ROUND_A,
    ROUND_B,
    ROUND_C,
    ROUND_D,
    ADD_LENGTH,
    TAIL_CHECK,
    WORD_A,
    WORD_B,
    WORD_C,
    WORD_D,
    HALF_A,
    HALF_B,
    HALF_C,
    BYTE_A,
    BYTE_B,
    BYTE_C,
    AVALANCHE_A,
    AVALANCHE_B,
    AVALANCHE_C,
    DONE
  } phase_t;

  phase_t      phase;
  phase_t      return_phase;
  logic [63:0] hash;
  logic [63:0] length;
  logic [255:0] tail;
  logic [4:0]  tail_left;
  logic [63:0] lane_value [4];
  logic [1:0]  lane;

  logic [63:0] operand;                  // shifted left two bits a step
  logic [63:0] digits_positive;          // shifted right two bits a step
  logic [63:0] digits_negative;
  logic [5:0]  steps_left;
  logic [63:0] product;
  logic [63:0] term;
  logic        term_negative;
  logic [63:0] term_next;               // signed term of the previous step
  logic        carry_next;
  logic        term_ready;
  logic [63:0] mixed;

  logic        start;
  logic [63:0] start_operand;
  constant_t   start_constant;
  phase_t      next_after;

  function automatic logic [63:0] rotl(input logic [63:0] value, input int amount);
    return (value << amount) | (value >> (64 - amount));
  endfunction

  assign mixed = hash ^ product;

  // STEP SEQUENCE
  always_comb begin
    start = 1'b0;
    start_operand = product;
    start_constant = CONST_P1;
    next_after = IDLE;
    case (phase)
      ROUND_A: begin
        start = 1'b1;
        start_operand = lane_value[lane];
        start_constant = CONST_P2;
        next_after = ROUND_B;
      end
      ROUND_B: begin
        start = 1'b1;
        start_operand = rotl(product, 31);
        next_after = ROUND_C;
      end
      ROUND_C: begin
        start = 1'b1;
        start_operand = mixed;
        next_after = ROUND_D;
      end
      WORD_A: begin
        start = 1'b1;
        start_operand = tail[63:0];
        start_constant = CONST_P2;
        next_after = WORD_B;
      end
      WORD_B: begin
        start = 1'b1;
        start_operand = rotl(product, 31);
        next_after = WORD_C;
      end
      WORD_C: begin
        start = 1'b1;
        start_operand = rotl(mixed, 27);
        next_after = WORD_D;
      end
      HALF_A: begin
        start = 1'b1;
        start_operand = {32'd0, tail[31:0]};
        next_after = HALF_B;
      end
      HALF_B: begin
        start = 1'b1;
        start_operand = rotl(mixed, 23);
        start_constant = CONST_P2;
        next_after = HALF_C;
      end
      BYTE_A: begin
        start = 1'b1;
        start_operand = {56'd0, tail[7:0]};
        start_constant = CONST_P5;
        next_after = BYTE_B;
      end
      BYTE_B: begin
        start = 1'b1;
        start_operand = rotl(mixed, 11);
        next_after = BYTE_C;
      end
      AVALANCHE_A: begin
        start = 1'b1;
        start_operand = hash ^ (hash >> 33);
        start_constant = CONST_P2;
        next_after = AVALANCHE_B;
      end
      AVALANCHE_B: begin
        start = 1'b1;
        start_operand = product ^ (product >> 29);
        start_constant = CONST_P3;
        next_after = AVALANCHE_C;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
    end else begin
      case (phase)
        IDLE: begin
          if (job_valid) begin
            phase <= job_stripes ? MERGE_1 : TAIL_CHECK;
          end
        end
        MULTIPLY: begin
          if (steps_left == 6'd0) begin
            phase <= return_phase;
          end
        end
        MERGE_1: phase <= MERGE_2;
        MERGE_2: phase <= MERGE_3;
        MERGE_3: phase <= ROUND_A;
        ROUND_D: phase <= lane == 2'd3 ? ADD_LENGTH : ROUND_A;
        ADD_LENGTH: phase <= TAIL_CHECK;
        TAIL_CHECK: begin
          if (tail_left >= 5'd8) begin
            phase <= WORD_A;
          end else if (tail_left >= 5'd4) begin
            phase <= HALF_A;
          end else if (tail_left != 0) begin
            phase <= BYTE_A;
          end else begin
            phase <= AVALANCHE_A;
          end
        end
        WORD_D: phase <= TAIL_CHECK;
        HALF_C: phase <= TAIL_CHECK;
        BYTE_C: phase <= TAIL_CHECK;
        AVALANCHE_C: phase <= DONE;
        DONE: begin
          if (result_ready) begin
            phase <= IDLE;
          end
        end
        default: begin
          if (start) begin
            phase <= MULTIPLY;
          end
        end
      endcase
    end
  end

  // DATA STEPS
  always_ff @(posedge clk) begin
    case (phase)
      IDLE: begin
        if (job_valid) begin
          length <= job_length;
          tail <= job_tail;
          tail_left <= job_tail_bytes;
          lane_value[0] <= job_accumulators[63:0];
          lane_value[1] <= job_accumulators[127:64];
          lane_value[2] <= job_accumulators[191:128];
          lane_value[3] <= job_accumulators[255:192];
          lane <= '0;
          hash <= PRIME64_5 + job_length;
        end
      end
      MERGE_1: hash <= rotl(lane_value[0], 1) + rotl(lane_value[1], 7);
      MERGE_2: hash <= hash + rotl(lane_value[2], 12);
      MERGE_3: hash <= hash + rotl(lane_value[3], 18);
      ROUND_C: hash <= mixed;
      ROUND_D: begin
        hash <= product + PRIME64_4;
        lane <= lane + 1'b1;
      end
      ADD_LENGTH: hash <= hash + length;
      WORD_C: hash <= mixed;
      WORD_D: begin
        hash <= product + PRIME64_4;
        tail <= tail >> 64;
        tail_left <= tail_left - 5'd8;
      end
      HALF_B: hash <= mixed;
      HALF_C: begin
        hash <= product + PRIME64_3;
        tail <= tail >> 32;
        tail_left <= tail_left - 5'd4;
      end
      BYTE_B: hash <= mixed;
      BYTE_C: begin
        hash <= product;
        tail <= tail >> 8;
        tail_left <= tail_left - 5'd1;
      end
      AVALANCHE_C: hash <= product ^ (product >> 32);
      default: begin
      end
    endcase
  end

  // SERIAL CONSTANT MULTIPLIER
  // Two digit positions are taken a step. Canonical signed digits are never
  // adjacent, so at most one of the two is nonzero and one add suffices. The
  // signed term is registered a step ahead of its add to keep the selection
  // out of the adder's cycle.
  always_comb begin
    term_negative = digits_negative[0] || digits_negative[1];
    if (digits_positive[0] || digits_negative[0]) begin
      term = operand;
    end else if (digits_positive[1] || digits_negative[1]) begin
      term = {operand[62:0], 1'b0};
    end else begin
      term = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      operand <= start_operand;
      steps_left <= 6'd32;
      product <= '0;
      term_ready <= 1'b0;
      return_phase <= next_after;
      case (start_constant)
        CONST_P1: begin
          digits_positive <= PRIME64_1_POSITIVE;
          digits_negative <= PRIME64_1_NEGATIVE;
        end
        CONST_P2: begin
          digits_positive <= PRIME64_2_POSITIVE;
          digits_negative <= PRIME64_2_NEGATIVE;
        end
        CONST_P3: begin
          digits_positive <= PRIME64_3_POSITIVE;
          digits_negative <= PRIME64_3_NEGATIVE;
        end
        default: begin
          digits_positive <= PRIME64_5_POSITIVE;
          digits_negative <= PRIME64_5_NEGATIVE;
        end
      endcase
    end else if (phase == MULTIPLY) begin
      operand <= {operand[61:0], 2'b00};
      digits_positive <= digits_positive >> 2;
      digits_negative <= digits_negative >> 2;
      steps_left <= steps_left - 1'b1;
      term_next <= term_negative ? ~term : term;
      carry_next <= term_negative;
      term_ready <= 1'b1;
      if (term_ready) begin
        product <= product + term_next + 64'(carry_next);
      end
    end
  end

  assign job_ready = phase == IDLE;
  assign result_valid = phase == DONE;
  assign result_digest = hash;
  assign result_length = length;
  assign busy = phase != IDLE;

endmodule

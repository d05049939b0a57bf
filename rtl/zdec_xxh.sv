// xxHash64 stripe checker: four accumulators share one four-cycle update loop.
module zdec_xxh (
  input  logic         clk,
  input  logic         rst_n,

  // WORDS OF DECODED FRAMES
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [63:0]  in_data,
  input  logic [3:0]   in_bytes,          // 8, or 0 to 7 with in_end
  input  logic         in_end,            // last word of the frame

  // JOBS FOR THE FINALIZER
  output logic         job_valid,
  input  logic         job_ready,
  output logic [63:0]  job_length,
  output logic [255:0] job_tail,
  output logic [4:0]   job_tail_bytes,
  output logic         job_stripes,       // length of 32 bytes or more
  output logic [255:0] job_accumulators,

  output logic         busy
);

  localparam logic [63:0] PRIME64_1 = 64'h9E3779B185EBCA87;
  localparam logic [63:0] PRIME64_2 = 64'hC2B2AE3D27D4EB4F;
  localparam int JOB_DEPTH = 2;
  localparam int JOB_WIDTH = 64 + 256 + 5 + 1;

  // CSD DIGITS OF THE TWO PRIMES
  localparam logic [63:0] PRIME64_1_POSITIVE = 64'hA040020208000A88;
  localparam logic [63:0] PRIME64_1_NEGATIVE = 64'h0208885082144001;
  localparam logic [63:0] PRIME64_2_POSITIVE = 64'h0404004128150050;
  localparam logic [63:0] PRIME64_2_NEGATIVE = 64'h4151520400401501;

  logic        take;
  logic        full_word;
  logic [63:0] collect [3];
  logic [1:0]  collect_count;
  logic        frame_stripes;
  logic [63:0] frame_length;
  logic        stripe_done;

  logic [63:0] issue_word [4];
  logic [2:0]  issue_left;
  logic [1:0]  issue_index;
  logic        issue_first;

  logic [63:0] scaled_sum, scaled_carry;
  logic [63:0] scaled_input;
  logic [2:0]  pre_valid;
  logic [1:0]  pre_index [3];
  logic [2:0]  pre_first;

  logic [63:0] accumulator [4];
  logic [63:0] loop_base;
  logic [63:0] loop_sum;
  logic [63:0] rotated;
  logic        rotated_valid;
  logic [1:0]  rotated_index;
  logic [63:0] loop_sum_part, loop_carry_part;
  logic [1:0]  post_valid;
  logic [1:0]  post_index [2];

  logic [10:0] capture_delay;
  logic        job_push;
  logic [JOB_WIDTH-1:0] job_push_data;
  logic [JOB_WIDTH-1:0] job_head;
  logic        job_not_empty;
  logic [$clog2(JOB_DEPTH+1)-1:0] job_count;
  logic [255:0] accumulator_head;
  logic        accumulator_not_empty;
  logic [$clog2(JOB_DEPTH+1)-1:0] accumulator_count;
  logic        job_pop;

  logic [255:0] tail_words;
  logic [4:0]  tail_bytes;

  function automatic logic [63:0] initial_value(input logic [1:0] index);
    case (index)
      2'd0: return PRIME64_1 + PRIME64_2;
      2'd1: return PRIME64_2;
      2'd2: return 64'd0;
      default: return 64'd0 - PRIME64_1;
    endcase
  endfunction

  // INPUT HANDSHAKE
  // A stripe never waits, because the issue register drains four words in
  // the four cycles that a stripe takes to collect.
  assign in_ready = job_count != 2'(JOB_DEPTH);
  assign take = in_valid && in_ready;
  assign full_word = in_bytes == 4'd8;
  assign stripe_done = take && full_word && collect_count == 2'd3;

  // STRIPE COLLECTION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collect_count <= '0;
      frame_stripes <= 1'b0;
      frame_length <= '0;
    end else if (take) begin
      if (in_end) begin
        collect_count <= '0;
        frame_stripes <= 1'b0;
        frame_length <= '0;
      end else begin
        collect_count <= full_word ? collect_count + 1'b1 : collect_count;
        frame_stripes <= frame_stripes | stripe_done;
        frame_length <= frame_length + 64'(in_bytes);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take && full_word && collect_count != 2'd3) begin
      collect[collect_count] <= in_data;
    end
  end

  // ISSUE, ONE WORD A CYCLE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_left <= '0;
      issue_index <= '0;
      issue_first <= 1'b0;
    end else if (stripe_done) begin
      issue_left <= 3'd4;
      issue_index <= '0;
      issue_first <= !frame_stripes;
    end else if (issue_left != 0) begin
      issue_left <= issue_left - 1'b1;
      issue_index <= issue_index + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (stripe_done) begin
      issue_word[0] <= collect[0];
      issue_word[1] <= collect[1];
      issue_word[2] <= collect[2];
      issue_word[3] <= in_data;
    end else if (issue_left != 0) begin
      issue_word[0] <= issue_word[1];
      issue_word[1] <= issue_word[2];
      issue_word[2] <= issue_word[3];
    end
  end

  // INPUT TIMES PRIME64_2, AHEAD OF THE LOOP
  zdec_xxh_mul #(
    .POSITIVE (PRIME64_2_POSITIVE),
    .NEGATIVE (PRIME64_2_NEGATIVE)
  ) u_input_mul (
    .clk     (clk),
    .x       (issue_word[0]),
    .sum     (scaled_sum),
    .carry   (scaled_carry)
  );

  always_ff @(posedge clk) begin
    scaled_input <= scaled_sum + scaled_carry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pre_valid <= '0;
    end else begin
      pre_valid <= {pre_valid[1:0], issue_left != 0};
    end
  end

  always_ff @(posedge clk) begin
    pre_index[0] <= issue_index;
    pre_index[1] <= pre_index[0];
    pre_index[2] <= pre_index[1];
    pre_first <= {pre_first[1:0], issue_first};
  end

  // LOOP CYCLE 1, ADD AND ROTATE
  assign loop_base = pre_first[2] ? initial_value(pre_index[2]) : accumulator[pre_index[2]];
  assign loop_sum = loop_base + scaled_input;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotated_valid <= 1'b0;
    end else begin
      rotated_valid <= pre_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    rotated <= {loop_sum[32:0], loop_sum[63:33]};
    rotated_index <= pre_index[2];
  end

  // LOOP CYCLES 2 TO 4, TIMES PRIME64_1, THE LAST ADD INTO THE ACCUMULATOR
  zdec_xxh_mul #(
    .POSITIVE (PRIME64_1_POSITIVE),
    .NEGATIVE (PRIME64_1_NEGATIVE)
  ) u_loop_mul (
    .clk     (clk),
    .x       (rotated),
    .sum     (loop_sum_part),
    .carry   (loop_carry_part)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      post_valid <= '0;
    end else begin
      post_valid <= {post_valid[0], rotated_valid};
    end
  end

  always_ff @(posedge clk) begin
    post_index[0] <= rotated_index;
    post_index[1] <= post_index[0];
  end

  always_ff @(posedge clk) begin
    if (post_valid[1]) begin
      accumulator[post_index[1]] <= loop_sum_part + loop_carry_part;
    end
  end

  // FRAME END, TAIL AND LENGTH
  always_comb begin
    tail_words = {64'd0, collect[2], collect[1], collect[0]};
    // Constant slots, because Yosys writes a variable part-select on the left as a
    // negative-base select, which Verilator evaluates with a base of zero.
    if (!full_word || collect_count != 2'd3) begin
      for (int slot = 0; slot < 4; slot++) begin
        if (collect_count == 2'(slot))
          tail_words[64*slot +: 64] = in_data;
      end
    end
    if (stripe_done) begin
      tail_bytes = '0;
    end else begin
      tail_bytes = {collect_count, 3'b000} + 5'(in_bytes);
    end
  end

  assign job_push = take && in_end;
  assign job_push_data = {frame_length + 64'(in_bytes), tail_words, tail_bytes, frame_stripes | stripe_done};

  zdec_top_fifo #(
    .WIDTH (JOB_WIDTH),
    .DEPTH (JOB_DEPTH)
  ) u_job_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (job_push),
    .push_data (job_push_data),
    .pop       (job_pop),
    .head      (job_head),
    .not_empty (job_not_empty),
    .count     (job_count)
  );

  // ACCUMULATOR CAPTURE
  // Eleven cycles after the frame end the last stripe of the frame has left the
  // loop, and the next frame's first stripe has not yet written an accumulator.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_delay <= '0;
    end else begin
      capture_delay <= {job_push && (frame_stripes | stripe_done), capture_delay[10:1]};
    end
  end

  zdec_top_fifo #(
    .WIDTH (256),
    .DEPTH (JOB_DEPTH)
  ) u_accumulator_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (capture_delay[0]),
    .push_data ({accumulator[3], accumulator[2], accumulator[1], accumulator[0]}),
    .pop       (job_pop && job_stripes),
    .head      (accumulator_head),
    .not_empty (accumulator_not_empty),
    .count     (accumulator_count)
  );

  // JOB OUTPUT
  assign job_length = job_head[JOB_WIDTH-1 -: 64];
  assign job_tail = job_head[261:6];
  assign job_tail_bytes = job_head[5:1];
  assign job_stripes = job_head[0];
  assign job_accumulators = accumulator_head;
  assign job_valid = job_not_empty && (!job_stripes || accumulator_not_empty);
  assign job_pop = job_valid && job_ready;

  assign busy = job_not_empty || collect_count != 0 || issue_left != 0 || pre_valid != 0
                || rotated_valid || post_valid != 0 || capture_delay != 0 || frame_length != 0;

endmodule

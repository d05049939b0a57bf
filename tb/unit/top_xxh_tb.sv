// Unit bench of the xxHash64 checker and finalizer against digests from the Python model.
module top_xxh_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  logic         in_valid;
  logic         in_ready;
  logic [63:0]  in_data;
  logic [3:0]   in_bytes;
  logic         in_end;
  logic         job_valid;
  logic         job_ready;
  logic [63:0]  job_length;
  logic [255:0] job_tail;
  logic [4:0]   job_tail_bytes;
  logic         job_stripes;
  logic [255:0] job_accumulators;
  logic         result_valid;
  logic         result_ready;
  logic [63:0]  result_digest;
  logic [63:0]  result_length;
  logic         checker_busy;
  logic         final_busy;

  zdec_xxh u_checker (
    .clk              (clk),
    .rst_n            (rst_n),
    .in_valid         (in_valid),
    .in_ready         (in_ready),
    .in_data          (in_data),
    .in_bytes         (in_bytes),
    .in_end           (in_end),
    .job_valid        (job_valid),
    .job_ready        (job_ready),
    .job_length       (job_length),
    .job_tail         (job_tail),
    .job_tail_bytes   (job_tail_bytes),
    .job_stripes      (job_stripes),
    .job_accumulators (job_accumulators),
    .busy             (checker_busy)
  );

  zdec_xxh_final u_final (
    .clk              (clk),
    .rst_n            (rst_n),
    .job_valid        (job_valid),
    .job_ready        (job_ready),
    .job_length       (job_length),
    .job_tail         (job_tail),
    .job_tail_bytes   (job_tail_bytes),
    .job_stripes      (job_stripes),
    .job_accumulators (job_accumulators),
    .result_valid     (result_valid),
    .result_ready     (result_ready),
    .result_digest    (result_digest),
    .result_length    (result_length),
    .busy             (final_busy)
  );

  // VECTORS
  logic [63:0] vectors [0:8191];
  int frames;
  int frame_start [256];
  int frame_length [256];
  logic [63:0] frame_digest [256];
  int passed = 0;
  int failed = 0;
  int results = 0;
  string path;

  initial begin
    int index;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "xxh.hex";
    end
    $readmemh(path, vectors);
    frames = int'(vectors[0]);
    index = 1;
    for (int f = 0; f < frames; f++) begin
      frame_length[f] = int'(vectors[index]);
      frame_digest[f] = vectors[index+1];
      frame_start[f] = index + 2;
      index += 2 + (frame_length[f] + 7) / 8;
    end
  end

  // WORD SOURCE
  // The first half of the frames goes back to back, the rest with random gaps.
  initial begin
    in_valid = 1'b0;
    in_data = '0;
    in_bytes = '0;
    in_end = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    for (int f = 0; f < frames; f++) begin
      int words;
      words = frame_length[f] == 0 ? 1 : (frame_length[f] + 7) / 8;
      for (int w = 0; w < words; w++) begin
        if (f >= frames / 2) begin
          while ($urandom_range(3) == 0) begin
            in_valid = 1'b0;
            @(negedge clk);
          end
        end
        in_valid = 1'b1;
        in_data = frame_length[f] == 0 ? 64'd0 : vectors[frame_start[f] + w];
        in_end = w == words - 1;
        if (w == words - 1 && frame_length[f] % 8 != 0) begin
          in_bytes = 4'(frame_length[f] % 8);
        end else begin
          in_bytes = frame_length[f] == 0 ? 4'd0 : 4'd8;
        end
        while (!in_ready) begin
          @(negedge clk);
        end
        @(negedge clk);
      end
    end
    in_valid = 1'b0;
  end

  // RESULT CHECK
  // Inputs change on the falling edge, where a handshake is judged from the
  // values that the next rising edge will take.
  always @(negedge clk) begin
    result_ready = $urandom_range(1) == 0;
    if (result_valid && result_ready) begin
      if (result_digest == frame_digest[results] && result_length == 64'(frame_length[results])) begin
        passed++;
      end else begin
        failed++;
        $display("MISS frame %0d length %0d: digest %016x, expected %016x", results,
                 frame_length[results], result_digest, frame_digest[results]);
      end
      results++;
    end
  end

  initial begin
    for (int cycle = 0; cycle < 400000; cycle++) begin
      @(posedge clk);
      if (frames > 0 && results == frames) begin
        break;
      end
    end
    if (results != frames) begin
      failed += frames - results;
      $display("MISS %0d frames gave no digest", frames - results);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule

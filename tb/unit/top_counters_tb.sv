// Unit bench of the frame, checker and lane counters and their snapshot, past every segment carry.
`timescale 1ns / 1ps

module top_counters_tb;

  localparam int LANES = 6;
  localparam int ROUNDS = 20;
  localparam int ROUND_CYCLES = 1200000;  // 24 million cycles in all, so every count passes 2^24

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [4:0]  frame_event = '0;
  logic        check_take = 1'b0;
  logic [3:0]  check_bytes = '0;
  logic [31:0] lane_stat [LANES][4];
  logic        snapshot_request = 1'b0;
  logic        snapshot_ack;
  logic [31:0] snapshot [7 + 4*LANES];

  always #0.588 clk = ~clk;

  zdec_top_counters #(
    .LANES (LANES)
  ) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .cross_rst_n      (rst_n),
    .frame_event      (frame_event),
    .check_take       (check_take),
    .check_bytes      (check_bytes),
    .lane_stat        (lane_stat),
    .snapshot_request (snapshot_request),
    .snapshot_ack     (snapshot_ack),
    .snapshot         (snapshot)
  );

  // REFERENCE COUNTS
  longint frames [5];
  longint checker_bytes;
  longint elapsed;
  longint checker_cycles;
  bit     started;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 10) begin
        $display("MISS %s", what);
      end
    end
  endtask

  // Inputs change on the falling edge, and the reference follows each rising one.
  always @(posedge clk) begin
    if (rst_n) begin
      for (int i = 0; i < 5; i++) begin
        frames[i] += longint'(frame_event[i]);
      end
      if (check_take && check_bytes != 0) begin
        checker_bytes += longint'(check_bytes);
        started = 1'b1;
        elapsed++;
        checker_cycles = elapsed;
      end else if (started) begin
        elapsed++;
      end
    end
  end

  // SNAPSHOT
  // The request is a pclk level, so it is held until the acknowledge has
  // risen and then dropped until it has fallen, with the inputs quiet.
  task automatic take_snapshot();
    @(negedge clk);
    frame_event = '0;
    check_take = 1'b0;
    repeat (2) @(negedge clk);
    snapshot_request = 1'b1;
    while (!snapshot_ack) begin
      @(negedge clk);
    end
    repeat (3) @(negedge clk);
    snapshot_request = 1'b0;
    while (snapshot_ack) begin
      @(negedge clk);
    end
  endtask

  task automatic compare(input int round);
    for (int i = 0; i < 5; i++) begin
      check(snapshot[i] == 32'(frames[i]),
            $sformatf("round %0d: frame count %0d is %08x, expected %08x", round, i, snapshot[i], 32'(frames[i])));
    end
    check(snapshot[5] == 32'(checker_bytes),
          $sformatf("round %0d: checker bytes %08x, expected %08x", round, snapshot[5], 32'(checker_bytes)));
    check(snapshot[6] == 32'(checker_cycles),
          $sformatf("round %0d: checker cycles %08x, expected %08x", round, snapshot[6], 32'(checker_cycles)));
    for (int n = 0; n < LANES; n++) begin
      for (int j = 0; j < 4; j++) begin
        check(snapshot[7 + 4*n + j] == lane_stat[n][j],
              $sformatf("round %0d: lane %0d counter %0d is %08x, expected %08x", round, n, j,
                        snapshot[7 + 4*n + j], lane_stat[n][j]));
      end
    end
  endtask

  // SEQUENCE
  // Frame events are dense in most rounds, so the frame counts pass 2^24 as
  // well as the byte count, and sparse in the others.
  initial begin
    for (int i = 0; i < 5; i++) begin
      frames[i] = 0;
    end
    checker_bytes = 0;
    elapsed = 0;
    checker_cycles = 0;
    started = 1'b0;
    for (int n = 0; n < LANES; n++) begin
      for (int j = 0; j < 4; j++) begin
        lane_stat[n][j] = '0;
      end
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    take_snapshot();
    compare(0);

    for (int round = 1; round <= ROUNDS; round++) begin
      for (int cycle = 0; cycle < ROUND_CYCLES; cycle++) begin
        @(negedge clk);
        frame_event = round % 4 == 3 || $urandom_range(0, 31) == 0 ? 5'($urandom) & 5'($urandom) : 5'h1F;
        check_take = $urandom_range(0, 7) != 0;
        check_bytes = 4'($urandom_range(0, 8));
      end
      for (int n = 0; n < LANES; n++) begin
        for (int j = 0; j < 4; j++) begin
          lane_stat[n][j] = $urandom;
        end
      end
      take_snapshot();
      compare(round);
    end

    check(frames[0] > 64'h100_0000 && checker_bytes > 64'h100_0000, "the counts passed 2^24");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule

// Frame and checker counters, and the snapshot of every counter for the register file.
module zdec_top_counters #(
  parameter int LANES = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cross_rst_n,

  input  logic [4:0]  frame_event,
  input  logic        check_take,
  input  logic [3:0]  check_bytes,
  input  logic [31:0] lane_stat [LANES][4],

  // SNAPSHOT HANDSHAKE WITH PCLK
  input  logic        snapshot_request,   // pclk level
  output logic        snapshot_ack,
  output logic [31:0] snapshot [7 + 4*LANES]
);

  logic [31:0] frames [5];
  logic [31:0] checker_bytes;
  logic [31:0] checker_cycles;
  logic [31:0] elapsed;
  logic        started;
  logic        hashed;
  logic        request_in_clk;

  // FRAME COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 5; i++) begin
        frames[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 5; i++) begin
        if (frame_event[i]) begin
          frames[i] <= frames[i] + 1'b1;
        end
      end
    end
  end

  // CHECKER BYTES AND CYCLES
  // The cycle count runs from the first byte ever hashed and is copied at each
  // later byte, so it spans first to latest byte, both included.
  assign hashed = check_take && check_bytes != 0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
      elapsed <= '0;
      checker_bytes <= '0;
      checker_cycles <= '0;
    end else begin
      if (started || hashed) begin
        elapsed <= elapsed + 1'b1;
      end
      if (hashed) begin
        started <= 1'b1;
        checker_bytes <= checker_bytes + 32'(check_bytes);
        checker_cycles <= elapsed + 1'b1;
      end
    end
  end

  // SNAPSHOT
  zdec_sync u_request_to_clk (
    .clk   (clk),
    .rst_n (cross_rst_n),
    .d     (snapshot_request),
    .q     (request_in_clk)
  );

  always_ff @(posedge clk) begin
    if (!cross_rst_n) begin
      snapshot_ack <= 1'b0;
    end else begin
      snapshot_ack <= request_in_clk;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 7 + 4*LANES; i++) begin
        snapshot[i] <= '0;
      end
    end else if (request_in_clk && !snapshot_ack) begin
      for (int i = 0; i < 5; i++) begin
        snapshot[i] <= frames[i];
      end
      snapshot[5] <= checker_bytes;
      snapshot[6] <= checker_cycles;
      for (int n = 0; n < LANES; n++) begin
        for (int j = 0; j < 4; j++) begin
          snapshot[7 + 4*n + j] <= lane_stat[n][j];
        end
      end
    end
  end

endmodule

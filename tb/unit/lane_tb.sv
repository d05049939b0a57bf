// Unit testbench of three lanes joined in a ring, fed units in ring order and checked at their output ports.
`timescale 1ns / 1ps

module lane_tb;

  localparam int LANES = 3;               // the smallest ring in which a raw unit never waits on its own sender
  localparam int MAX_WORDS = 262144;
  localparam int TIMEOUT_CYCLES = 2000000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.588 clk = ~clk;

  // STIMULUS AND EXPECTED OUTPUT
  logic [63:0] unit_words [MAX_WORDS];
  logic [63:0] expect_words [MAX_WORDS];
  string       case_dir;
  int          seed;
  bit          stalls;                  // random gaps on the block port and back-pressure at the output
  int          unit_total;
  int          failures;
  int          units_checked;
  int          bytes_checked;
  longint      cycle;

  // LANE PORTS
  logic        blk_valid [LANES];
  logic        blk_ready [LANES];
  logic [63:0] blk_data [LANES];
  logic [3:0]  blk_bytes [LANES];
  logic        blk_end [LANES];
  logic [2:0]  blk_kind [LANES];
  logic        blk_first [LANES];
  logic        blk_last [LANES];
  logic [13:0] blk_size [LANES];
  logic        ring_valid [LANES];
  logic        ring_ready [LANES];
  logic [63:0] ring_data [LANES];
  logic [2:0]  ring_kind [LANES];
  logic        out_valid [LANES];
  logic        out_ready [LANES];
  logic [63:0] out_data [LANES];
  logic [3:0]  out_bytes [LANES];
  logic        out_end [LANES];
  logic        out_error [LANES];
  logic [31:0] stat_units [LANES];
  logic [31:0] stat_huf_lookups [LANES];
  logic [31:0] stat_huf_cycles [LANES];
  logic [31:0] stat_exec_cycles [LANES];
  logic [3:0]  scan_out [LANES];

  for (genvar n = 0; n < LANES; n++) begin : g_lane
    zdec_lane u_lane (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (1'b0),
      .scan_mode        (1'b0),
      .scan_in          (4'd0),
      .scan_out         (scan_out[n]),
      .blk_valid        (blk_valid[n]),
      .blk_ready        (blk_ready[n]),
      .blk_data         (blk_data[n]),
      .blk_bytes        (blk_bytes[n]),
      .blk_end          (blk_end[n]),
      .blk_kind         (blk_kind[n]),
      .blk_first        (blk_first[n]),
      .blk_last         (blk_last[n]),
      .blk_size         (blk_size[n]),
      .ring_in_valid    (ring_valid[(n + LANES - 1) % LANES]),
      .ring_in_ready    (ring_ready[(n + LANES - 1) % LANES]),
      .ring_in_data     (ring_data[(n + LANES - 1) % LANES]),
      .ring_in_kind     (ring_kind[(n + LANES - 1) % LANES]),
      .ring_out_valid   (ring_valid[n]),
      .ring_out_ready   (ring_ready[n]),
      .ring_out_data    (ring_data[n]),
      .ring_out_kind    (ring_kind[n]),
      .out_valid        (out_valid[n]),
      .out_ready        (out_ready[n]),
      .out_data         (out_data[n]),
      .out_bytes        (out_bytes[n]),
      .out_end          (out_end[n]),
      .out_error        (out_error[n]),
      .stat_units       (stat_units[n]),
      .stat_huf_lookups (stat_huf_lookups[n]),
      .stat_huf_cycles  (stat_huf_cycles[n]),
      .stat_exec_cycles (stat_exec_cycles[n])
    );
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // DISPATCH IN RING ORDER
  task automatic send_units();
    int index;
    index = 1;
    for (int u = 0; u < unit_total; u++) begin
      logic [63:0] descriptor;
      int          lane;
      int          length;
      int          beats;
      descriptor = unit_words[index];
      index++;
      lane = u % LANES;
      length = int'(descriptor[13:0]);
      beats = (length + 7) / 8;
      if (beats == 0)
        beats = 1;
      // inputs change at the falling edge, so every transfer is decided before the rising one
      for (int b = 0; b < beats; b++) begin
        while (stalls && $urandom_range(0, 3) == 0)
          @(negedge clk);
        blk_valid[lane] = 1'b1;
        blk_data[lane] = (length == 0) ? 64'd0 : unit_words[index + b];
        blk_bytes[lane] = (b == beats - 1) ? 4'(length - 8 * b) : 4'd8;
        blk_end[lane] = b == beats - 1;
        blk_kind[lane] = descriptor[63:61];
        blk_first[lane] = descriptor[60];
        blk_last[lane] = descriptor[59];
        blk_size[lane] = descriptor[50:37];
        while (!blk_ready[lane])
          @(negedge clk);
        @(negedge clk);
        blk_valid[lane] = 1'b0;
      end
      index += (length + 7) / 8;
    end
  endtask

  // IN-ORDER MERGE AND CHECK
  task automatic check_units();
    int index;
    index = 0;
    for (int u = 0; u < unit_total; u++) begin
      logic [63:0] expected;
      int          lane;
      int          length;
      int          received;
      logic        finished;
      logic        unit_ok;
      expected = expect_words[index];
      index++;
      lane = u % LANES;
      length = int'(expected[13:0]);
      received = 0;
      finished = 1'b0;
      unit_ok = 1'b1;
      while (!finished) begin
        @(negedge clk);
        out_ready[lane] = !stalls || $urandom_range(0, 4) != 0;
        if (out_valid[lane] && out_ready[lane]) begin
          if (!expected[63]) begin
            for (int k = 0; k < int'(out_bytes[lane]); k++) begin
              logic [7:0] want;
              want = expect_words[index + (received + k) / 8][8 * ((received + k) % 8) +: 8];
              if (received + k >= length || out_data[lane][8 * k +: 8] !== want)
                unit_ok = 1'b0;
            end
            if (out_bytes[lane] != 4'd8 && !out_end[lane])
              unit_ok = 1'b0;
          end
          received += int'(out_bytes[lane]);
          if (out_end[lane]) begin
            finished = 1'b1;
            if (out_error[lane] !== expected[63])
              unit_ok = 1'b0;
            if (!expected[63] && received != length)
              unit_ok = 1'b0;
          end
        end
      end
      @(negedge clk);
      out_ready[lane] = 1'b0;
      if (!unit_ok) begin
        failures++;
        $display("lane_tb: unit %0d on lane %0d: MISMATCH (expected %0d bytes, error %0b; received %0d bytes, error %0b)",
                 u, lane, length, expected[63], received, out_error[lane]);
      end
      units_checked++;
      bytes_checked += received;
      index += (length + 7) / 8;
    end
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_dir))
      $fatal(1, "lane_tb: no +case=DIR given");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    stalls = !$test$plusargs("no_stalls");
    for (int i = 0; i < MAX_WORDS; i++) begin
      unit_words[i] = 64'hx;
      expect_words[i] = 64'hx;
    end
    $readmemh({case_dir, "/units.hex"}, unit_words);
    $readmemh({case_dir, "/expect.hex"}, expect_words);
    if ($isunknown(unit_words[0]))
      $fatal(1, "lane_tb: cannot read %s/units.hex", case_dir);
    unit_total = int'(unit_words[0]);
    failures = 0;
    units_checked = 0;
    bytes_checked = 0;
    cycle = 0;
    for (int n = 0; n < LANES; n++) begin
      blk_valid[n] = 1'b0;
      out_ready[n] = 1'b0;
    end

    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    fork
      send_units();
      check_units();
    join

    repeat (20) @(posedge clk);
    for (int n = 0; n < LANES; n++)
      $display("lane_tb: lane %0d units %0d exec cycles %0d huffman lookups %0d in %0d cycles", n,
               stat_units[n], stat_exec_cycles[n], stat_huf_lookups[n], stat_huf_cycles[n]);
    $display("lane_tb: %s: %0d units, %0d bytes, %0d cycles, %0d mismatches", case_dir, units_checked,
             bytes_checked, cycle, failures);
    if (failures != 0 || units_checked != unit_total)
      $fatal(1, "lane_tb: FAIL");
    $display("lane_tb: PASS");
    $finish;
  end

  initial begin
    #1;
    while (cycle < TIMEOUT_CYCLES)
      @(posedge clk);
    $fatal(1, "lane_tb: FAIL, timeout after %0d cycles with %0d of %0d units checked", cycle, units_checked,
           unit_total);
  end

endmodule

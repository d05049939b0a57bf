// Counts the executor's copy cycles by what limited them, for the rate profile.
package exec_profile_pkg;
  longint running_cycles, full_cycles, partial_cycles, partial_bytes_lost, idle_cycles;
  longint partial_two_segments, partial_next_match_fits, partial_second_waits, partial_short_offset, partial_other;
  longint idle_no_command, idle_write_queue_full, idle_literal_wait, idle_match_wait, idle_other;
  longint units, unit_words;
  real    last_start, start_gap_cycles, unit_cycles;
  longint start_gaps;
  real    clock_period_ns = 1.176;
endpackage

module exec_profile (
  input logic        clk,
  input logic        free_clk,
  input logic        running,
  input logic        start,
  input logic        done,
  input logic [13:0] out_size,
  input logic [3:0]  take,
  input logic        first_ends,
  input logic        second,
  input logic        lit_phase,
  input logic        cur_valid,
  input logic        cur_from_ring,
  input logic [3:0]  cmd_count,
  input logic [13:0] next_ll,
  input logic        next_from_ring,
  input logic [2:0]  wq_count
);
  import exec_profile_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  real    started_at;
  real    cycle;
  logic   counted = 1'b1;

  // The executor's clock is gated, so unit times are taken on the free clock.
  always @(posedge free_clk)
    cycle = $realtime / clock_period_ns;

  // UNITS
  always @(posedge free_clk) begin
    if (start && (counted || started_at == 0)) begin
      started_at = cycle;
      counted = 1'b0;
      if (last_start != 0) begin
        start_gaps++;
        start_gap_cycles += cycle - last_start;
      end
      last_start = cycle;
    end
    if (done && !counted && started_at != 0) begin
      counted = 1'b1;
      units++;
      unit_words += (out_size + 7) / 8;
      unit_cycles += cycle - started_at;
    end
  end

  // COPY CYCLES
  always @(posedge clk) begin
    if (running) begin
      running_cycles++;
      if (take == 4'd8)
        full_cycles++;
      else if (take != 4'd0) begin
        partial_cycles++;
        partial_bytes_lost += 8 - take;
        if (second)
          partial_two_segments++;
        else if (first_ends && !lit_phase && cmd_count != 0 && next_ll == 0 && next_from_ring)
          partial_next_match_fits++;
        else if (first_ends && !lit_phase && cmd_count != 0 && next_ll == 0)
          partial_short_offset++;
        else if (first_ends)
          partial_second_waits++;
        else
          partial_other++;
      end else begin
        idle_cycles++;
        if (!cur_valid)
          idle_no_command++;
        else if (wq_count == 3'd6)
          idle_write_queue_full++;
        else if (lit_phase)
          idle_literal_wait++;
        else if (cur_from_ring)
          idle_match_wait++;
        else
          idle_other++;
      end
    end
  end
endmodule

bind zdec_exec exec_profile u_exec_profile (
  .clk            (clk),
  .free_clk       (zdec_tb.dut.clk),
  .running        (running),
  .start          (start),
  .done           (done),
  .out_size       (out_size),
  .take           (take),
  .first_ends     (first_ends),
  .second         (second),
  .lit_phase      (lit_phase),
  .cur_valid      (cur_valid),
  .cur_from_ring  (cur_from_ring),
  .cmd_count      (cmd_count),
  .next_ll        (cmd_fifo[0].ll),
  .next_from_ring (cmd_fifo[0].from_ring),
  .wq_count       (wq_count)
);

module exec_profile_report;
  import exec_profile_pkg::*;

  initial
    void'($value$plusargs("period_ns=%f", clock_period_ns));

  final begin
    $display("PROFILE executor running %0d cycles: %0d full words, %0d partial (%0d bytes short), %0d idle",
             running_cycles, full_cycles, partial_cycles, partial_bytes_lost, idle_cycles);
    $display("PROFILE partial cycles: %0d took two segments and still ended short, %0d ended before a ring match that waits for a cycle of its own, %0d ended before a short-offset match, %0d ended with the next segment not ready, %0d other",
             partial_two_segments, partial_next_match_fits, partial_short_offset, partial_second_waits, partial_other);
    $display("PROFILE idle cycles: %0d no command, %0d write queue full, %0d literals not ready, %0d match words not ready, %0d other",
             idle_no_command, idle_write_queue_full, idle_literal_wait, idle_match_wait, idle_other);
    $display("PROFILE units %0d, output words %0d, %.0f cycles from start to done, %.1f cycles between one executor start and the next",
             units, unit_words, unit_cycles, start_gap_cycles / start_gaps);
  end
endmodule

bind zdec_tb exec_profile_report u_exec_profile_report ();

// Prints the cycle of every step of every lane unit, for the rate model's unit costs.
module lane_trace (
  input logic       clk,
  input logic [1:0] unit_state,
  input logic [2:0] unit_kind,
  input logic       unit_first,
  input logic       unit_last,
  input logic       bw_done,
  input logic       lit_done,
  input logic       seq_start,
  input logic       seq_done,
  input logic       decoders_free,
  input logic       handoff_in,
  input logic       exec_start,
  input logic       exec_done,
  input logic       output_done,
  input logic       send_done,
  input logic       unit_finished
);
  timeunit 1ns;
  timeprecision 1ps;

  longint cycle;
  logic   free_seen;
  logic   handoff_seen;
  logic   output_seen;
  logic   send_seen;
  logic   receiving;
  logic   received;
  logic   executed;

  always @(posedge clk)
    cycle = longint'($realtime / 1.176 + 0.5);

  // EVENTS
  always @(posedge clk) begin
    if (unit_state == 2'd0) begin
      free_seen = 1'b0;
      handoff_seen = 1'b0;
      output_seen = 1'b0;
      send_seen = 1'b0;
    end
    if (unit_state == 2'd1 && !receiving)
      $display("TRACE %m %0d receive_start", cycle);
    receiving = unit_state == 2'd1;
    if (bw_done && !received)
      $display("TRACE %m %0d receive_done kind %0d first %0d last %0d", cycle, unit_kind, unit_first, unit_last);
    if (lit_done)
      $display("TRACE %m %0d literals_done", cycle);
    if (seq_start)
      $display("TRACE %m %0d sequences_start", cycle);
    if (seq_done)
      $display("TRACE %m %0d sequences_done", cycle);
    if (decoders_free && !free_seen) begin
      free_seen = 1'b1;
      $display("TRACE %m %0d decoders_free", cycle);
    end
    if (handoff_in && !handoff_seen) begin
      handoff_seen = 1'b1;
      $display("TRACE %m %0d handoff_in", cycle);
    end
    if (exec_start)
      $display("TRACE %m %0d exec_start", cycle);
    if (exec_done && !executed)
      $display("TRACE %m %0d exec_done", cycle);
    received = bw_done;
    executed = exec_done;
    if (output_done && !output_seen && unit_state != 2'd0) begin
      output_seen = 1'b1;
      $display("TRACE %m %0d output_done", cycle);
    end
    if (send_done && !send_seen && unit_state != 2'd0) begin
      send_seen = 1'b1;
      $display("TRACE %m %0d send_done", cycle);
    end
    if (unit_finished)
      $display("TRACE %m %0d unit_finished", cycle);
  end
endmodule

bind zdec_lane lane_trace u_lane_trace (
  .clk           (clk),
  .unit_state    (unit_state),
  .unit_kind     (unit_kind),
  .unit_first    (unit_first),
  .unit_last     (unit_last),
  .bw_done       (bw_done),
  .lit_done      (lit_done),
  .seq_start     (seq_start),
  .seq_done      (seq_done),
  .decoders_free (unit_known && lit_done_seen && seq_started && lit_released && seq_released),
  .handoff_in    (unit_known && recv_info_valid && recv_offsets_valid),
  .exec_start    (exec_start),
  .exec_done     (exec_done),
  .output_done   (output_done),
  .send_done     (send_done),
  .unit_finished (unit_finished)
);

module merge_trace (
  input logic       clk,
  input logic       lane_take_end,
  input logic [2:0] read_lane,
  input logic       check_take,
  input logic [3:0] check_bytes,
  input logic       check_end
);
  timeunit 1ns;
  timeprecision 1ps;

  longint cycle;
  logic   in_frame = 1'b0;

  always @(posedge clk)
    cycle = longint'($realtime / 1.176 + 0.5);

  // EVENTS
  always @(posedge clk) begin
    if (lane_take_end)
      $display("MERGE %0d unit_end lane %0d", cycle, read_lane);
    if (check_take && check_bytes != 0 && !in_frame) begin
      in_frame = 1'b1;
      $display("MERGE %0d check_first", cycle);
    end
    if (check_take && check_end) begin
      in_frame = 1'b0;
      $display("MERGE %0d check_end bytes %0d", cycle, check_bytes);
    end
  end
endmodule

bind zdec_merge merge_trace u_merge_trace (
  .clk           (clk),
  .lane_take_end (lane_take_end),
  .read_lane     (3'(read_lane)),
  .check_take    (check_valid && check_ready),
  .check_bytes   (check_bytes),
  .check_end     (check_end)
);

// Clear of the lane's output port against its history reads.
module lane_output_clear
  import zdec_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic        reset_n,
  input logic        unit_clear,
  input logic [1:0]  unit_state,
  input logic        unit_error,
  input logic [2:0]  unit_kind,
  input logic        unit_first,
  input logic [8:0]  hist_req,
  input logic [8:0]  hist_gnt,
  input logic        hist_rvalid,

  // BLOCK PORT AND BLOCK WRITER
  input logic        beat_valid,
  input logic        beat_ready,
  input logic [3:0]  beat_bytes,
  input logic        beat_end,
  input logic [2:0]  beat_kind,
  input logic        beat_first,
  input logic        bw_started,
  input logic        bw_done,
  input logic        bw_end_seen,
  input logic        bw_hist_req,
  input logic        bw_lb_req,
  input logic [10:0] bw_words,
  input logic [13:0] bw_bytes,

  // LITERALS AND SEQUENCES DECODERS
  input logic        lit_start,
  input logic        lit_started,
  input logic        lit_busy,
  input logic        lit_done,
  input logic        lit_done_seen,
  input logic [1:0]  lit_age,
  input logic        lit_seq_early,
  input logic        lit_error,
  input logic        lit_oversized,
  input logic [13:0] lit_size,
  input logic        seq_start,
  input logic        seq_started,
  input logic        seq_busy,
  input logic        seq_done,
  input logic        seq_done_seen,
  input logic [1:0]  seq_age,
  input logic        seq_error,
  input logic        seq_oversized,
  input logic        seq_resolve_error,
  input logic        seq_lengths_known,
  input logic [16:0] seq_match_total,

  // EXECUTOR
  input logic        exec_start,
  input logic        exec_started,
  input logic        exec_busy,
  input logic        exec_done,
  input logic        exec_error,
  input logic [13:0] exec_size,
  input logic [10:0] exec_words,
  input logic [12:0] exec_base,

  // RING
  input logic        recv_busy,
  input logic        recv_done,
  input logic        recv_killed,
  input logic        recv_info_valid,
  input logic [12:0] recv_base,
  input logic        send_done,

  // OUTPUT PORT
  input logic        output_start,
  input logic        output_started,
  input logic        active,
  input logic        final_sent,
  input logic [12:0] base,
  input logic [10:0] words_written,
  input logic [13:0] size,
  input logic [10:0] read_index,
  input logic [2:0]  in_flight,
  input logic [3:0]  stream_count,
  input logic [2:0]  stream_offset,
  input logic [13:0] sent,
  input logic        out_valid
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] RECEIVE = 2'd1;
  localparam logic [1:0] WORK = 2'd2;
  localparam logic [1:0] CLOSE = 2'd3;

  logic        init = 1'b1;
  logic        armed = 1'b0;              // a reset edge has been seen
  logic        take;
  logic        past_quiet;                // last edge had neither reset nor clear
  logic        past_reset_n;
  logic        past_lit_start;
  logic        past_lit_busy;
  logic        past_lit_held;
  logic        lit_done_since_start;
  logic        seq_done_since_start;
  logic        past_lit_seq_early;
  logic        past_lit_error;
  logic        past_lit_oversized;
  logic [13:0] past_lit_size;
  logic        past_seq_start;
  logic        past_seq_busy;
  logic        past_seq_error;
  logic        past_seq_oversized;
  logic        past_seq_resolve_error;
  logic        past_seq_lengths_known;
  logic [16:0] past_seq_match_total;
  logic        past_exec_start;
  logic        past_exec_busy;
  logic        past_exec_done;
  logic        past_exec_error;
  logic [13:0] past_exec_size;
  logic [10:0] past_exec_words;
  logic        past_recv_done;
  logic        past_recv_req;
  logic        past_recv_killed;
  logic        past_recv_info_valid;
  logic [12:0] past_recv_base;
  logic        past_send_done;
  logic [10:0] popped;
  logic [11:0] pass_words;

  assign take = beat_valid && beat_ready;
  assign popped = read_index - 11'(stream_count) - 11'(in_flight);
  assign pass_words = 12'(bw_words) + 12'(bw_hist_req) + 12'(bw_lb_req);

  always_ff @(posedge clk) begin
    init <= 1'b0;
    if (!reset_n)
      armed <= 1'b1;
    past_quiet <= reset_n && !unit_clear;
    past_reset_n <= reset_n;
    past_lit_start <= lit_start;
    past_lit_busy <= lit_busy;
    past_lit_seq_early <= lit_seq_early;
    past_lit_held <= lit_done || lit_done_since_start;
    if (!reset_n || lit_start)
      lit_done_since_start <= 1'b0;
    else if (lit_done)
      lit_done_since_start <= 1'b1;
    if (!reset_n || seq_start)
      seq_done_since_start <= 1'b0;
    else if (seq_done)
      seq_done_since_start <= 1'b1;
    past_lit_error <= lit_error;
    past_lit_oversized <= lit_oversized;
    past_lit_size <= lit_size;
    past_seq_start <= seq_start;
    past_seq_busy <= seq_busy;
    past_seq_error <= seq_error;
    past_seq_oversized <= seq_oversized;
    past_seq_resolve_error <= seq_resolve_error;
    past_seq_lengths_known <= seq_lengths_known;
    past_seq_match_total <= seq_match_total;
    past_exec_start <= exec_start;
    past_exec_busy <= exec_busy;
    past_exec_done <= exec_done;
    past_exec_error <= exec_error;
    past_exec_size <= exec_size;
    past_exec_words <= exec_words;
    past_recv_done <= recv_done;
    past_recv_req <= hist_req[3];
    past_recv_killed <= recv_killed;
    past_recv_info_valid <= recv_info_valid;
    past_recv_base <= recv_base;
    past_send_done <= send_done;
  end

  // BLOCK PORT
  // The block buffer is cut, so the rules of the lane's block port are put on
  // the beats that the block writer takes.
  always_comb begin
    if (take) begin
      assume (beat_bytes <= 4'd8);
      assume (beat_end || beat_bytes == 4'd8);
      if (bw_started)
        assume (beat_kind == unit_kind && beat_first == unit_first);
      if (beat_kind == UNIT_PASS)
        assume (15'(bw_bytes) + 15'(beat_bytes) <= 15'd8192);
    end
  end

  // CUT UNITS
  always_comb begin
    if (init)
      assume (!rst_n);
    if (!init) begin
      // literals and sequences decoders
      assume (!hist_req[1] || lit_busy);
      assume (!lit_done || (past_lit_busy && past_reset_n && !lit_done_since_start));
      if (!past_reset_n || (!past_lit_busy && !past_lit_start))
        assume (!lit_busy);
      // the early start of the sequences decoder rises while the literals
      // decoder is busy and before its done, and holds until its next start
      if (!past_reset_n || past_lit_start)
        assume (!lit_seq_early);
      else if (lit_seq_early && !past_lit_seq_early)
        assume (past_lit_busy && !lit_done_since_start && !lit_done);
      else if (past_lit_seq_early)
        assume (lit_seq_early);
      assume (!lit_done || lit_age == 2'd3);
      if (past_reset_n && past_lit_held && !past_lit_start) begin
        assume (!past_lit_error || lit_error);
        assume (!past_lit_oversized || lit_oversized);
        assume (lit_size == past_lit_size);
      end
      assume (!hist_req[2] || seq_busy);
      assume (!seq_done || (past_seq_busy && past_reset_n && !seq_done_since_start));
      if (!past_reset_n || (!past_seq_busy && !past_seq_start))
        assume (!seq_busy);
      if (past_reset_n && !past_seq_start) begin
        assume (!past_seq_error || seq_error);
        assume (!past_seq_oversized || seq_oversized);
        assume (!past_seq_resolve_error || seq_resolve_error);
        // the lane's size check reads these, so unit_error does not fall
        if (past_seq_lengths_known)
          assume ((seq_lengths_known && seq_match_total == past_seq_match_total) || seq_error || seq_oversized);
      end

      // executor
      assume (!(hist_req[4] || hist_req[5] || hist_req[6]) || exec_busy);
      if (!past_quiet)
        assume (!exec_busy && !exec_done && !exec_error && exec_words == 11'd0);
      if (past_quiet) begin
        if (!past_exec_busy && !past_exec_start)
          assume (!exec_busy);
        if (!past_exec_busy)
          assume (exec_done == past_exec_done && exec_error == past_exec_error
                  && exec_size == past_exec_size && exec_words == past_exec_words);
        assume (!past_exec_error || exec_error);
        assume (exec_words == past_exec_words || 12'(exec_words) == 12'(past_exec_words) + 12'd1);
        if (past_exec_done)
          assume (exec_done && exec_error == past_exec_error && exec_size == past_exec_size
                  && exec_words == past_exec_words);
      end
      if (exec_done && !exec_error)
        assume (15'({exec_words, 3'b000}) <= 15'(exec_base[2:0]) + 15'(exec_size) + 15'd7);

      // ring receiver and sender
      assume (!hist_req[3] || recv_busy);
      assume (!hist_req[7] || !send_done);
      if (!past_quiet)
        assume (!recv_done && !recv_killed && !recv_info_valid && !send_done && !hist_req[7]);
      if (past_quiet) begin
        assume (!past_recv_done || recv_done);
        if (past_recv_done && !past_recv_req)
          assume (!hist_req[3]);
        assume (!past_recv_killed || recv_killed);
        if (past_recv_info_valid)
          assume (recv_info_valid && recv_base == past_recv_base);
        assume (!past_send_done || send_done);
      end
    end
  end

  // PROPERTY AND THE INVARIANTS BEHIND IT
  always_comb begin
    if (!init && armed) begin
      assert (!(unit_clear && hist_req[8] && hist_gnt[8]));
      assert (!(unit_clear && hist_req[7] && hist_gnt[7]));

      // unit sequence
      assert (!lit_busy || lit_started);
      assert (!lit_done_seen || lit_done_since_start);
      assert (!seq_busy || seq_started);
      assert (!seq_done_seen || seq_done_since_start);
      if (unit_state == IDLE && !unit_clear)
        assert (!bw_started && !lit_started && !seq_started && !exec_started && !output_started);
      if (unit_state == RECEIVE)
        assert (!lit_started && !seq_started && !exec_started && (!output_started || unit_kind == UNIT_PASS));
      assert (!lit_start || (lit_started && lit_age == 2'd0 && !lit_done_seen));
      assert (lit_started || (lit_age == 2'd0 && !lit_done_seen && !seq_started));
      assert (!seq_start || (seq_started && seq_age == 2'd0 && !seq_done_seen));
      assert (seq_started || (seq_age == 2'd0 && !seq_done_seen));
      assert (!seq_started || lit_started);
      assert (!seq_started || lit_done_seen || lit_age == 2'd3);
      assert (!lit_done_seen || lit_age == 2'd3);
      if (reset_n && !unit_clear)
        assert (!lit_done_seen || seq_started || lit_error || lit_oversized || unit_error);
      assert (!exec_start || exec_started);
      assert (exec_started || (!exec_busy && !exec_done));
      assert (!output_start || (output_started && !active));
      assert (!active || output_started);
      assert (!output_started || bw_started);
      assert (!exec_started || exec_start || output_started);
      assert (!unit_clear || unit_state == IDLE);
      assert (unit_state == IDLE || unit_state == RECEIVE || bw_done);
      if (unit_state == CLOSE) begin
        assert (final_sent);
        assert (hist_req[7:0] == 8'd0);
        assert (unit_error || read_index == words_written);
      end

      // block writer
      if (!bw_started)
        assert (!bw_end_seen && !bw_done && bw_words == 11'd0 && bw_bytes == 14'd0 && pass_words == 12'd0);
      if (bw_done)
        assert (bw_end_seen && !bw_hist_req && !bw_lb_req);
      if (bw_started && unit_kind == UNIT_PASS) begin
        assert (bw_bytes <= 14'd8192);
        if (!bw_end_seen)
          assert (15'(bw_bytes) == 15'({pass_words, 3'b000}));
        else
          assert (15'({pass_words, 3'b000}) <= 15'(bw_bytes) + 15'd7
                  && 15'(bw_bytes) <= 15'({pass_words, 3'b000}));
      end

      // reads of the port
      assert (in_flight == 3'(hist_req[8]) + 3'(hist_rvalid));
      assert (5'(stream_count) + 5'(in_flight) <= 5'd6);
      assert (read_index <= words_written);
      assert (12'(read_index) >= 12'(stream_count) + 12'(in_flight));
      assert (!active || unit_state != IDLE || unit_clear);
      if (!active)
        assert (read_index == 11'd0 && stream_count == 4'd0 && !hist_req[8] && !hist_rvalid
                && stream_offset == 3'd0 && sent == 14'd0 && !final_sent);
      if (active && !unit_error && !unit_clear) begin
        assert (15'({popped, 3'b000}) + 15'(stream_offset) == 15'(base[2:0]) + 15'(sent));
        if (unit_kind != UNIT_PASS)
          assert (unit_state == WORK || unit_state == CLOSE);
        if (unit_kind != UNIT_PASS && !unit_first)
          assert (recv_info_valid);
      end

      // after the last beat
      // A word that holds no byte of the unit may still be unread at the last
      // beat. It is read in the next cycle, while the beat waits in the buffer.
      if (final_sent && !unit_error && !unit_clear) begin
        assert (unit_kind == UNIT_PASS ? bw_done : exec_done);
        assert (sent == size);
        if (read_index != words_written)
          assert (out_valid && read_index + 11'd1 == words_written && !hist_req[8] && in_flight == 3'd0);
      end
    end
  end

endmodule

bind zdec_lane lane_output_clear u_output_clear (
  .clk             (clk),
  .rst_n           (rst_n),
  .reset_n         (reset_n),
  .unit_clear      (unit_clear),
  .unit_state      (unit_state),
  .unit_error      (unit_error),
  .unit_kind       (unit_kind),
  .unit_first      (unit_first),
  .hist_req        (hist_req),
  .hist_gnt        (hist_gnt),
  .hist_rvalid     (hist_rvalid[8]),
  .beat_valid      (beat_valid),
  .beat_ready      (beat_ready),
  .beat_bytes      (beat_bytes),
  .beat_end        (beat_end),
  .beat_kind       (beat_kind),
  .beat_first      (beat_first),
  .bw_started      (bw_started),
  .bw_done         (bw_done),
  .bw_end_seen     (u_block_writer.end_seen),
  .bw_hist_req     (u_block_writer.hist_req),
  .bw_lb_req       (u_block_writer.lb_req),
  .bw_words        (unit_words),
  .bw_bytes        (unit_bytes),
  .lit_start       (lit_start),
  .lit_started     (lit_started),
  .lit_busy        (lit_busy),
  .lit_done        (lit_done),
  .lit_done_seen   (lit_done_seen),
  .lit_age         (lit_age),
  .lit_seq_early   (lit_seq_early),
  .lit_error       (lit_error),
  .lit_oversized   (lit_oversized),
  .lit_size        (lit_size),
  .seq_start       (seq_start),
  .seq_started     (seq_started),
  .seq_busy        (seq_busy),
  .seq_done        (seq_done),
  .seq_done_seen   (seq_done_seen),
  .seq_age         (seq_age),
  .seq_error       (seq_error),
  .seq_oversized   (seq_oversized),
  .seq_resolve_error (seq_resolve_error),
  .seq_lengths_known (seq_lengths_known),
  .seq_match_total (seq_match_total),
  .exec_start      (exec_start),
  .exec_started    (exec_started),
  .exec_busy       (exec_busy),
  .exec_done       (exec_done),
  .exec_error      (exec_error),
  .exec_size       (exec_size),
  .exec_words      (exec_words),
  .exec_base       (exec_base),
  .recv_busy       (recv_busy),
  .recv_done       (recv_done),
  .recv_killed     (recv_killed),
  .recv_info_valid (recv_info_valid),
  .recv_base       (recv_base),
  .send_done       (send_done),
  .output_start    (output_start),
  .output_started  (output_started),
  .active          (u_output.active),
  .final_sent      (u_output.final_sent),
  .base            (u_output.base),
  .words_written   (u_output.words_written),
  .size            (u_output.size),
  .read_index      (u_output.read_index),
  .in_flight       (u_output.in_flight),
  .stream_count    (u_output.stream_count),
  .stream_offset   (u_output.u_stream.offset),
  .sent            (u_output.sent),
  .out_valid       (out_valid)
);

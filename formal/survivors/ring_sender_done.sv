// The ring sender holds done, with no history read, until its next clear.
module ring_sender_done (
  input logic        clk,
  input logic        rst_n,
  input logic        clear,
  input logic        done,
  input logic        hist_req,
  input logic        hist_gnt,
  input logic        hist_rvalid,
  input logic        unit_error,
  input logic        exec_done,
  input logic        exec_write,
  input logic [10:0] written_words,
  input logic [10:0] a_total,             // words of the unit from base and size_early
  input logic        settled,             // IDLE or FINISHED
  input logic [2:0]  reads_in_flight,
  input logic        snoop_take,
  input logic [2:0]  queue_count
);

  logic init = 1'b1;
  logic reset_seen = 1'b0;
  logic past_quiet;                       // last edge had neither reset nor clear
  logic past_done;
  logic past_read;                        // a read granted at the last edge

  always_ff @(posedge clk) begin
    init <= 1'b0;
    if (!rst_n)
      reset_seen <= 1'b1;
    past_quiet <= rst_n && !clear;
    past_done <= done;
    past_read <= rst_n && hist_req && hist_gnt;
  end

  always_comb begin
    // The history arbiter returns a read in the cycle after its grant. A
    // clear that met a granted read would let reads_in_flight wrap, as in the
    // output port, so the lane is taken to clear the sender only without one.
    if (init)
      assume (!rst_n);
    assume (!hist_gnt || hist_req);
    assume (!(clear && hist_req && hist_gnt));
    // TAIL_A ends in the cycle that reads its last word, so a later write or
    // word of the executor would reach FINISHED. Once done, the executor
    // writes nothing (exec_result_hold), and without an error its output size
    // is the size_early that the lane gives the sender.
    assume (!(exec_done && exec_write));
    if (exec_done && !unit_error)
      assume (written_words <= a_total);
    if (!init)
      assume (hist_rvalid == past_read);
    if (!init && reset_seen) begin
      assert (!done || !hist_req);
      if (!past_quiet)
        assert (!done && !hist_req);
      if (past_quiet && past_done)
        assert (done);
      assert (reads_in_flight == 3'(hist_req) + 3'(hist_rvalid));
      assert (4'(queue_count) + 4'(reads_in_flight) + 4'(snoop_take) <= 4'd4);
      if (settled)
        assert (!hist_req && reads_in_flight == 3'd0 && !snoop_take);
    end
  end

endmodule

bind zdec_ring_sender ring_sender_done u_done (
  .clk             (clk),
  .rst_n           (rst_n),
  .clear           (clear),
  .done            (done),
  .hist_req        (hist_req),
  .hist_gnt        (hist_gnt),
  .hist_rvalid     (hist_rvalid),
  .unit_error      (unit_error),
  .exec_done       (exec_done),
  .exec_write      (exec_write),
  .written_words   (written_words),
  .a_total         (a_total),
  .settled         (state == IDLE || state == FINISHED),
  .reads_in_flight (reads_in_flight),
  .snoop_take      (snoop_take),
  .queue_count     (queue_count)
);

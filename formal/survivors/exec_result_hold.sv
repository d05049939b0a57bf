// Results and history writes of the executor between its starts.
module exec_result_hold (
  input logic        clk,
  input logic        rst_n,
  input logic        clear,
  input logic        start,
  input logic        busy,
  input logic        done,
  input logic        error,
  input logic [13:0] out_size,
  input logic [10:0] written_words,
  input logic        hist_wr_req,
  input logic        idle,
  input logic        drain,
  input logic        finished,
  input logic [2:0]  wq_count
);

  logic        init = 1'b1;
  logic        reset_seen = 1'b0;
  logic        past_quiet;                // last edge had neither reset nor clear
  logic        past_start;
  logic        past_busy;
  logic        past_done;
  logic        past_error;
  logic [13:0] past_size;
  logic [10:0] past_words;

  always_ff @(posedge clk) begin
    init <= 1'b0;
    if (!rst_n)
      reset_seen <= 1'b1;
    past_quiet <= rst_n && !clear;
    past_start <= start;
    past_busy <= busy;
    past_done <= done;
    past_error <= error;
    past_size <= out_size;
    past_words <= written_words;
  end

  always_comb begin
    if (init)
      assume (!rst_n);
    if (!init && reset_seen) begin
      assert (busy || !hist_wr_req);
      assert (!done || !hist_wr_req);
      assert (done || !finished);
      assert (!done || finished || (drain && error && !hist_wr_req));
      if (idle)
        assert (!error && written_words == 11'd0 && wq_count == 3'd0);
      if (!past_quiet)
        assert (!busy && !done && !error && written_words == 11'd0);
      if (past_quiet) begin
        if (!past_busy && !past_start)
          assert (!busy);
        if (!past_busy)
          assert (done == past_done && error == past_error && out_size == past_size
                  && written_words == past_words);
        assert (!past_error || error);
        assert (written_words == past_words || written_words == past_words + 11'd1);
        if (past_done)
          assert (done && error == past_error && out_size == past_size && written_words == past_words);
      end
    end
  end

endmodule

bind zdec_exec exec_result_hold u_result_hold (
  .clk           (clk),
  .rst_n         (rst_n),
  .clear         (clear),
  .start         (start),
  .busy          (busy),
  .done          (done),
  .error         (error),
  .out_size      (out_size),
  .written_words (written_words),
  .hist_wr_req   (hist_wr_req),
  .idle          (state == IDLE),
  .drain         (state == DRAIN),
  .finished      (state == FINISHED),
  .wq_count      (wq_count)
);

// Second-stream base that the literals decoder hands to engine A at its start.
module lit_decoder_next_base (
  input logic clk,
  input logic rst_n,
  input logic setup,                      // STREAM_SETUP
  input logic four_streams,
  input logic after_setup,                // the states that follow STREAM_SETUP up to DEFER_NEXT
  input logic a_start,
  input logic a_next
);

  logic init = 1'b1;
  logic next_written;                     // a_next written since the reset
  logic base_written;                     // a_next_base written since the reset

  always_ff @(posedge clk) begin
    init <= 1'b0;
    if (!rst_n) begin
      next_written <= 1'b0;
      base_written <= 1'b0;
    end else if (setup) begin
      next_written <= 1'b1;
      if (four_streams)
        base_written <= 1'b1;
    end
  end

  always_comb begin
    if (init)
      assume (!rst_n);
    if (!init) begin
      assert (!a_start || next_written);
      assert (!(a_start && a_next) || base_written);
      assert (!(next_written && a_next) || base_written);
      assert (!after_setup || next_written);
    end
  end

endmodule

bind zdec_lit_decoder lit_decoder_next_base u_next_base (
  .clk          (clk),
  .rst_n        (rst_n),
  .setup        (state == STREAM_SETUP),
  .four_streams (four_streams),
  .after_setup  (state inside {KEEP_COUNT, KEEP_PLAN, KEEP_FIT, KEEP_SIZE, KEEP_COPY, KEEP_WRITE, DEFER_NEXT}),
  .a_start      (a_start),
  .a_next       (a_next)
);

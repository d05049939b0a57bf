// Executor starts against its reset, for the registers that a start loads without one.
module exec_start_reset (
  input logic clk,
  input logic rst_n,
  input logic start,
  input logic active,                     // any state but IDLE
  input logic a_valid,
  input logic b_valid,
  input logic done
);

  logic init = 1'b1;
  logic loaded;                           // a start since the last reset edge

  always_ff @(posedge clk) begin
    init <= 1'b0;
    if (!rst_n)
      loaded <= 1'b0;
    else if (start)
      loaded <= 1'b1;
  end

  // position and lits_used are read by stage B
  always_comb begin
    if (init)
      assume (!rst_n);
    if (!init) begin
      assert (!active || loaded);
      assert (!a_valid || loaded);
      assert (!b_valid || loaded);
      assert (!done || loaded);
      assert (!done || active);
    end
  end

endmodule

bind zdec_exec exec_start_reset u_start_reset (
  .clk     (clk),
  .rst_n   (rst_n),
  .start   (start),
  .active  (state != IDLE),
  .a_valid (a_valid),
  .b_valid (b_valid),
  .done    (done)
);

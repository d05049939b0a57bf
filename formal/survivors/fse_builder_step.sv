// Step of the FSE symbol spread, loaded before the spread reads it.
module fse_builder_step (
  input logic clk,
  input logic rst_n,
  input logic taken,                      // start taken in S_IDLE
  input logic rle,
  input logic reading,                    // S_NEXT or S_WRITE
  input logic building                    // any state that follows a table start
);

  logic init = 1'b1;
  logic loaded;                           // step loaded by a start in mode 0 or 2

  always_ff @(posedge clk) begin
    init <= 1'b0;
    if (!rst_n)
      loaded <= 1'b0;
    else if (taken)
      loaded <= !rle;
  end

  always_comb begin
    if (init)
      assume (!rst_n);
    if (!init) begin
      assert (!reading || loaded);
      assert (!building || loaded);
    end
  end

endmodule

bind zdec_fse_builder fse_builder_step u_step (
  .clk      (clk),
  .rst_n    (rst_n),
  .taken    (state == S_IDLE && start),
  .rle      (mode == 2'd1),
  .reading  (state == S_NEXT || state == S_WRITE),
  .building (state inside {S_LOW, S_LOW_READ, S_LOW_WRITE, S_SELECT, S_NEXT, S_READ, S_WRITE, S_FINAL})
);

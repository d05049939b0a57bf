// Builder starts of the sequences decoder against the builders' states.
module fse_builder_idle (
  input logic idle
);
endmodule

bind zdec_fse_builder fse_builder_idle u_idle (.idle(state == S_IDLE));

module seq_decoder_build_start (
  input logic       clk,
  input logic       rst_n,
  input logic [2:0] build_start,
  input logic [2:0] build_active,
  input logic [2:0] built,
  input logic [2:0] idle,                 // each builder in S_IDLE
  input logic       quiet                 // neither S_PREPARE nor S_FINISH
);

  logic init = 1'b1;

  always_ff @(posedge clk)
    init <= 1'b0;

  always_comb begin
    if (init)
      assume (!rst_n);
    if (!init) begin
      for (int t = 0; t < 3; t++) begin
        assert (!build_start[t] || idle[t]);
        assert (idle[t] || build_active[t]);
        assert (!(quiet || built[t]) || (idle[t] && !build_active[t]));
      end
    end
  end

endmodule

bind zdec_seq_decoder seq_decoder_build_start u_build_start (
  .clk          (clk),
  .rst_n        (rst_n),
  .build_start  (build_start),
  .build_active (build_active),
  .built        (built),
  .idle         ({u_ml_builder.u_idle.idle, u_of_builder.u_idle.idle, u_ll_builder.u_idle.idle}),
  .quiet        (state != S_PREPARE && state != S_FINISH)
);

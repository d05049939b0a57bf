// Counts history reads of the output port that are still open when its unit is cleared.
module output_probe (
  input logic       clk,
  input logic       rst_n,
  input logic       clear,
  input logic       hist_req,
  input logic       hist_gnt,
  input logic       hist_rvalid,
  input logic       read_issue,
  input logic [2:0] in_flight,
  input logic       final_sent
);
  int grants_at_clear = 0;
  int reads_open_at_clear = 0;
  int count_wraps = 0;
  int reads_after_end = 0;

  always @(posedge clk) begin
    if (rst_n && clear && hist_req && hist_gnt)
      grants_at_clear++;
    if (rst_n && clear && in_flight != 3'd0)
      reads_open_at_clear++;
    if (rst_n && !clear && in_flight == 3'd0 && hist_rvalid && !read_issue)
      count_wraps++;
    if (rst_n && !clear && final_sent && read_issue)
      reads_after_end++;
  end

  final
    $display("PROBE %m grants_at_clear %0d reads_open_at_clear %0d count_wraps %0d reads_after_end %0d",
             grants_at_clear, reads_open_at_clear, count_wraps, reads_after_end);
endmodule

bind zdec_lane_output output_probe u_probe (.*);

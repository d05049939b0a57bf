// Small first-in first-out queue of registers with its head at entry 0.
module zdec_top_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             not_empty,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  logic [WIDTH-1:0] entry [DEPTH];
  logic [$clog2(DEPTH+1)-1:0] count_after_pop;

  assign head = entry[0];
  assign not_empty = count != 0;
  assign count_after_pop = pop ? count - 1'b1 : count;

  // COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= push ? count_after_pop + 1'b1 : count_after_pop;
    end
  end

  // ENTRIES, SHIFTED TOWARDS THE HEAD ON POP
  // Both candidates are formed from the count alone and pop only picks one,
  // because pop tends to arrive late in the cycle.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (pop) begin
        if (push && i == int'(count) - 1) begin
          entry[i] <= push_data;
        end else if (i < DEPTH - 1) begin
          entry[i] <= entry[i+1];
        end
      end else if (push && i == int'(count)) begin
        entry[i] <= push_data;
      end
    end
  end

endmodule

// Source stream of the executor: a short queue of aligned words and the eight bytes at its read offset.
module zdec_exec_stream #(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  // WORDS FROM MEMORY
  input  logic        push,
  input  logic [63:0] push_data,
  input  logic        push_second,        // a second word behind the first, in the same cycle
  input  logic [63:0] push_second_data,
  output logic [3:0]  count,

  // BYTES TO THE COPY ENGINE
  output logic [63:0] bytes_out,          // bytes at the read offset, byte 0 first
  output logic [3:0]  available,          // bytes queued from the read offset, up to 8
  input  logic        take,
  input  logic [3:0]  take_bytes,         // 0 to 8
  input  logic        take_finish,        // drop the rest of the current word as well
  input  logic        load_offset,
  input  logic [2:0]  new_offset
);

  logic [63:0]      word [DEPTH];
  logic [2:0]       offset;
  logic [4:0]       position;
  logic [1:0]       pops;
  logic [3:0]       kept;
  logic [127:0]     window;

  // ALIGNER
  assign window = {word[1], word[0]};
  assign bytes_out = window[{1'b0, offset, 3'b000} +: 64];
  assign available = (count >= 4'd2) ? 4'd8 : (count == 4'd1) ? 4'd8 - {1'b0, offset} : 4'd0;

  // POPS
  always_comb begin
    position = {2'b00, offset} + {1'b0, take_bytes};
    pops = 2'd0;
    if (take) begin
      if (take_finish)
        pops = (position == 5'd0) ? 2'd0 : (position <= 5'd8) ? 2'd1 : 2'd2;
      else
        pops = position[4:3];
    end
    kept = count - {2'b00, pops};
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      count <= '0;
      offset <= '0;
    end else begin
      count <= kept + {3'b000, push} + {3'b000, push_second};
      if (load_offset)
        offset <= new_offset;
      else if (take)
        offset <= position[2:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (i + int'(pops) < DEPTH && i + int'(pops) < int'(count))
        word[i] <= word[(i + int'(pops)) % DEPTH];
      else if (push && i == int'(kept))
        word[i] <= push_data;
      else if (push_second && i == int'(kept) + 1)
        word[i] <= push_second_data;
    end
  end

endmodule

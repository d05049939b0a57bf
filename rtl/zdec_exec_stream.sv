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
  input  logic [2:0]  new_offset,

  // BYTES OF THE NEXT SOURCE BEHIND THE ONE IN PROGRESS
  input  logic        view_after_take,    // the view starts behind a finishing take of view_take_bytes
  input  logic [3:0]  view_take_bytes,
  input  logic [2:0]  view_offset,
  output logic [63:0] view_bytes,
  output logic [3:0]  view_available,
  input  logic        take_view,          // bytes taken from the view as well, in place of load_offset
  input  logic [3:0]  take_view_bytes
);

  logic [63:0]      word [DEPTH];
  logic [2:0]       offset;
  logic [4:0]       position;
  logic [2:0]       pops;
  logic [3:0]       kept;
  logic [127:0]     window;
  logic [4:0]       view_start;
  logic [1:0]       view_skip;
  logic [3:0]       view_count;
  logic [127:0]     view_window;
  logic [4:0]       view_position;

  // ALIGNER
  assign window = {word[1], word[0]};
  assign bytes_out = window[{1'b0, offset, 3'b000} +: 64];
  assign available = (count >= 4'd2) ? 4'd8 : (count == 4'd1) ? 4'd8 - {1'b0, offset} : 4'd0;

  // VIEW
  // The next source starts in the word after the finishing source, or at the head when none finishes.
  assign view_start = {2'b00, offset} + {1'b0, view_take_bytes};
  assign view_skip = !view_after_take ? 2'd0 : (view_start == 5'd0) ? 2'd0 : (view_start <= 5'd8) ? 2'd1 : 2'd2;
  assign view_count = count - {2'b00, view_skip};
  assign view_window = (view_skip == 2'd0) ? {word[1], word[0]} : (view_skip == 2'd1) ? {word[2], word[1]} : {word[3], word[2]};
  assign view_bytes = view_window[{1'b0, view_offset, 3'b000} +: 64];
  assign view_available = (count < {2'b00, view_skip}) ? 4'd0
                          : (view_count >= 4'd2) ? 4'd8 : (view_count == 4'd1) ? 4'd8 - {1'b0, view_offset} : 4'd0;
  assign view_position = {2'b00, view_offset} + {1'b0, take_view_bytes};

  // POPS
  always_comb begin
    position = {2'b00, offset} + {1'b0, take_bytes};
    pops = 3'd0;
    if (take_view)
      pops = {1'b0, view_skip} + {1'b0, view_position[4:3]};
    else if (take) begin
      if (take_finish)
        pops = (position == 5'd0) ? 3'd0 : (position <= 5'd8) ? 3'd1 : 3'd2;
      else
        pops = {1'b0, position[4:3]};
    end
    kept = count - {1'b0, pops};
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      count <= '0;
      offset <= '0;
    end else begin
      count <= kept + {3'b000, push} + {3'b000, push_second};
      if (take_view)
        offset <= view_position[2:0];
      else if (load_offset)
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

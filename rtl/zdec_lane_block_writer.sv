// Block writer: stores the beats of one unit as whole words in the history ring or the literal buffer.
module zdec_lane_block_writer
  import zdec_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,              // new unit
  input  logic        enable,

  // BLOCK PORT BUFFER
  input  logic        beat_valid,
  output logic        beat_ready,
  input  logic [63:0] beat_data,
  input  logic [3:0]  beat_bytes,
  input  logic        beat_end,
  input  logic [2:0]  beat_kind,
  input  logic        beat_first,
  input  logic        beat_last,
  input  logic [13:0] beat_size,

  // MEMORY CLIENTS
  output logic        hist_req,
  output logic        hist_we,
  output logic [9:0]  hist_addr,
  output logic [63:0] hist_wdata,
  input  logic        hist_gnt,
  output logic        lb_req,
  output logic        lb_we,
  output logic [9:0]  lb_addr,
  output logic [63:0] lb_wdata,
  input  logic        lb_gnt,

  // UNIT DESCRIPTOR
  output logic        started,
  output logic        done,
  output logic [2:0]  kind,
  output logic        first,
  output logic        last,
  output logic [13:0] rle_size,
  output logic [7:0]  rle_byte,
  output logic [13:0] byte_count,
  output logic [10:0] word_count          // words written so far
);

  logic        write_busy;
  logic        write_done;
  logic        end_seen;
  logic [9:0]  next_word;

  assign write_busy = (hist_req && !hist_gnt) || (lb_req && !lb_gnt);
  assign write_done = (hist_req && hist_gnt) || (lb_req && lb_gnt);
  assign beat_ready = enable && !end_seen && !write_busy;

  assign hist_we = 1'b1;
  assign lb_we = 1'b1;
  assign lb_addr = hist_addr;
  assign lb_wdata = hist_wdata;

  // DESCRIPTOR
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      started <= 1'b0;
      kind <= UNIT_ABORT;
      first <= 1'b0;
      last <= 1'b0;
      rle_size <= '0;
      rle_byte <= '0;
    end else if (beat_valid && beat_ready) begin
      started <= 1'b1;
      kind <= beat_kind;
      first <= beat_first;
      last <= beat_last;
      rle_size <= beat_size;
      if (!started)
        rle_byte <= beat_data[7:0];
    end
  end

  // WORD WRITES
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      hist_req <= 1'b0;
      lb_req <= 1'b0;
      end_seen <= 1'b0;
      done <= 1'b0;
      next_word <= '0;
      byte_count <= '0;
      word_count <= '0;
    end else begin
      if (hist_req && hist_gnt)
        hist_req <= 1'b0;
      if (lb_req && lb_gnt)
        lb_req <= 1'b0;
      if (write_done)
        word_count <= word_count + 11'd1;

      if (beat_valid && beat_ready) begin
        byte_count <= byte_count + {10'd0, beat_bytes};
        end_seen <= beat_end;
        if (beat_bytes != 4'd0) begin
          next_word <= next_word + 10'd1;
          if (beat_kind == UNIT_COMPRESSED || beat_kind == UNIT_PASS)
            hist_req <= 1'b1;
          else if (beat_kind == UNIT_RAW)
            lb_req <= 1'b1;
        end
      end

      if (end_seen && !hist_req && !lb_req)
        done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && beat_ready) begin
      hist_addr <= next_word;
      hist_wdata <= beat_data;
    end
  end

endmodule

// Literal buffer writer that queues whole words and merges the words that two streams share.
module zdec_lit_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,              // start of a unit

  // WORDS FROM THE RAW COPY, ALWAYS WHOLE
  input  logic        raw_req,
  input  logic [9:0]  raw_addr,
  input  logic [63:0] raw_data,
  output logic        raw_take,
  output logic [2:0]  queued,             // words held, for read credits

  // WORDS FROM THE TWO STREAM ENGINES
  input  logic        a_req,
  input  logic [9:0]  a_addr,
  input  logic [63:0] a_data,
  input  logic [7:0]  a_mask,
  output logic        a_take,
  input  logic        b_req,
  input  logic [9:0]  b_addr,
  input  logic [63:0] b_data,
  input  logic [7:0]  b_mask,
  output logic        b_take,

  // PARTIAL WORDS OUT AFTER THE LAST STREAM
  input  logic        flush,              // pulse
  output logic        idle,

  // DEFERRED LITERALS IN A CIRCULAR REGION
  input  logic        in_order,           // one stream at a time, a merged word leaves once complete
  input  logic        region_hold,
  input  logic [9:0]  region_base,
  input  logic [9:0]  region_mask,
  input  logic [10:0] region_limit,       // first literal word that would overwrite an unread one
  output logic [10:0] written,

  // LITERAL BUFFER CLIENT
  output logic        lb_req,
  output logic        lb_we,
  output logic [9:0]  lb_addr,
  output logic [63:0] lb_wdata,
  input  logic        lb_gnt
);

  // QUEUE OF WHOLE WORDS
  logic [9:0]  queue_addr [4];
  logic [63:0] queue_data [4];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;
  logic        queue_push;
  logic [9:0]  push_addr;
  logic [63:0] push_data;
  logic        queue_pop;
  logic        output_free;

  logic        region_full;

  assign queued = queue_count + {2'd0, lb_req};
  assign output_free = !lb_req || lb_gnt;
  assign region_full = region_hold && ({1'b0, queue_addr[queue_head]} >= region_limit);
  assign queue_pop = output_free && (queue_count != 3'd0) && !region_full;

  // MERGE TABLE OF PARTIAL WORDS
  logic        merge_valid [4];
  logic [9:0]  merge_addr [4];
  logic [63:0] merge_data [4];
  logic [7:0]  merge_mask [4];
  logic        flushing;
  logic [1:0]  flush_index;

  // SOURCE SELECTION
  logic        partial_in;
  logic        complete_in;               // a partial word completes its merge entry
  logic        merge_complete;
  logic [63:0] merged_data;
  logic        a_partial;
  logic        b_partial;
  logic        queue_room;

  assign queue_room = (queue_count < 3'd4) || queue_pop;
  assign a_partial = (a_mask != 8'hff);
  assign b_partial = (b_mask != 8'hff);

  always_comb begin
    raw_take = 1'b0;
    a_take = 1'b0;
    b_take = 1'b0;
    queue_push = 1'b0;
    push_addr = raw_addr;
    push_data = raw_data;
    partial_in = 1'b0;
    complete_in = 1'b0;
    if (flushing) begin
      if (merge_valid[flush_index] && queue_room) begin
        queue_push = 1'b1;
        push_addr = merge_addr[flush_index];
        push_data = merge_data[flush_index];
      end
    end else if (raw_req) begin
      raw_take = queue_room;
      queue_push = queue_room;
    end else if (a_req) begin
      if (a_partial && !merge_complete) begin
        a_take = 1'b1;
        partial_in = 1'b1;
      end else begin
        a_take = queue_room;
        queue_push = queue_room;
        push_addr = a_addr;
        push_data = a_partial ? merged_data : a_data;
        complete_in = a_partial && queue_room;
      end
    end else if (b_req) begin
      if (b_partial) begin
        b_take = 1'b1;
        partial_in = 1'b1;
      end else begin
        b_take = queue_room;
        queue_push = queue_room;
        push_addr = b_addr;
        push_data = b_data;
      end
    end
  end

  // MERGE SLOT OF AN INCOMING PARTIAL WORD
  logic [9:0]  partial_addr;
  logic [63:0] partial_data;
  logic [1:0]  merge_slot;
  logic        merge_hit;
  logic        merge_full;

  // chosen without the grant, which arrives late
  assign partial_addr = a_req ? a_addr : b_addr;
  assign partial_data = a_req ? a_data : b_data;
  assign merged_data = (merge_hit ? merge_data[merge_slot] : 64'd0) | partial_data;
  assign merge_complete = in_order && a_req && (((merge_hit ? merge_mask[merge_slot] : 8'd0) | a_mask) == 8'hff);

  always_comb begin
    merge_slot = 2'd0;
    merge_hit = 1'b0;
    merge_full = 1'b1;
    for (int e = 3; e >= 0; e--)
      if (!merge_valid[e]) begin
        merge_slot = 2'(e);
        merge_full = 1'b0;
      end
    for (int e = 0; e < 4; e++)
      if (merge_valid[e] && merge_addr[e] == partial_addr) begin
        merge_slot = 2'(e);
        merge_hit = 1'b1;
      end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 3'd0;
      lb_req <= 1'b0;
      written <= 11'd0;
      flushing <= 1'b0;
      flush_index <= 2'd0;
      for (int e = 0; e < 4; e++)
        merge_valid[e] <= 1'b0;
    end else begin

      // queue
      if (queue_push) begin
        queue_addr[queue_tail] <= push_addr;
        queue_data[queue_tail] <= push_data;
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop)
        queue_head <= queue_head + 2'd1;
      queue_count <= queue_count + {2'd0, queue_push} - {2'd0, queue_pop};

      // output register
      if (queue_pop) begin
        lb_req <= 1'b1;
        lb_addr <= in_order ? region_base + (queue_addr[queue_head] & region_mask) : queue_addr[queue_head];
        lb_wdata <= queue_data[queue_head];
      end else if (lb_gnt) begin
        lb_req <= 1'b0;
      end
      if (lb_req && lb_gnt && in_order)
        written <= written + 11'd1;

      // partial words, bytes of other streams are zero
      if (partial_in && (merge_hit || !merge_full)) begin
        merge_valid[merge_slot] <= 1'b1;
        merge_addr[merge_slot] <= partial_addr;
        merge_data[merge_slot] <= merged_data;
        merge_mask[merge_slot] <= (merge_hit ? merge_mask[merge_slot] : 8'd0) | (a_req ? a_mask : b_mask);
      end
      if (complete_in && merge_hit)
        merge_valid[merge_slot] <= 1'b0;

      // flush
      if (flush)
        flushing <= 1'b1;
      if (flushing && (!merge_valid[flush_index] || queue_room)) begin
        merge_valid[flush_index] <= 1'b0;
        flush_index <= flush_index + 2'd1;
        if (flush_index == 2'd3)
          flushing <= 1'b0;
      end
    end
  end

  assign lb_we = 1'b1;
  assign idle = !lb_req && (queue_count == 3'd0) && !flushing;

endmodule

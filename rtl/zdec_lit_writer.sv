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
  input  logic        deferred,           // merged words leave once complete, addresses wrap in the region
  input  logic        discard,            // take the engines' words and drop them
  input  logic [9:0]  region_base,
  input  logic [9:0]  region_mask,
  input  logic [10:0] region_limit,       // first literal word that would overwrite an unread one
  input  logic [10:0] word_total,
  output logic [10:0] merge_lowest,       // lowest word held in the merge table, registered
  output logic [10:0] queue_lowest,       // lowest word in the queue, registered
  output logic [10:0] output_lowest,      // word in the output register, registered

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
  logic [9:0]  output_word;

  assign queued = queue_count + {2'd0, lb_req};
  assign output_free = !lb_req || lb_gnt;
  assign queue_pop = output_free && (queue_count != 3'd0);

  // MERGE TABLE OF PARTIAL WORDS
  logic        merge_valid [4];
  logic [9:0]  merge_addr [4];
  logic [63:0] merge_data [4];
  logic [7:0]  merge_mask [4];
  logic        flushing;
  logic [1:0]  flush_index;

  // MERGE SLOTS OF BOTH ENGINES
  logic [1:0]  free_slot;
  logic        merge_full;
  logic        a_hit;
  logic [1:0]  a_slot;
  logic        b_hit;
  logic [1:0]  b_slot;

  always_comb begin
    free_slot = 2'd0;
    merge_full = 1'b1;
    for (int e = 3; e >= 0; e--)
      if (!merge_valid[e]) begin
        free_slot = 2'(e);
        merge_full = 1'b0;
      end
    a_hit = 1'b0;
    a_slot = free_slot;
    b_hit = 1'b0;
    b_slot = free_slot;
    for (int e = 0; e < 4; e++) begin
      if (merge_valid[e] && merge_addr[e] == a_addr) begin
        a_hit = 1'b1;
        a_slot = 2'(e);
      end
      if (merge_valid[e] && merge_addr[e] == b_addr) begin
        b_hit = 1'b1;
        b_slot = 2'(e);
      end
    end
  end

  // SOURCE SELECTION
  logic        a_partial;
  logic        b_partial;
  logic [63:0] a_merged;
  logic [63:0] b_merged;
  logic        a_complete;
  logic        b_complete;
  logic        a_allowed;
  logic        b_allowed;
  logic        a_ready;
  logic        b_ready;
  logic        queue_room;
  logic        partial_in;
  logic        complete_in;
  logic        from_b;

  assign queue_room = (queue_count < 3'd4) || queue_pop;
  assign a_partial = (a_mask != 8'hff);
  assign b_partial = (b_mask != 8'hff);
  assign a_merged = (a_hit ? merge_data[a_slot] : 64'd0) | a_data;
  assign b_merged = (b_hit ? merge_data[b_slot] : 64'd0) | b_data;
  assign a_complete = deferred && a_partial && (((a_hit ? merge_mask[a_slot] : 8'd0) | a_mask) == 8'hff);
  assign b_complete = deferred && b_partial && (((b_hit ? merge_mask[b_slot] : 8'd0) | b_mask) == 8'hff);
  assign a_allowed = {1'b0, a_addr} < region_limit;
  assign b_allowed = {1'b0, b_addr} < region_limit;

  // A deferred word that would overwrite an unread one stays in its engine, so the other engine can go on.
  assign a_ready = a_req && (!deferred || (a_partial && !a_complete) || (queue_room && a_allowed));
  assign b_ready = b_req && (!deferred || (b_partial && !b_complete) || (queue_room && b_allowed));

  always_comb begin
    raw_take = 1'b0;
    a_take = 1'b0;
    b_take = 1'b0;
    queue_push = 1'b0;
    push_addr = raw_addr;
    push_data = raw_data;
    partial_in = 1'b0;
    complete_in = 1'b0;
    from_b = 1'b0;
    if (flushing) begin
      if (merge_valid[flush_index] && queue_room) begin
        queue_push = 1'b1;
        push_addr = merge_addr[flush_index];
        push_data = merge_data[flush_index];
      end
    end else if (raw_req) begin
      raw_take = queue_room;
      queue_push = queue_room;
    end else if (a_ready) begin
      if (a_partial && !a_complete) begin
        a_take = 1'b1;
        partial_in = 1'b1;
      end else begin
        a_take = queue_room;
        queue_push = queue_room;
        push_addr = a_addr;
        push_data = a_partial ? a_merged : a_data;
        complete_in = a_partial && queue_room;
      end
    end else if (b_ready) begin
      from_b = 1'b1;
      if (b_partial && !b_complete) begin
        b_take = 1'b1;
        partial_in = 1'b1;
      end else begin
        b_take = queue_room;
        queue_push = queue_room;
        push_addr = b_addr;
        push_data = b_partial ? b_merged : b_data;
        complete_in = b_partial && queue_room;
      end
    end
    if (discard) begin
      a_take = a_req;
      b_take = b_req;
      queue_push = 1'b0;
      partial_in = 1'b0;
      complete_in = 1'b0;
    end
  end

  // MERGE SLOT OF THE WORD TAKEN
  logic        merge_hit;
  logic [1:0]  merge_slot;
  logic [9:0]  partial_addr;
  logic [63:0] partial_merged;
  logic [7:0]  partial_mask;

  assign merge_hit = from_b ? b_hit : a_hit;
  assign merge_slot = from_b ? b_slot : a_slot;
  assign partial_addr = from_b ? b_addr : a_addr;
  assign partial_merged = from_b ? b_merged : a_merged;
  assign partial_mask = (merge_hit ? merge_mask[merge_slot] : 8'd0) | (from_b ? b_mask : a_mask);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 3'd0;
      lb_req <= 1'b0;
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
        lb_addr <= deferred ? region_base + (queue_addr[queue_head] & region_mask) : queue_addr[queue_head];
        lb_wdata <= queue_data[queue_head];
        output_word <= queue_addr[queue_head];
      end else if (lb_gnt) begin
        lb_req <= 1'b0;
      end

      // partial words, bytes of other streams are zero
      if (partial_in && (merge_hit || !merge_full)) begin
        merge_valid[merge_slot] <= 1'b1;
        merge_addr[merge_slot] <= partial_addr;
        merge_data[merge_slot] <= partial_merged;
        merge_mask[merge_slot] <= partial_mask;
      end
      if (complete_in)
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

  // LOWEST WORDS NOT YET WRITTEN
  // A word granted at an edge is in the buffer after it, so these registers never run ahead of the writes.
  always_ff @(posedge clk) begin
    logic [10:0] merge_min;
    logic [10:0] queue_min;
    logic [1:0]  behind_head;
    merge_min = word_total;
    for (int e = 0; e < 4; e++)
      if (merge_valid[e] && {1'b0, merge_addr[e]} < merge_min)
        merge_min = {1'b0, merge_addr[e]};
    queue_min = word_total;
    for (int e = 0; e < 4; e++) begin
      behind_head = 2'(e) - queue_head;
      if ({1'b0, behind_head} < queue_count && {1'b0, queue_addr[e]} < queue_min)
        queue_min = {1'b0, queue_addr[e]};
    end
    merge_lowest <= merge_min;
    queue_lowest <= queue_min;
    output_lowest <= lb_req ? {1'b0, output_word} : word_total;
  end

  assign lb_we = 1'b1;
  assign idle = !lb_req && (queue_count == 3'd0) && !flushing;

endmodule

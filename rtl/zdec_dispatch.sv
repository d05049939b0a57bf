// Dispatcher: packs byte groups into lane beats, cuts pass-through chunks and sends units in ring order.
module zdec_dispatch
  import zdec_pkg::*;
#(
  parameter int LANES = 6
) (
  input  logic             clk,
  input  logic             rst_n,

  // BYTE GROUPS FROM THE PARSER
  input  logic             group_valid,
  output logic             group_pop,
  input  logic [63:0]      group_data,
  input  logic [3:0]       group_bytes,
  input  logic             group_end,
  input  logic [2:0]       group_kind,
  input  logic             group_first,
  input  logic             group_last,
  input  logic             group_cut,
  input  logic [1:0]       group_tuser,
  input  logic [13:0]      group_size,

  // BLOCK PORTS OF THE LANES
  output logic [LANES-1:0] blk_valid,
  input  logic [LANES-1:0] blk_ready,
  output logic [63:0]      blk_data,
  output logic [3:0]       blk_bytes,
  output logic             blk_end,
  output logic [2:0]       blk_kind,
  output logic             blk_first,
  output logic             blk_last,
  output logic [13:0]      blk_size,

  // UNIT RECORDS FOR THE MERGE, IN DISPATCH ORDER
  output logic             unit_push,
  input  logic             unit_full,
  output logic [1:0]       unit_tuser,
  output logic             unit_frame_last,
  output logic             unit_cut
);

  localparam int LANE_BITS = $clog2(LANES);

  logic [63:0]  staged;
  logic [3:0]   staged_bytes;             // 0 to 7
  logic         flush_pending;
  logic         flush_last;
  logic [12:0]  chunk_words;              // 8-byte beats sent in the current pass-through chunk
  logic         pass_first;               // next pass-through chunk is the first of its frame
  logic [LANE_BITS-1:0] lane;

  logic [2:0]   held_kind;
  logic         held_first;
  logic [1:0]   held_tuser;

  logic         out_taken;
  logic         port_free;
  logic         queue_room;
  logic [63:0]  group_kept;
  logic [127:0] combined;
  logic [4:0]   total;
  logic         is_pass;
  logic         chunk_full;
  logic         load;
  logic         load_end;
  logic [63:0]  load_data;
  logic [3:0]   load_bytes;
  logic         load_first;
  logic         load_last;
  logic         load_frame_last;
  logic         load_cut;
  logic [2:0]   load_kind;
  logic [1:0]   load_tuser;
  logic [13:0]  load_size;

  assign out_taken = |(blk_valid & blk_ready);
  assign port_free = blk_valid == '0 || out_taken;

  // PACKING
  // Bytes above the count are cleared, because the packing ORs them into place.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      group_kept[8*i +: 8] = i < int'(group_bytes) ? group_data[8*i +: 8] : 8'd0;
    end
  end

  assign combined = {64'd0, staged} | ({64'd0, group_kept} << {staged_bytes, 3'b000});
  assign total = 5'(staged_bytes) + 5'(group_bytes);
  assign is_pass = group_kind == UNIT_PASS;
  assign chunk_full = chunk_words == 13'd1023;

  always_comb begin
    load = 1'b0;
    load_end = 1'b0;
    load_data = combined[63:0];
    load_bytes = 4'd8;
    load_first = is_pass ? pass_first || group_first : group_first;
    load_last = is_pass ? 1'b0 : group_last;
    load_frame_last = group_last;
    load_cut = group_cut;
    load_kind = group_kind;
    load_tuser = group_tuser;
    load_size = group_size;
    group_pop = 1'b0;

    if (flush_pending) begin
      load = queue_room && !unit_full;
      load_end = 1'b1;
      load_data = staged;
      load_bytes = staged_bytes;
      load_first = held_kind == UNIT_PASS ? pass_first : held_first;
      load_last = 1'b0;
      load_frame_last = flush_last;
      load_cut = 1'b0;
      load_kind = held_kind;
      load_tuser = held_tuser;
    end else if (group_valid) begin
      if (total >= 5'd8) begin
        load_end = (is_pass && chunk_full) || (group_end && total == 5'd8);
        load_frame_last = group_last && total == 5'd8;
        load = queue_room && !(load_end && unit_full);
        group_pop = load;
      end else if (group_end) begin
        load_end = 1'b1;
        load_bytes = 4'(total);
        load = queue_room && !unit_full;
        group_pop = load;
      end else begin
        group_pop = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged <= '0;
      staged_bytes <= '0;
      flush_pending <= 1'b0;
      chunk_words <= '0;
      pass_first <= 1'b0;
      lane <= '0;
    end else begin
      if (flush_pending) begin
        if (load) begin
          flush_pending <= 1'b0;
          staged <= '0;
          staged_bytes <= '0;
        end
      end else if (group_pop) begin
        if (total >= 5'd8) begin
          staged_bytes <= 4'(total - 5'd8);
          flush_pending <= group_end && total != 5'd8;
        end else begin
          staged_bytes <= group_end ? 4'd0 : 4'(total);
        end
      end

      if (group_pop) begin
        if (total >= 5'd8) begin
          staged <= combined[127:64];
        end else if (group_end) begin
          staged <= '0;
        end else begin
          staged <= combined[63:0];
        end
        held_kind <= group_kind;
        held_first <= group_first;
        held_tuser <= group_tuser;
        flush_last <= group_last;
      end

      // Chunk position and first flag of pass-through units
      if (load) begin
        if (load_end) begin
          chunk_words <= '0;
          lane <= lane == LANE_BITS'(LANES - 1) ? '0 : lane + 1'b1;
        end else if (load_kind == UNIT_PASS) begin
          chunk_words <= chunk_words + 1'b1;
        end
      end
      if (load && load_end && load_kind == UNIT_PASS) begin
        pass_first <= 1'b0;
      end else if (group_pop && is_pass && group_first) begin
        pass_first <= 1'b1;
      end
    end
  end

  // OUTPUT QUEUE
  // Packed beats wait in a two-entry ring with the lane they go to. The
  // packing looks only at the queue's own count, and the lanes' ready, which
  // comes late from the far lanes, only moves the head into the port register.
  localparam int QUEUE_WIDTH = LANE_BITS + 64 + 4 + 1 + 3 + 1 + 1 + 14;

  logic [QUEUE_WIDTH-1:0] queue [2];
  logic [QUEUE_WIDTH-1:0] queue_head;
  logic [1:0]             queue_count;
  logic                   queue_read;
  logic                   queue_write;
  logic                   queue_pop;
  logic [LANE_BITS-1:0]   head_lane;

  assign queue_room = queue_count != 2'd2;
  assign queue_pop = port_free && queue_count != 2'd0;
  assign queue_head = queue[queue_read];
  assign head_lane = queue_head[QUEUE_WIDTH-1 -: LANE_BITS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_read <= 1'b0;
      queue_write <= 1'b0;
    end else begin
      queue_count <= queue_count + 2'(load) - 2'(queue_pop);
      if (load) begin
        queue_write <= !queue_write;
      end
      if (queue_pop) begin
        queue_read <= !queue_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      queue[queue_write] <= {lane, load_data, load_bytes, load_end, load_kind, load_first, load_last, load_size};
    end
  end

  // PORT REGISTER, ONE COPY FOR ALL LANES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blk_valid <= '0;
    end else if (queue_pop) begin
      for (int k = 0; k < LANES; k++) begin
        blk_valid[k] <= k == int'(head_lane);
      end
    end else if (out_taken) begin
      blk_valid <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      {blk_data, blk_bytes, blk_end, blk_kind, blk_first, blk_last, blk_size} <=
        queue_head[QUEUE_WIDTH-LANE_BITS-1:0];
    end
  end

  // UNIT RECORD, WRITTEN WITH THE END BEAT
  assign unit_push = load && load_end;
  assign unit_tuser = load_tuser;
  assign unit_frame_last = load_frame_last;
  assign unit_cut = load_cut;

endmodule

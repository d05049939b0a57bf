// Sequence executor: copies literals and resolved matches into the history ring, one word a cycle.
module zdec_exec (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,              // new unit
  input  logic        start,
  input  logic        cancel,

  // UNIT
  input  logic        with_sequences,     // low for raw and RLE blocks
  input  logic [12:0] base,               // byte address of the first output byte
  input  logic [13:0] history,            // valid bytes before base, up to 8192
  input  logic [13:0] lit_size,
  input  logic        lit_rle,
  input  logic [7:0]  lit_rle_byte,

  // SEQUENCES
  input  logic        seq_valid,
  output logic        seq_ready,
  input  logic [15:0] seq_ll,
  input  logic [15:0] seq_ml,
  input  logic [31:0] seq_ofv,            // resolved offset
  input  logic        seq_last,
  input  logic        seq_none,           // header done with no sequences

  // WINDOW WORDS STILL TO ARRIVE
  input  logic [9:0]  pending_slot,
  input  logic [10:0] pending_words,

  // HISTORY RING WRITES
  output logic        hist_wr_req,
  output logic [9:0]  hist_wr_addr,
  output logic [63:0] hist_wr_wdata,
  input  logic        hist_wr_gnt,

  // HISTORY RING READS, TWO PORTS
  output logic        hist_rd_req,
  output logic [9:0]  hist_rd_addr,
  input  logic        hist_rd_gnt,
  input  logic        hist_rd_rvalid,
  input  logic [63:0] hist_rd_rdata,
  output logic        hist_rd2_req,
  output logic [9:0]  hist_rd2_addr,
  input  logic        hist_rd2_gnt,
  input  logic        hist_rd2_rvalid,
  input  logic [63:0] hist_rd2_rdata,

  // LITERAL BUFFER READS
  output logic        lb_req,
  output logic [9:0]  lb_addr,
  input  logic        lb_gnt,
  input  logic        lb_rvalid,
  input  logic [63:0] lb_rdata,

  // LITERALS DECODED IN PHASE 4
  input  logic [10:0] lit_words_ready,    // words below it are in the region
  input  logic [9:0]  lit_region_base,
  input  logic [9:0]  lit_region_mask,
  output logic [10:0] lit_words_taken,

  // RESULT
  output logic        busy,
  output logic        running,
  output logic        done,
  output logic        error,
  output logic [13:0] out_size,
  output logic [10:0] written_words       // words written from the word at base
);

  localparam logic [17:0] WINDOW = 18'd8192;

  function automatic logic pending(input logic [9:0] slot, input logic [9:0] first, input logic [10:0] words);
    logic [9:0] distance;
    distance = slot - first;
    return {1'b0, distance} < words;
  endfunction

  // UNIT STATE
  typedef enum logic [2:0] {
    IDLE,
    RUN,
    FLUSH_READ,
    FLUSH_WRITE,
    DRAIN,
    FINISHED
  } state_t;

  state_t      state;
  logic [2:0]  base_offset;
  logic [9:0]  base_word;

  assign base_offset = base[2:0];
  assign base_word = base[12:3];
  assign running = state == RUN;

  // TAIL OF THE PREDECESSOR
  // A unit that starts on a word boundary runs before its predecessor's last words have arrived. Until they
  // are loaded, its first 16 bytes go only in whole words and a match from the recent bytes waits there, so
  // the tail lands in the recent bytes shifted by 0, 8 or 16. A unit that starts inside a word shares that
  // word with its predecessor, so it copies nothing until the tail is loaded.
  logic        tail_wait;
  logic        tail_load;
  logic [1:0]  tail_words;                // whole words copied before the tail, up to 2
  logic [1:0]  init_issued;
  logic [1:0]  init_received;
  logic [1:0]  init_words;
  logic [63:0] init_data [3];
  logic        init_complete;

  assign init_words = (base_offset != 3'd0) ? 2'd3 : 2'd2;
  assign init_complete = init_received == init_words;

  // FRONT END STAGE A
  logic        a_valid;
  logic [15:0] a_ll;
  logic [15:0] a_ml;
  logic [14:0] a_offset;
  logic        a_final;

  // FRONT END STAGE B
  logic        b_valid;
  logic [15:0] b_ll;
  logic [15:0] b_ml;
  logic [14:0] b_offset;
  logic [17:0] b_match_position;
  logic        b_final;

  logic [17:0] position;
  logic [17:0] lits_used;
  logic        sequences_done;
  logic        trailer_sent;

  // COMMANDS
  localparam int CMD_DEPTH = 8;
  localparam int LIT_DEPTH = 4;
  localparam int MATCH_DEPTH = 12;
  localparam int WQ_DEPTH = 6;               // at most 7 words unwritten, within the 8 recent words
  localparam int WQ_URGENT = 2;

  typedef struct packed {
    logic [13:0] ll;
    logic [13:0] ml;
    logic [4:0]  offset;                  // small offsets only
    logic        from_ring;               // offset above 16, source words read from the ring
    logic [2:0]  source_offset;
    logic        final_command;
  } command_t;

  typedef struct packed {
    logic [9:0]  slot;
    logic signed [11:0] word;             // word index relative to the word at base
    logic [10:0] count;
  } read_command_t;

  command_t      cmd_fifo [CMD_DEPTH];
  logic [3:0]    cmd_count;
  read_command_t rd_fifo [CMD_DEPTH];
  logic [3:0]    rd_count;
  logic          cmd_push;
  command_t      cmd_push_data;
  logic          rd_push;
  read_command_t rd_push_data;
  logic          cmd_pop;
  logic          rd_pop;
  logic [4:0]    commands_in_flight;

  // COPY ENGINE
  logic          cur_valid;
  logic [13:0]   cur_lit;
  logic [13:0]   cur_match;
  logic          cur_from_ring;
  logic          cur_final;
  logic [3:0]    cur_select [8];
  logic          all_copied;

  logic [7:0]    recent [16];
  logic [7:0]    staging [16];
  logic [3:0]    fill;
  logic [10:0]   stage_word;

  logic [3:0]    take;                  // bytes copied this cycle, both segments
  logic          take_lit;
  logic          take_match;
  logic          advance;
  logic [7:0]    source [8];

  // STREAMS
  logic [3:0]    lit_count;
  logic [63:0]   lit_bytes;
  logic [3:0]    lit_available;
  logic [3:0]    match_count;
  logic [63:0]   match_bytes;
  logic [3:0]    match_available;
  logic          match_load;
  logic [2:0]    match_load_offset;
  logic [3:0]    lit_take;
  logic [3:0]    match_take;
  logic          match_finish;
  logic [63:0]   next_match_bytes;        // the next command's match, behind the one in progress
  logic [3:0]    next_match_available;

  // WRITE QUEUE
  logic [10:0]   wq_word [WQ_DEPTH];
  logic [63:0]   wq_data [WQ_DEPTH];
  logic [2:0]    wq_count;
  logic          wq_push;
  logic [10:0]   wq_push_word;
  logic [63:0]   wq_push_data;
  logic          wq_pop;
  logic [9:0]    wq_slot;

  // FRONT END

  assign commands_in_flight = {1'b0, cmd_count} + {4'd0, a_valid} + {4'd0, b_valid};
  // one queue entry is kept back for the match whose source words are still being read
  assign seq_ready = state == DRAIN || (state == FINISHED && error)
                     || (state == RUN && with_sequences && !sequences_done
                         && commands_in_flight < 5'(CMD_DEPTH - 1));

  // stage A: record taken
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      a_valid <= 1'b0;
      sequences_done <= 1'b0;
      trailer_sent <= 1'b0;
    end else begin
      a_valid <= 1'b0;
      if (state == RUN) begin
        if (seq_valid && seq_ready) begin
          a_valid <= 1'b1;
          a_final <= 1'b0;
          if (seq_last)
            sequences_done <= 1'b1;
        end else if (!trailer_sent && (sequences_done || !with_sequences || seq_none) && !a_valid && !b_valid
                     && cmd_count < 4'(CMD_DEPTH)) begin
          a_valid <= 1'b1;
          a_final <= 1'b1;
          trailer_sent <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (seq_valid && seq_ready) begin
      a_ll <= seq_ll;
      a_ml <= seq_ml;
      a_offset <= seq_ofv[14:0];
    end else begin
      a_ll <= 16'(lit_size) - 16'(lits_used);
      a_ml <= '0;
      a_offset <= 15'd1;
    end
  end

  // stage B: positions advanced
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      position <= '0;
      lits_used <= '0;
    end else if (a_valid) begin
      b_ll <= a_ll;
      b_ml <= a_ml;
      b_final <= a_final;
      b_offset <= a_final ? 15'd1 : a_offset;
      b_match_position <= position + {2'b00, a_ll};
      position <= position + {2'b00, a_ll} + {2'b00, a_ml};
      lits_used <= lits_used + {2'b00, a_ll};
    end
  end

  // stage C: command push
  // The resolve pass has checked every record, so none is refused here.
  logic [14:0] c_source;                  // match source relative to base, two's complement
  logic [14:0] c_source_byte;

  always_comb begin
    c_source = b_match_position[14:0] - b_offset;
    c_source_byte = c_source + {12'd0, base_offset};

    cmd_push = b_valid;
    cmd_push_data.ll = b_ll[13:0];
    cmd_push_data.ml = b_final ? 14'd0 : b_ml[13:0];
    cmd_push_data.offset = b_offset[4:0];
    cmd_push_data.from_ring = b_offset > 15'd16;
    cmd_push_data.source_offset = c_source_byte[2:0];
    cmd_push_data.final_command = b_final;

    rd_push = cmd_push && !b_final && b_ml != 16'd0 && b_offset > 15'd16;
    rd_push_data.slot = base_word + c_source_byte[12:3];
    rd_push_data.word = c_source_byte[14:3];
    rd_push_data.count = 11'(({13'd0, c_source_byte[2:0]} + b_ml + 16'd7) >> 3);
  end

  // COMMAND QUEUES
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      cmd_count <= '0;
      rd_count <= '0;
    end else begin
      cmd_count <= cmd_count + {3'b000, cmd_push} - {3'b000, cmd_pop};
      rd_count <= rd_count + {3'b000, rd_push} - {3'b000, rd_pop};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < CMD_DEPTH; i++) begin
      if (cmd_pop && i + 1 < CMD_DEPTH && i + 1 < int'(cmd_count))
        cmd_fifo[i] <= cmd_fifo[(i + 1) % CMD_DEPTH];
      else if (cmd_push && i == int'(cmd_count) - int'(cmd_pop))
        cmd_fifo[i] <= cmd_push_data;
      if (rd_pop && i + 1 < CMD_DEPTH && i + 1 < int'(rd_count))
        rd_fifo[i] <= rd_fifo[(i + 1) % CMD_DEPTH];
      else if (rd_push && i == int'(rd_count) - int'(rd_pop))
        rd_fifo[i] <= rd_push_data;
    end
  end

  // SOURCE READS

  // literal reader
  logic [10:0] lit_word_next;
  logic [10:0] lit_word_total;
  logic [3:0]  lit_in_flight;
  logic        lit_issue;

  assign lit_word_total = 11'((lit_size + 14'd7) >> 3);
  assign lit_issue = state == RUN && !lit_rle && (!lb_req || lb_gnt)
                     && lit_word_next < lit_word_total && lit_count + lit_in_flight < 4'(LIT_DEPTH)
                     && lit_word_next < lit_words_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      lb_req <= 1'b0;
      lit_word_next <= '0;
      lit_in_flight <= '0;
      lit_words_taken <= '0;
    end else begin
      if (lb_rvalid)
        lit_words_taken <= lit_words_taken + 11'd1;
      if (lb_req && lb_gnt)
        lb_req <= 1'b0;
      lit_in_flight <= lit_in_flight + {3'b000, lit_issue} - {3'b000, lb_rvalid};
      if (lit_issue) begin
        lb_req <= 1'b1;
        lit_word_next <= lit_word_next + 11'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lit_issue)
      lb_addr <= lit_region_base + (lit_word_next[9:0] & lit_region_mask);
  end

  // match and window reader
  // Match words are read two at a time on two ports. Consecutive words lie in different banks, but the two
  // grants can come in either order, so the words are put back in order through eight tagged slots.
  logic [10:0] rd_index;
  logic        rd_issue;
  logic        rd_issue_second;
  logic [9:0]  rd_slot;
  logic [9:0]  rd_slot_second;
  logic        rd_ready;
  logic        rd_ready_second;
  logic        rd_cross;                  // second port reads the next match
  logic signed [11:0] rd_word;
  logic signed [11:0] rd_word_second;
  logic        rd_for_match;              // request on port A belongs to the match stream
  logic        rd_for_init;
  logic        rd_tail;                   // port A reads the predecessor's tail
  logic        rd_match;
  logic [9:0]  tail_slot;
  logic        tail_ready;
  logic        ports_free;
  logic [3:0]  match_outstanding;         // issued and not yet in the stream
  logic [2:0]  issue_tag;
  logic [2:0]  tag_a;
  logic [2:0]  tag_b;
  logic [2:0]  return_tag_a;
  logic [2:0]  return_tag_b;
  logic [63:0] slot_data [8];
  logic [7:0]  slot_full;
  logic [2:0]  push_tag;
  logic        push_first;
  logic        push_second;
  logic        bypass_first;              // word taken from the recent output words
  logic        bypass_second;
  logic [2:0]  bypass_index_first;
  logic [2:0]  bypass_index_second;
  logic [63:0] written_recent [8];        // last eight output words, newest first
  logic        flush_read_issued;
  logic [63:0] flush_word;
  logic        flush_word_valid;

  // a complete output word is either among the last eight or already in the ring
  function automatic logic recent_word(input logic signed [11:0] word, input logic [10:0] next_word);
    logic signed [12:0] distance;
    distance = signed'({2'b00, next_word}) - 13'(word);
    return word >= 0 && distance >= 13'sd1 && distance <= 13'sd8;
  endfunction

  assign ports_free = (!hist_rd_req || hist_rd_gnt) && (!hist_rd2_req || hist_rd2_gnt);

  // Reads go before the executor's writes at the banks. A read issued now meets the write that is at the
  // port in the next cycle, so it is held off that write's bank while two or more words wait behind it. The
  // copy engine then does not stall on a full queue.
  logic       write_urgent;
  logic       write_next_valid;
  logic [1:0] write_next_bank;
  logic       write_kept;

  assign write_kept = hist_wr_req && !hist_wr_gnt;
  assign write_next_valid = write_kept || wq_pop;
  assign write_next_bank = write_kept ? hist_wr_addr[1:0] : wq_slot[1:0];
  assign write_urgent = write_next_valid && wq_count - {2'b00, wq_pop} >= 3'(WQ_URGENT);

  always_comb begin
    logic [3:0] room;
    rd_issue = 1'b0;
    rd_issue_second = 1'b0;
    rd_slot = '0;
    rd_slot_second = '0;
    rd_word = '0;
    rd_word_second = '0;
    rd_ready = 1'b0;
    rd_ready_second = 1'b0;
    rd_cross = 1'b0;
    rd_pop = 1'b0;
    bypass_first = 1'b0;
    bypass_second = 1'b0;
    bypass_index_first = '0;
    bypass_index_second = '0;
    rd_tail = 1'b0;
    rd_match = 1'b0;
    room = 4'(MATCH_DEPTH) - match_count - match_outstanding;
    if (ports_free) begin
      if (tail_ready) begin
        rd_tail = 1'b1;
        rd_slot = tail_slot;
        rd_issue = 1'b1;
      end else if (state == RUN && rd_count != 4'd0 && {1'b0, match_count} + {1'b0, match_outstanding} < 5'(MATCH_DEPTH)
                   && match_outstanding < 4'd7) begin
        rd_word = rd_fifo[0].word + 12'(signed'({1'b0, rd_index}));
        rd_slot = rd_fifo[0].slot + rd_index[9:0];
        // The second port takes the first word of the next match when the first port takes the last word of
        // this one. Only a next match of two words or more is started, so that one command is popped a cycle.
        rd_cross = rd_index + 11'd1 == rd_fifo[0].count && rd_count >= 4'd2 && rd_fifo[1].count >= 11'd2
                   && rd_fifo[1].slot[1:0] != rd_slot[1:0];
        rd_word_second = rd_cross ? rd_fifo[1].word : rd_word + 12'sd1;
        rd_slot_second = rd_cross ? rd_fifo[1].slot : rd_slot + 10'd1;
        rd_match = 1'b1;
        bypass_first = recent_word(rd_word, stage_word);
        bypass_second = recent_word(rd_word_second, stage_word);
        bypass_index_first = 3'(stage_word - 11'(rd_word) - 11'd1);
        bypass_index_second = 3'(stage_word - 11'(rd_word_second) - 11'd1);
        if (rd_word < 0)
          rd_ready = !pending(rd_slot, pending_slot, pending_words);
        else
          rd_ready = bypass_first || rd_word < signed'({1'b0, written_words});
        if (rd_word_second < 0)
          rd_ready_second = !pending(rd_slot_second, pending_slot, pending_words);
        else
          rd_ready_second = bypass_second || rd_word_second < signed'({1'b0, written_words});
        rd_issue = rd_ready && !(write_urgent && rd_slot[1:0] == write_next_bank);
        rd_issue_second = rd_issue && rd_ready_second && (rd_index + 11'd1 < rd_fifo[0].count || rd_cross)
                          && room >= 4'd2 && !(write_urgent && rd_slot_second[1:0] == write_next_bank);
        rd_pop = rd_issue && (rd_cross || rd_index + (rd_issue_second ? 11'd2 : 11'd1) == rd_fifo[0].count);
      end else if (state == FLUSH_READ && !flush_read_issued) begin
        rd_slot = base_word + stage_word[9:0];
        rd_issue = !pending(rd_slot, pending_slot, pending_words) && wq_count == 3'd0 && !hist_wr_req;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      hist_rd_req <= 1'b0;
      hist_rd2_req <= 1'b0;
      rd_index <= '0;
      init_issued <= '0;
      flush_read_issued <= 1'b0;
      rd_for_match <= 1'b0;
      rd_for_init <= 1'b0;
      issue_tag <= '0;
    end else begin
      if (hist_rd_req && hist_rd_gnt)
        hist_rd_req <= 1'b0;
      if (hist_rd2_req && hist_rd2_gnt)
        hist_rd2_req <= 1'b0;
      if (rd_issue && !(rd_match && bypass_first)) begin
        hist_rd_req <= 1'b1;
        rd_for_match <= rd_match;
        rd_for_init <= rd_tail;
      end
      if (rd_issue) begin
        if (rd_tail)
          init_issued <= init_issued + 2'd1;
        if (state == FLUSH_READ)
          flush_read_issued <= 1'b1;
      end
      if (rd_issue && rd_match) begin
        if (rd_pop)
          rd_index <= (rd_cross && rd_issue_second) ? 11'd1 : 11'd0;
        else
          rd_index <= rd_index + (rd_issue_second ? 11'd2 : 11'd1);
        issue_tag <= issue_tag + (rd_issue_second ? 3'd2 : 3'd1);
      end
      if (rd_issue_second && !bypass_second)
        hist_rd2_req <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_issue) begin
      hist_rd_addr <= rd_slot;
      tag_a <= issue_tag;
    end
    if (rd_issue_second) begin
      hist_rd2_addr <= rd_slot_second;
      tag_b <= issue_tag + 3'd1;
    end
    if (hist_rd_req && hist_rd_gnt)
      return_tag_a <= tag_a;
    if (hist_rd2_req && hist_rd2_gnt)
      return_tag_b <= tag_b;
  end

  // read returns
  logic rd_granted_match;
  logic rd_granted_init;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      rd_granted_match <= 1'b0;
      rd_granted_init <= 1'b0;
      init_received <= '0;
      flush_word_valid <= 1'b0;
    end else begin
      rd_granted_match <= hist_rd_req && hist_rd_gnt && rd_for_match;
      rd_granted_init <= hist_rd_req && hist_rd_gnt && rd_for_init;
      if (hist_rd_rvalid && rd_granted_init) begin
        init_data[init_received] <= hist_rd_rdata;
        init_received <= init_received + 2'd1;
      end
      if (hist_rd_rvalid && !rd_granted_init && !rd_granted_match) begin
        flush_word <= hist_rd_rdata;
        flush_word_valid <= 1'b1;
      end
    end
  end

  // reorder slots, pushed into the match stream in issue order
  assign push_first = slot_full[push_tag];
  assign push_second = push_first && slot_full[push_tag + 3'd1];

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      slot_full <= '0;
      push_tag <= '0;
      match_outstanding <= '0;
    end else begin
      for (int t = 0; t < 8; t++) begin
        if ((push_first && 3'(t) == push_tag) || (push_second && 3'(t) == push_tag + 3'd1))
          slot_full[t] <= 1'b0;
        if (hist_rd_rvalid && rd_granted_match && 3'(t) == return_tag_a)
          slot_full[t] <= 1'b1;
        if (rd_issue && rd_match && bypass_first && 3'(t) == issue_tag)
          slot_full[t] <= 1'b1;
        if (rd_issue_second && bypass_second && 3'(t) == issue_tag + 3'd1)
          slot_full[t] <= 1'b1;
        if (hist_rd2_rvalid && 3'(t) == return_tag_b)
          slot_full[t] <= 1'b1;
      end
      push_tag <= push_tag + {2'b00, push_first} + {2'b00, push_second};
      match_outstanding <= match_outstanding + ((rd_issue && rd_match) ? (rd_issue_second ? 4'd2 : 4'd1) : 4'd0)
                           - {3'b000, push_first} - {3'b000, push_second};
    end
  end

  always_ff @(posedge clk) begin
    if (hist_rd_rvalid && rd_granted_match)
      slot_data[return_tag_a] <= hist_rd_rdata;
    if (hist_rd2_rvalid)
      slot_data[return_tag_b] <= hist_rd2_rdata;
    if (rd_issue && rd_match && bypass_first)
      slot_data[issue_tag] <= written_recent[bypass_index_first];
    if (rd_issue_second && bypass_second)
      slot_data[issue_tag + 3'd1] <= written_recent[bypass_index_second];
  end

  always_ff @(posedge clk) begin
    if (advance && fill + take >= 4'd8) begin
      written_recent[0] <= wq_push_data;
      for (int i = 1; i < 8; i++)
        written_recent[i] <= written_recent[i - 1];
    end
  end

  zdec_exec_stream #(
    .DEPTH (LIT_DEPTH)
  ) u_lit_stream (
    .clk              (clk),
    .rst_n            (rst_n),
    .clear            (clear),
    .push             (lb_rvalid),
    .push_data        (lb_rdata),
    .push_second      (1'b0),
    .push_second_data (64'd0),
    .count        (lit_count),
    .bytes_out    (lit_bytes),
    .available    (lit_available),
    .take         (take_lit),
    .take_bytes   (lit_take),
    .take_finish  (1'b0),
    .load_offset  (1'b0),
    .new_offset   (3'd0),
    .view_after_take (1'b0),
    .view_take_bytes (4'd0),
    .view_offset     (3'd0),
    .view_bytes      (),
    .view_available  (),
    .take_view       (1'b0),
    .take_view_bytes (4'd0)
  );

  zdec_exec_stream #(
    .DEPTH (MATCH_DEPTH)
  ) u_match_stream (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (clear),
    .push             (push_first),
    .push_data        (slot_data[push_tag]),
    .push_second      (push_second),
    .push_second_data (slot_data[push_tag + 3'd1]),
    .count        (match_count),
    .bytes_out    (match_bytes),
    .available    (match_available),
    .take         (take_match),
    .take_bytes   (match_take),
    .take_finish  (match_finish),
    .load_offset  (match_load),
    .new_offset   (match_load_offset),
    .view_after_take (!lit_phase && cur_from_ring),
    .view_take_bytes (first_take),
    .view_offset     (cmd_fifo[0].source_offset),
    .view_bytes      (next_match_bytes),
    .view_available  (next_match_available),
    .take_view       (second && second_next),
    .take_view_bytes (second_take)
  );

  // COPY ENGINE
  // A cycle takes bytes from the phase in progress and, when that phase ends inside the word, from the next one:
  // a literal run followed by its match from the ring, or a match followed by the next command's literals.
  logic       lit_phase;
  logic [3:0] first_take;
  logic       first_ends;
  logic       first_ready;
  logic [7:0] first_source [8];
  logic       second_lit;                 // next command's literals follow the match
  logic       second_match;               // this command's match follows its literals
  logic       second_next;                // the next command's match from the ring follows this match
  logic [13:0] second_left;
  logic [3:0] second_room;
  logic [3:0] second_take;
  logic       second_ready;
  logic [7:0] second_source [8];
  logic       second;

  assign lit_phase = cur_lit != 14'd0;

  always_comb begin
    logic [13:0] left;
    left = lit_phase ? cur_lit : cur_match;
    first_take = (left > 14'd8) ? 4'd8 : left[3:0];
    first_ends = left <= 14'd8;

    first_ready = 1'b0;
    if (state == RUN && cur_valid && first_take != 4'd0 && !(tail_wait && base_offset != 3'd0)) begin
      if (lit_phase)
        first_ready = lit_rle || lit_available >= first_take;
      else if (cur_from_ring)
        first_ready = match_available >= first_take;
      else
        first_ready = !(tail_wait && tail_words != 2'd2);
    end

    for (int i = 0; i < 8; i++) begin
      if (lit_phase)
        first_source[i] = lit_rle ? lit_rle_byte : lit_bytes[8*i +: 8];
      else if (cur_from_ring)
        first_source[i] = match_bytes[8*i +: 8];
      else
        first_source[i] = recent[cur_select[i]];
    end

    // second segment
    second_match = lit_phase && first_ends && cur_match != 14'd0 && cur_from_ring;
    second_lit = !lit_phase && first_ends && cmd_count != 4'd0 && cmd_fifo[0].ll != 14'd0;
    second_room = 4'd8 - first_take;
    // A next match that would also end in this cycle waits for a cycle of its own, so that a popped command
    // is never empty.
    second_next = !lit_phase && first_ends && cmd_count != 4'd0 && cmd_fifo[0].ll == 14'd0 && cmd_fifo[0].from_ring
                  && !cmd_fifo[0].final_command && cmd_fifo[0].ml > {10'd0, second_room};
    second_left = second_match ? cur_match : second_next ? cmd_fifo[0].ml : cmd_fifo[0].ll;
    second_take = ({10'd0, second_room} < second_left) ? second_room : second_left[3:0];
    if (second_match)
      second_ready = match_available >= second_take;
    else if (second_next)
      second_ready = next_match_available >= second_take;
    else
      second_ready = lit_rle || lit_available >= second_take;
    second = (second_match || second_lit || second_next) && second_take != 4'd0 && second_ready;

    for (int i = 0; i < 8; i++) begin
      if (second_match)
        second_source[i] = match_bytes[8*i +: 8];
      else if (second_next)
        second_source[i] = next_match_bytes[8*i +: 8];
      else
        second_source[i] = lit_rle ? lit_rle_byte : lit_bytes[8*i +: 8];
    end

    advance = first_ready && wq_count != 3'(WQ_DEPTH) && !tail_load
              && !(tail_wait && tail_words != 2'd2 && first_take + (second ? second_take : 4'd0) != 4'd8);
    second = second && advance;
    take = advance ? first_take + (second ? second_take : 4'd0) : 4'd0;

    for (int i = 0; i < 8; i++) begin
      logic [2:0] pick;
      pick = 3'(i - int'(first_take));
      source[i] = (i < int'(first_take)) ? first_source[i] : second_source[pick];
    end
  end

  // stream takes: each stream serves at most one segment a cycle
  always_comb begin
    take_lit = 1'b0;
    lit_take = 4'd0;
    take_match = 1'b0;
    match_take = 4'd0;
    match_finish = 1'b0;
    if (advance && lit_phase && !lit_rle) begin
      take_lit = 1'b1;
      lit_take = first_take;
    end else if (second && second_lit && !lit_rle) begin
      take_lit = 1'b1;
      lit_take = second_take;
    end
    if (advance && !lit_phase && cur_from_ring) begin
      take_match = 1'b1;
      match_take = first_take;
      match_finish = first_ends;
    end else if (second && second_match) begin
      take_match = 1'b1;
      match_take = second_take;
      match_finish = {10'd0, second_take} == cur_match;
    end
  end

  // byte pattern of a match closer than 17 bytes, taken from the last 16 output bytes
  function automatic logic [3:0] pattern_select(input logic [4:0] offset, input int i);
    int repeat_index;
    case (offset)
      5'd1: repeat_index = i % 1;
      5'd2: repeat_index = i % 2;
      5'd3: repeat_index = i % 3;
      5'd4: repeat_index = i % 4;
      5'd5: repeat_index = i % 5;
      5'd6: repeat_index = i % 6;
      5'd7: repeat_index = i % 7;
      default: repeat_index = i;
    endcase
    return 4'(16 - int'(offset) + repeat_index);
  endfunction

  logic command_ends;
  logic next_command;

  // the command in progress ends with its match, or with its literals when it has no match
  assign command_ends = advance && first_ends && (!lit_phase || cur_match == 14'd0
                                                  || (second && second_match && {10'd0, second_take} == cur_match));
  assign next_command = cmd_count != 4'd0 && (!cur_valid || (cur_lit == 14'd0 && cur_match == 14'd0) || command_ends);
  assign cmd_pop = state == RUN && next_command;
  assign match_load = cmd_pop && cmd_fifo[0].from_ring;
  assign match_load_offset = cmd_fifo[0].source_offset;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      cur_valid <= 1'b0;
      cur_lit <= '0;
      cur_match <= '0;
      cur_final <= 1'b0;
      all_copied <= 1'b0;
    end else if (state == RUN) begin
      if (advance) begin
        if (lit_phase) begin
          cur_lit <= cur_lit - {10'd0, first_take};
          if (second && second_match)
            cur_match <= cur_match - {10'd0, second_take};
        end else begin
          cur_match <= cur_match - {10'd0, first_take};
        end
      end
      if (cmd_pop) begin
        cur_valid <= 1'b1;
        cur_lit <= cmd_fifo[0].ll - ((second && second_lit) ? {10'd0, second_take} : 14'd0);
        cur_match <= cmd_fifo[0].ml - ((second && second_next) ? {10'd0, second_take} : 14'd0);
        cur_from_ring <= cmd_fifo[0].from_ring;
        cur_final <= cmd_fifo[0].final_command;
        for (int i = 0; i < 8; i++)
          cur_select[i] <= pattern_select(cmd_fifo[0].offset, i);
      end else if (cur_valid && cur_final && (cur_lit == 14'd0 || (advance && first_ends && lit_phase))) begin
        cur_valid <= 1'b0;
        all_copied <= 1'b1;
      end
    end
  end

  // staging register and recent bytes
  logic [191:0] init_window;

  assign init_window = {init_data[2], init_data[1], init_data[0]};

  always_ff @(posedge clk) begin
    if (tail_load) begin
      // inside a word nothing has been copied yet, and on a boundary the recent bytes keep their own part
      if (base_offset != 3'd0) begin
        for (int j = 0; j < 16; j++)
          recent[j] <= init_window[8 * (j + int'(base_offset)) +: 8];
        for (int j = 0; j < 8; j++)
          staging[j] <= init_data[2][8*j +: 8];
      end else if (tail_words == 2'd0) begin
        for (int j = 0; j < 16; j++)
          recent[j] <= init_window[8*j +: 8];
      end else if (tail_words == 2'd1) begin
        for (int j = 0; j < 8; j++)
          recent[j] <= init_window[8 * (j + 8) +: 8];
      end
    end else if (advance) begin
      for (int j = 0; j < 16; j++) begin
        logic [3:0] older;
        logic [2:0] newer;
        older = 4'(j + int'(take));
        newer = 3'(j + int'(take));
        if (j + int'(take) < 16)
          recent[j] <= recent[older];
        else
          recent[j] <= source[newer];
      end
      for (int j = 0; j < 16; j++) begin
        logic [7:0] merged;
        logic [2:0] pick;
        pick = 3'(j - int'(fill));
        if (j < int'(fill))
          merged = staging[j];
        else if (j < int'(fill) + int'(take))
          merged = source[pick];
        else
          merged = 8'h00;
        if (fill + take >= 4'd8) begin
          if (j >= 8)
            staging[j - 8] <= merged;
        end else begin
          staging[j] <= merged;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      fill <= '0;
      stage_word <= '0;
    end else if (start) begin
      fill <= (history != 14'd0) ? {1'b0, base_offset} : 4'd0;
      stage_word <= '0;
    end else if (advance) begin
      if (fill + take >= 4'd8) begin
        fill <= fill + take - 4'd8;
        stage_word <= stage_word + 11'd1;
      end else begin
        fill <= fill + take;
      end
    end
  end

  // PREDECESSOR'S TAIL
  // The tail words are the last of the window to arrive, in address order. Their reads go ahead of match reads.
  assign tail_slot = base_word + 10'(12'(signed'({1'b0, init_issued})) - 12'sd2);
  assign tail_ready = state == RUN && tail_wait && init_issued < init_words
                      && !pending(tail_slot, pending_slot, pending_words);
  assign tail_load = state == RUN && tail_wait && init_complete;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      tail_wait <= 1'b0;
      tail_words <= '0;
    end else begin
      if (start)
        tail_wait <= history != 14'd0;
      if (tail_load)
        tail_wait <= 1'b0;
      if (advance && tail_wait && tail_words != 2'd2)
        tail_words <= tail_words + 2'd1;
    end
  end

  // WRITE QUEUE

  always_comb begin
    logic [2:0] pick;
    pick = '0;
    wq_push = 1'b0;
    wq_push_word = stage_word;
    wq_push_data = '0;
    if (advance && fill + take >= 4'd8) begin
      wq_push = 1'b1;
      for (int j = 0; j < 8; j++) begin
        pick = 3'(j - int'(fill));
        wq_push_data[8*j +: 8] = (j < int'(fill)) ? staging[j] : source[pick];
      end
    end else if (state == FLUSH_READ && flush_word_valid) begin
      wq_push = 1'b1;
      for (int j = 0; j < 8; j++)
        wq_push_data[8*j +: 8] = (j < int'(fill)) ? staging[j] : flush_word[8*j +: 8];
    end
  end

  assign wq_slot = base_word + wq_word[0][9:0];
  // A cancelled unit drops its queued words, so nothing is written once the unit has been closed. A word waits
  // until the window word of its slot has arrived.
  assign wq_pop = wq_count != 3'd0 && state != DRAIN && state != FINISHED && (!hist_wr_req || hist_wr_gnt)
                  && !pending(wq_slot, pending_slot, pending_words);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      wq_count <= '0;
      hist_wr_req <= 1'b0;
      written_words <= '0;
    end else begin
      wq_count <= wq_count + {2'b00, wq_push} - {2'b00, wq_pop};
      if (hist_wr_req && hist_wr_gnt) begin
        hist_wr_req <= 1'b0;
        written_words <= written_words + 11'd1;
      end
      if (wq_pop)
        hist_wr_req <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (wq_pop) begin
      hist_wr_addr <= wq_slot;
      hist_wr_wdata <= wq_data[0];
    end
    for (int i = 0; i < WQ_DEPTH; i++) begin
      if (wq_pop && i + 1 < WQ_DEPTH && i + 1 < int'(wq_count)) begin
        wq_word[i] <= wq_word[(i + 1) % WQ_DEPTH];
        wq_data[i] <= wq_data[(i + 1) % WQ_DEPTH];
      end else if (wq_push && i == int'(wq_count) - int'(wq_pop)) begin
        wq_word[i] <= wq_push_word;
        wq_data[i] <= wq_push_data;
      end
    end
  end

  // UNIT SEQUENCE

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      state <= IDLE;
      done <= 1'b0;
      error <= 1'b0;
      out_size <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start)
            state <= RUN;
        end
        RUN: begin
          if (all_copied && !tail_wait) begin
            out_size <= position[13:0];
            state <= (fill != 4'd0) ? FLUSH_READ : FLUSH_WRITE;
          end
        end
        FLUSH_READ: begin
          if (flush_word_valid)
            state <= FLUSH_WRITE;
        end
        FLUSH_WRITE: begin
          if (wq_count == 3'd0 && !hist_wr_req && !wq_push) begin
            done <= 1'b1;
            state <= FINISHED;
          end
        end
        DRAIN: begin
          if (!hist_rd_req && !hist_rd2_req && !hist_wr_req && !lb_req) begin
            done <= 1'b1;
            state <= FINISHED;
          end
        end
        default: begin
        end
      endcase
      if (cancel && state != FINISHED && state != DRAIN && state != IDLE) begin
        error <= 1'b1;
        state <= DRAIN;
      end
    end
  end

  assign busy = state != IDLE && state != FINISHED;

endmodule

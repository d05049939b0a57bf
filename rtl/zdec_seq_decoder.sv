// Sequences section decoder of a lane: header, FSE tables, bitstream copy and record queue.
module zdec_seq_decoder (
  input  logic        clk,
  input  logic        rst_n,

  // CONTROL
  input  logic        start,
  input  logic        first_unit,
  input  logic [13:0] block_size,
  input  logic [13:0] seq_offset,
  input  logic [13:0] lit_base,           // multiple of 8
  input  logic        cancel,             // unit error

  // REPEAT OFFSETS
  input  logic        offsets_valid,      // predecessor's offsets and window known
  input  logic [13:0] rep_in_1,
  input  logic [13:0] rep_in_2,
  input  logic [13:0] rep_in_3,
  input  logic [13:0] history,
  input  logic [13:0] window,             // frame's window size, at most 8192
  input  logic [13:0] lit_size,
  output logic        resolve_error,
  output logic [13:0] rep_out_1,
  output logic [13:0] rep_out_2,
  output logic [13:0] rep_out_3,
  output logic        busy,
  output logic        done,
  output logic        hist_free,
  output logic [15:0] seq_count,
  output logic        hdr_done,
  output logic        seq_error,
  output logic        seq_oversized,
  output logic        lengths_known,      // every record decoded, match lengths summed
  output logic [16:0] match_total,        // saturates at 0x1FFFF

  // DECODED SEQUENCES
  output logic        seq_valid,
  input  logic        seq_ready,
  output logic [15:0] seq_ll,
  output logic [15:0] seq_ml,
  output logic [31:0] seq_ofv,
  output logic        seq_last,

  // ENTROPY STATE
  output logic        fse_state_ready,
  output logic [2:0]  fse_state_valid,
  input  logic [1:0]  fse_exp_table,
  input  logic [5:0]  fse_exp_addr,
  output logic [15:0] fse_exp_data,
  input  logic        fse_imp_we,
  input  logic [1:0]  fse_imp_table,
  input  logic [5:0]  fse_imp_addr,
  input  logic [15:0] fse_imp_data,
  input  logic        fse_imp_done,
  input  logic [2:0]  fse_imp_valid,

  // HISTORY RING CLIENT
  output logic        hist_req,
  output logic        hist_we,
  output logic [9:0]  hist_addr,
  output logic [63:0] hist_wdata,
  input  logic        hist_gnt,
  input  logic        hist_rvalid,
  input  logic [63:0] hist_rdata,

  // LITERAL BUFFER CLIENT
  output logic        lb_req,
  output logic        lb_we,
  output logic [9:0]  lb_addr,
  output logic [63:0] lb_wdata,
  input  logic        lb_gnt,
  input  logic        lb_rvalid,
  input  logic [63:0] lb_rdata
);

  localparam int QUEUE_MIN_WORDS = 4;

  localparam logic [1:0] KIND_FETCH = 2'd0;
  localparam logic [1:0] KIND_RECORD = 2'd1;
  localparam logic [1:0] KIND_WRITE = 2'd2;

  typedef enum logic [2:0] {
    S_IDLE,
    S_PARSE,
    S_LAYOUT,
    S_CHECK,
    S_PREPARE,
    S_DECODE,
    S_WAIT_STATE,
    S_FINISH
  } state_t;

  state_t       state;

  // UNIT PARAMETERS
  logic         first_reg;
  logic [13:0]  block_size_reg;
  logic [9:0]   base_word;
  logic [10:0]  lit_words;
  logic [10:0]  last_word;                // of the block
  logic [11:0]  used_words;               // literals and bitstream
  logic [16:0]  count_reg;

  // HEADER PARSER
  logic         parser_done;
  logic         parser_error;
  logic [16:0]  parser_count;
  logic [13:0]  stream_start;
  logic [2:0]   own;
  logic [2:0]   repeat_mode;
  logic         parser_hist_req;
  logic [9:0]   parser_hist_addr;
  logic         desc_hdr_we;
  logic         desc_count_we;
  logic [1:0]   desc_table;
  logic [5:0]   desc_symbol;
  logic [11:0]  desc_hdr;
  logic [9:0]   desc_count;

  // DESCRIPTIONS
  logic [11:0]  description_hdr [0:2];
  logic [2:0]   count_we;
  logic [5:0]   count_symbol [0:2];
  logic [9:0]   count_value [0:2];
  logic [15:0]  export_count [0:2];
  logic         import_count_we;
  logic [5:0]   import_symbol;
  logic         import_we;
  logic [1:0]   import_table;
  logic [5:0]   import_addr;
  logic [15:0]  import_data;
  logic         import_done;
  logic [2:0]   import_flags;
  logic         import_received;
  logic [2:0]   import_valid;
  logic         parsed;
  logic         building;                 // this unit builds tables

  // TABLE BUILD
  logic [2:0]   build_active;
  logic [2:0]   build_start;
  logic [2:0]   build_done;
  logic [2:0]   built;
  logic [2:0]   build_ready;
  logic [2:0]   build_bad;
  logic         builder_ce [0:2];
  logic         builder_we [0:2];
  logic [7:0]   builder_addr [0:2];
  logic [63:0]  builder_wdata [0:2];
  logic [3:0]   table_log [0:2];

  // TABLE MEMORIES
  logic         ll_ce;
  logic         ml_ce;
  logic         of_ce;
  logic         ll_we;
  logic         ml_we;
  logic         of_we;
  logic [7:0]   ll_addr;
  logic [7:0]   ml_addr;
  logic [7:0]   of_addr;
  logic [63:0]  ll_rdata;
  logic [63:0]  ml_rdata;
  logic [31:0]  of_rdata;

  // BITSTREAM COPY
  logic [10:0]  copy_words;
  logic [10:0]  copy_read;
  logic [9:0]   copy_address;             // history ring, top word first
  logic [9:0]   copy_target;              // literal buffer
  logic [10:0]  copied_floor;             // lowest word handed to the literal buffer
  logic [10:0]  copy_written;
  logic         copy_active;
  logic         copy_hist_req;
  logic         copy_awaiting;
  logic [63:0]  copy_fifo [0:3];
  logic [1:0]   copy_fifo_write;
  logic [1:0]   copy_fifo_read;
  logic [2:0]   copy_fifo_count;
  logic [2:0]   copy_occupancy;
  logic         copy_push;
  logic         copy_pop;
  logic         copy_complete;

  // ENGINE
  logic         engine_start;
  logic         engine_error;
  logic         fetch_want;
  logic [9:0]   fetch_addr;
  logic         fetch_load;
  logic         fetch_valid;
  logic         engine_ce;
  logic [7:0]   engine_ll_addr;
  logic [7:0]   engine_ml_addr;
  logic [7:0]   engine_of_addr;
  logic         engine_record_valid;
  logic [63:0]  engine_record_data;
  logic         engine_record_overflow;
  logic         engine_record_take;
  logic         record_valid;
  logic [63:0]  record_data;
  logic         record_take;

  // MATCH LENGTH SUM
  logic [16:0]  records_decoded;
  logic [17:0]  match_sum;

  // RECORD QUEUE
  logic [9:0]   queue_base;
  logic [10:0]  queue_capacity;
  logic [10:0]  queue_write;
  logic [10:0]  queue_read;
  logic [10:0]  queue_count;
  logic         queue_push;
  logic         queue_pop;
  logic         bypass;

  // LITERAL BUFFER REQUEST
  logic         lb_free;
  logic [1:0]   lb_kind;
  logic         read_pending;
  logic [1:0]   read_kind;

  // OUTPUT BUFFER
  logic [63:0]  out_data [0:1];
  logic         out_head;
  logic [1:0]   out_count;
  logic [1:0]   out_inflight;
  logic         out_push;
  logic         out_pop;
  logic [16:0]  left;                     // records not yet taken

  // HEADER PARSER

  zdec_seq_header u_header (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (start && state == S_IDLE),
    .first_unit    (first_unit),
    .block_size    (block_size_reg),
    .seq_offset    (seq_offset),
    .hist_req      (parser_hist_req),
    .hist_addr     (parser_hist_addr),
    .hist_gnt      (hist_gnt),
    .hist_rvalid   (hist_rvalid),
    .hist_rdata    (hist_rdata),
    .done          (parser_done),
    .error         (parser_error),
    .count         (parser_count),
    .stream_start  (stream_start),
    .own           (own),
    .repeat_mode   (repeat_mode),
    .desc_hdr_we   (desc_hdr_we),
    .desc_count_we (desc_count_we),
    .desc_table    (desc_table),
    .desc_symbol   (desc_symbol),
    .desc_hdr      (desc_hdr),
    .desc_count    (desc_count)
  );

  // DESCRIPTIONS

  function automatic logic [5:0] last_symbol(input logic [1:0] table_id);
    case (table_id)
      2'd0: return 6'd35;
      2'd1: return 6'd31;
      default: return 6'd52;
    endcase
  endfunction

  // IMPORT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      import_we <= 1'b0;
      import_done <= 1'b0;
    end else begin
      import_we <= fse_imp_we;
      import_done <= fse_imp_done;
    end
    import_table <= fse_imp_table;
    import_addr <= fse_imp_addr;
    import_data <= fse_imp_data;
    import_flags <= fse_imp_valid;
  end

  assign import_symbol = import_addr - 6'd1;
  assign import_count_we = import_we && import_addr != 6'd0 && import_table != 2'd3 && !own[import_table] &&
                           import_symbol <= last_symbol(import_table);

  // Imports land only in tables that this unit does not describe itself, so the
  // parser and the import never write one table in the same cycle.
  always_comb begin
    for (int t = 0; t < 3; t++) begin
      if (desc_count_we && desc_table == 2'(t)) begin
        count_we[t] = 1'b1;
        count_symbol[t] = desc_symbol;
        count_value[t] = desc_count;
      end else begin
        count_we[t] = import_count_we && import_table == 2'(t);
        count_symbol[t] = import_symbol;
        count_value[t] = import_data[9:0] + 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (import_we && import_addr == 6'd0 && import_table != 2'd3 && !own[import_table])
      description_hdr[import_table] <= import_data[11:0];
    if (desc_hdr_we)
      description_hdr[desc_table] <= desc_hdr;
  end

  always_ff @(posedge clk) begin
    if (fse_exp_table == 2'd3)
      fse_exp_data <= 16'd0;
    else if (fse_exp_addr == 6'd0)
      fse_exp_data <= {4'd0, description_hdr[fse_exp_table]};
    else if (fse_exp_addr - 6'd1 <= last_symbol(fse_exp_table))
      fse_exp_data <= export_count[fse_exp_table];
    else
      fse_exp_data <= 16'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      import_received <= 1'b0;
      import_valid <= 3'd0;
    end else if (start && state == S_IDLE) begin
      import_received <= 1'b0;
      import_valid <= 3'd0;
    end else if (import_done) begin
      import_received <= 1'b1;
      import_valid <= import_flags;
    end
  end

  // A table this unit does not describe is passed on from the import. The counts
  // are read back from the builders, so the state is final only after the builds.
  assign fse_state_ready = parsed && !seq_error && (first_reg || own == 3'b111 || import_received) &&
                           (!building || built == 3'b111);
  assign fse_state_valid = own | ((first_reg || !import_received) ? 3'd0 : import_valid & ~own);

  // TABLE BUILD

  always_comb begin
    for (int t = 0; t < 3; t++) begin
      case (description_hdr[t][1:0])
        2'd0: table_log[t] = (t == 1) ? 4'd5 : 4'd6;
        2'd2: table_log[t] = description_hdr[t][5:2];
        default: table_log[t] = 4'd0;
      endcase
    end
  end

  // An imported description is checked before use because no parser has seen it.
  always_comb begin
    for (int t = 0; t < 3; t++) begin
      case (description_hdr[t][1:0])
        2'd1: build_bad[t] = description_hdr[t][11:6] > last_symbol(2'(t));
        2'd2: build_bad[t] = description_hdr[t][11:6] > last_symbol(2'(t)) || description_hdr[t][5:2] < 4'd5 ||
                             description_hdr[t][5:2] > ((t == 1) ? 4'd8 : 4'd9);
        2'd3: build_bad[t] = 1'b1;
        default: build_bad[t] = 1'b0;
      endcase
      build_ready[t] = own[t] || (import_received && import_valid[t]);
      build_start[t] = state == S_PREPARE && !build_active[t] && !built[t] && build_ready[t] && !build_bad[t];
    end
  end

  zdec_fse_builder #(.TABLE_ID(2'd0)) u_ll_builder (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (start && state == S_IDLE),
    .start        (build_start[0]),
    .abort        (state == S_FINISH),
    .mode         (description_hdr[0][1:0]),
    .accuracy_log (description_hdr[0][5:2]),
    .symbol_in    (description_hdr[0][11:6]),
    .count_we     (count_we[0]),
    .count_symbol (count_symbol[0]),
    .count_value  (count_value[0]),
    .export_symbol (fse_exp_addr - 6'd1),
    .export_count (export_count[0]),
    .mem_ce       (builder_ce[0]),
    .mem_we       (builder_we[0]),
    .mem_addr     (builder_addr[0]),
    .mem_wdata    (builder_wdata[0]),
    .mem_rdata    (ll_rdata),
    .done         (build_done[0])
  );

  zdec_fse_builder #(.TABLE_ID(2'd1)) u_of_builder (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (start && state == S_IDLE),
    .start        (build_start[1]),
    .abort        (state == S_FINISH),
    .mode         (description_hdr[1][1:0]),
    .accuracy_log (description_hdr[1][5:2]),
    .symbol_in    (description_hdr[1][11:6]),
    .count_we     (count_we[1]),
    .count_symbol (count_symbol[1]),
    .count_value  (count_value[1]),
    .export_symbol (fse_exp_addr - 6'd1),
    .export_count (export_count[1]),
    .mem_ce       (builder_ce[1]),
    .mem_we       (builder_we[1]),
    .mem_addr     (builder_addr[1]),
    .mem_wdata    (builder_wdata[1]),
    .mem_rdata    ({32'd0, of_rdata}),
    .done         (build_done[1])
  );

  zdec_fse_builder #(.TABLE_ID(2'd2)) u_ml_builder (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (start && state == S_IDLE),
    .start        (build_start[2]),
    .abort        (state == S_FINISH),
    .mode         (description_hdr[2][1:0]),
    .accuracy_log (description_hdr[2][5:2]),
    .symbol_in    (description_hdr[2][11:6]),
    .count_we     (count_we[2]),
    .count_symbol (count_symbol[2]),
    .count_value  (count_value[2]),
    .export_symbol (fse_exp_addr - 6'd1),
    .export_count (export_count[2]),
    .mem_ce       (builder_ce[2]),
    .mem_we       (builder_we[2]),
    .mem_addr     (builder_addr[2]),
    .mem_wdata    (builder_wdata[2]),
    .mem_rdata    (ml_rdata),
    .done         (build_done[2])
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      build_active <= 3'd0;
      built <= 3'd0;
    end else if (start && state == S_IDLE) begin
      build_active <= 3'd0;
      built <= 3'd0;
    end else begin
      build_active <= (build_active | build_start) & ~build_done & ~{3{state == S_FINISH}};
      built <= built | build_done;
    end
  end

  // TABLE MEMORIES

  assign ll_ce = build_active[0] ? builder_ce[0] : engine_ce;
  assign ll_we = build_active[0] && builder_we[0];
  assign ll_addr = build_active[0] ? builder_addr[0] : engine_ll_addr;
  assign of_ce = build_active[1] ? builder_ce[1] : engine_ce;
  assign of_we = build_active[1] && builder_we[1];
  assign of_addr = build_active[1] ? builder_addr[1] : engine_of_addr;
  assign ml_ce = build_active[2] ? builder_ce[2] : engine_ce;
  assign ml_we = build_active[2] && builder_we[2];
  assign ml_addr = build_active[2] ? builder_addr[2] : engine_ml_addr;

  zdec_ram_256x64 u_ll_table (
    .clk   (clk),
    .ce    (ll_ce),
    .we    (ll_we),
    .addr  (ll_addr),
    .wdata (builder_wdata[0]),
    .rdata (ll_rdata)
  );

  zdec_ram_256x64 u_ml_table (
    .clk   (clk),
    .ce    (ml_ce),
    .we    (ml_we),
    .addr  (ml_addr),
    .wdata (builder_wdata[2]),
    .rdata (ml_rdata)
  );

  zdec_ram_256x32 u_of_table (
    .clk   (clk),
    .ce    (of_ce),
    .we    (of_we),
    .addr  (of_addr),
    .wdata (builder_wdata[1][31:0]),
    .rdata (of_rdata)
  );

  // BITSTREAM COPY

  assign copy_occupancy = copy_fifo_count + {2'd0, copy_hist_req} + {2'd0, copy_awaiting};
  assign copy_push = copy_awaiting && hist_rvalid;
  assign copy_complete = copy_active && copy_written == copy_words;
  assign copied_floor = copy_words - copy_written;

  assign hist_req = parser_hist_req || copy_hist_req;
  assign hist_addr = parser_hist_req ? parser_hist_addr : copy_address;
  assign hist_we = 1'b0;
  assign hist_wdata = 64'd0;

  always_ff @(posedge clk) begin
    if (copy_push)
      copy_fifo[copy_fifo_write] <= hist_rdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_hist_req <= 1'b0;
      copy_awaiting <= 1'b0;
      copy_fifo_count <= 3'd0;
      copy_fifo_write <= 2'd0;
      copy_fifo_read <= 2'd0;
    end else begin
      copy_awaiting <= copy_hist_req && hist_gnt;

      if (copy_hist_req && hist_gnt) begin
        copy_read <= copy_read + 11'd1;
        copy_address <= copy_address - 10'd1;
      end
      if (copy_pop) begin
        copy_written <= copy_written + 11'd1;
        copy_target <= copy_target - 10'd1;
      end
      if (state == S_CHECK) begin
        copy_address <= last_word[9:0];
        copy_target <= 10'(used_words - 12'd1);
      end

      // The parser may still hold a prefetch request, and the two must not be granted together.
      if (copy_active && !parser_hist_req && copy_read + {10'd0, copy_hist_req && hist_gnt} < copy_words &&
          copy_occupancy < 3'd4)
        copy_hist_req <= 1'b1;
      else if (hist_gnt)
        copy_hist_req <= 1'b0;

      if (copy_push)
        copy_fifo_write <= copy_fifo_write + 2'd1;
      if (copy_pop)
        copy_fifo_read <= copy_fifo_read + 2'd1;
      copy_fifo_count <= copy_fifo_count + {2'd0, copy_push} - {2'd0, copy_pop};

      if (start && state == S_IDLE) begin
        copy_read <= 11'd0;
        copy_written <= 11'd0;
        copy_fifo_count <= 3'd0;
        copy_fifo_write <= 2'd0;
        copy_fifo_read <= 2'd0;
      end
    end
  end

  // SEQUENCE ENGINE

  zdec_seq_engine u_engine (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (engine_start),
    .count        (count_reg),
    .ll_log       (table_log[0]),
    .of_log       (table_log[1]),
    .ml_log       (table_log[2]),
    .words        (copy_words),
    .first_byte   (stream_start[2:0]),
    .last_byte    (3'(block_size_reg - 14'd1)),
    .fetch_want   (fetch_want),
    .fetch_addr   (fetch_addr),
    .fetch_load   (fetch_load),
    .fetch_valid  (fetch_valid),
    .fetch_data   (lb_rdata),
    .table_ce     (engine_ce),
    .ll_addr      (engine_ll_addr),
    .ml_addr      (engine_ml_addr),
    .of_addr      (engine_of_addr),
    .ll_rdata     (ll_rdata),
    .ml_rdata     (ml_rdata),
    .of_rdata     (of_rdata),
    .record_valid (engine_record_valid),
    .record_data  (engine_record_data),
    .record_overflow (engine_record_overflow),
    .record_take  (engine_record_take),
    .error        (engine_error)
  );

  // RESOLVE PASS
  zdec_seq_resolve u_resolve (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (start && state == S_IDLE),
    .cancel        (cancel),
    .decoding      (state == S_DECODE),
    .offsets_valid (offsets_valid),
    .rep_in_1      (rep_in_1),
    .rep_in_2      (rep_in_2),
    .rep_in_3      (rep_in_3),
    .history       (history),
    .window        (window),
    .lit_size      (lit_size),
    .match_total   (match_total),
    .in_valid      (engine_record_valid),
    .in_data       (engine_record_data),
    .in_overflow   (engine_record_overflow),
    .in_take       (engine_record_take),
    .out_valid     (record_valid),
    .out_data      (record_data),
    .out_take      (record_take),
    .error         (resolve_error),
    .rep_out_1     (rep_out_1),
    .rep_out_2     (rep_out_2),
    .rep_out_3     (rep_out_3)
  );


  // The copy runs from the top word down, as the engine reads, so decoding starts
  // once the top word is copied and a fetch waits only for words not yet copied.
  assign engine_start = state == S_PREPARE && built == 3'b111 && copied_floor < copy_words;

  // LITERAL BUFFER REQUESTS

  // A record skips the queue while the queue is empty and nothing is read from it.
  // Bitstream reads go first because the decoding loop waits on them. A record read
  // goes ahead of a record write, so that a queue filled behind a long match drains
  // at the executor's pace while the engine waits.
  assign lb_free = !lb_req || lb_gnt;
  assign copy_pop = lb_free && copy_active && copy_fifo_count != 3'd0;
  assign fetch_load = lb_free && !copy_pop && state == S_DECODE && fetch_want && {1'b0, fetch_addr} >= copied_floor;
  assign bypass = state == S_DECODE && record_valid && queue_count == 11'd0 && out_inflight == 2'd0 &&
                  out_count != 2'd2;
  assign queue_pop = lb_free && !copy_pop && !fetch_load && state == S_DECODE && queue_count != 11'd0 &&
                     {1'b0, out_count} + {1'b0, out_inflight} < 3'd2;
  assign queue_push = lb_free && !copy_pop && !fetch_load && !queue_pop && !bypass && state == S_DECODE && record_valid &&
                      queue_count != queue_capacity;
  assign record_take = queue_push || bypass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lb_req <= 1'b0;
      lb_we <= 1'b0;
    end else if (lb_free) begin
      lb_req <= copy_pop || fetch_load || queue_push || queue_pop;
      lb_we <= copy_pop || queue_push;
      if (copy_pop) begin
        lb_addr <= copy_target;
        lb_wdata <= copy_fifo[copy_fifo_read];
        lb_kind <= KIND_WRITE;
      end else if (fetch_load) begin
        lb_addr <= base_word + fetch_addr;
        lb_kind <= KIND_FETCH;
      end else if (queue_push) begin
        lb_addr <= queue_base + queue_write[9:0];
        lb_wdata <= record_data;
        lb_kind <= KIND_WRITE;
      end else begin
        lb_addr <= queue_base + queue_read[9:0];
        lb_kind <= KIND_RECORD;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= lb_req && lb_gnt && !lb_we;
      read_kind <= lb_kind;
    end
  end

  assign fetch_valid = lb_rvalid && read_pending && read_kind == KIND_FETCH;
  assign out_push = lb_rvalid && read_pending && read_kind == KIND_RECORD && state == S_DECODE;

  // RECORD QUEUE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 11'd0;
      queue_write <= 11'd0;
      queue_read <= 11'd0;
    end else if (start && state == S_IDLE) begin
      queue_count <= 11'd0;
      queue_write <= 11'd0;
      queue_read <= 11'd0;
    end else begin
      if (queue_push)
        queue_write <= (queue_write + 11'd1 == queue_capacity) ? 11'd0 : queue_write + 11'd1;
      if (queue_pop)
        queue_read <= (queue_read + 11'd1 == queue_capacity) ? 11'd0 : queue_read + 11'd1;
      queue_count <= queue_count + {10'd0, queue_push} - {10'd0, queue_pop};
    end
  end

  // MATCH LENGTH SUM
  // The sum gives the unit's output size before the executor runs, so that the ring sender can describe the
  // window early.
  assign match_sum = {1'b0, match_total} + {2'b00, record_data[31:16]};
  assign lengths_known = parsed && !seq_error && !seq_oversized && records_decoded == count_reg;

  always_ff @(posedge clk) begin
    if (!rst_n || (start && state == S_IDLE)) begin
      records_decoded <= '0;
      match_total <= '0;
    end else if (record_take) begin
      records_decoded <= records_decoded + 17'd1;
      match_total <= match_sum[17] ? 17'h1FFFF : match_sum[16:0];
    end
  end

  // OUTPUT

  assign out_pop = seq_valid && seq_ready;
  assign seq_valid = out_count != 2'd0 && !seq_error;
  assign seq_ll = out_data[out_head][15:0];
  assign seq_ml = out_data[out_head][31:16];
  assign seq_ofv = out_data[out_head][63:32];
  assign seq_last = left == 17'd1;

  always_ff @(posedge clk) begin
    if (out_push)
      out_data[out_head ^ out_count[0]] <= lb_rdata;
    if (bypass)
      out_data[out_head ^ out_count[0]] <= record_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_count <= 2'd0;
      out_head <= 1'b0;
      out_inflight <= 2'd0;
      left <= 17'd0;
    end else if (start && state == S_IDLE) begin
      out_count <= 2'd0;
      out_head <= 1'b0;
      out_inflight <= 2'd0;
      left <= 17'd0;
    end else begin
      out_count <= out_count + {1'b0, out_push || bypass} - {1'b0, out_pop};
      out_inflight <= out_inflight + {1'b0, queue_pop} - {1'b0, out_push};
      if (out_pop) begin
        out_head <= !out_head;
        left <= left - 17'd1;
      end
      if (state == S_CHECK)
        left <= count_reg;
    end
  end

  // UNIT CONTROL

  assign busy = state != S_IDLE || lb_req || hist_req;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_IDLE;
      done <= 1'b0;
      hist_free <= 1'b1;
      hdr_done <= 1'b0;
      seq_error <= 1'b0;
      seq_oversized <= 1'b0;
      parsed <= 1'b0;
      building <= 1'b0;
      copy_active <= 1'b0;
      seq_count <= 16'd0;
      count_reg <= 17'd0;
    end else begin
      done <= 1'b0;

      if (copy_complete) begin
        copy_active <= 1'b0;
        hist_free <= 1'b1;
      end

      case (state)
        S_IDLE: begin
          if (start) begin
            first_reg <= first_unit;
            block_size_reg <= block_size;
            base_word <= lit_base[12:3];
            lit_words <= lit_base[13:3];
            last_word <= 11'({1'b0, block_size - 14'd1} >> 3);
            hist_free <= 1'b0;
            hdr_done <= 1'b0;
            seq_error <= 1'b0;
            seq_oversized <= 1'b0;
            parsed <= 1'b0;
            building <= 1'b0;
            copy_active <= 1'b0;
            seq_count <= 16'd0;
            count_reg <= 17'd0;
            state <= S_PARSE;
          end
        end

        S_PARSE: begin
          if (parser_done) begin
            count_reg <= parser_count;
            seq_count <= parser_count[15:0];
            copy_words <= 11'(last_word - {1'b0, stream_start[13:3]} + 11'd1);
            if (parser_error) begin
              seq_error <= 1'b1;
              hist_free <= 1'b1;
              state <= S_FINISH;
            end else if (parser_count == 17'd0) begin
              hdr_done <= 1'b1;
              parsed <= 1'b1;
              hist_free <= 1'b1;
              state <= S_WAIT_STATE;
            end else begin
              state <= S_LAYOUT;
            end
          end
        end

        // BUFFER LAYOUT
        S_LAYOUT: begin
          used_words <= {1'b0, lit_words} + {1'b0, copy_words};
          state <= S_CHECK;
        end

        S_CHECK: begin
          queue_base <= used_words[9:0];
          queue_capacity <= 11'(12'd1024 - used_words);
          hdr_done <= 1'b1;
          parsed <= 1'b1;
          if (used_words > 12'd1024 - 12'(QUEUE_MIN_WORDS)) begin
            seq_oversized <= 1'b1;
            hist_free <= 1'b1;
            state <= S_WAIT_STATE;
          end else begin
            building <= 1'b1;
            copy_active <= 1'b1;
            state <= S_PREPARE;
          end
        end

        S_PREPARE: begin
          if (import_received && (repeat_mode & ~import_valid) != 3'd0) begin
            seq_error <= 1'b1;
            hist_free <= 1'b1;
            copy_active <= 1'b0;
            state <= S_FINISH;
          end else if ((build_bad & build_ready & ~built & ~build_active) != 3'd0) begin
            seq_error <= 1'b1;
            hist_free <= 1'b1;
            copy_active <= 1'b0;
            state <= S_FINISH;
          end else if (engine_start) begin
            state <= S_DECODE;
          end
        end

        S_DECODE: begin
          if (engine_error) begin
            seq_error <= 1'b1;
            hist_free <= 1'b1;
            copy_active <= 1'b0;
            state <= S_FINISH;
          end else if (out_pop && left == 17'd1) begin
            done <= 1'b1;
            state <= S_IDLE;
          end
        end

        S_WAIT_STATE: begin
          if (fse_state_ready) begin
            done <= 1'b1;
            state <= S_IDLE;
          end else if (import_received && !first_reg && (repeat_mode & ~import_valid) != 3'd0) begin
            seq_error <= 1'b1;
            state <= S_FINISH;
          end
        end

        // Reads in flight are drained and builds stopped first, so that none
        // reaches into the next unit.
        S_FINISH: begin
          if (!copy_hist_req && !copy_awaiting && !lb_req && !read_pending && build_active == 3'd0) begin
            done <= 1'b1;
            state <= S_IDLE;
          end
        end

        default: state <= S_IDLE;
      endcase
    end
  end

endmodule

// Decoder lane: receives one unit at a time, decodes it against its history and returns its bytes.
module zdec_lane
  import zdec_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,              // synchronized core reset, registered here again
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  // BLOCK PORT
  input  logic        blk_valid,
  output logic        blk_ready,
  input  logic [63:0] blk_data,
  input  logic [3:0]  blk_bytes,          // 0 to 8, from byte 0
  input  logic        blk_end,            // last beat of the unit
  input  logic [2:0]  blk_kind,
  input  logic        blk_first,          // first unit of its frame
  input  logic        blk_last,           // last unit of its frame
  input  logic [13:0] blk_size,           // RLE size, or the block size limit of a compressed block

  // RING IN, FROM THE PREVIOUS LANE
  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  input  logic [63:0] ring_in_data,
  input  logic [2:0]  ring_in_kind,

  // RING OUT, TO THE NEXT LANE
  output logic        ring_out_valid,
  input  logic        ring_out_ready,
  output logic [63:0] ring_out_data,
  output logic [2:0]  ring_out_kind,

  // OUTPUT PORT, TO THE MERGE
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic [3:0]  out_bytes,          // 0 to 8, from byte 0
  output logic        out_end,            // last beat of the unit
  output logic        out_error,          // with out_end: the unit is corrupt or killed

  // PERFORMANCE COUNTERS
  output logic [31:0] stat_units,
  output logic [31:0] stat_huf_lookups,
  output logic [31:0] stat_huf_cycles,
  output logic [31:0] stat_exec_cycles
);

  // RESET AND CLOCKS
  logic reset_n;
  logic lane_clk;
  logic lit_clk;
  logic seq_clk;
  logic exec_clk;
  logic lane_enable;
  logic lit_enable;
  logic seq_enable;
  logic exec_enable;

  always_ff @(posedge clk)
    reset_n <= rst_n;

  assign scan_out = 4'b0000;

  zdec_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  zdec_clock_gate u_lit_gate (
    .clk         (clk),
    .enable      (lit_enable),
    .test_enable (scan_en),
    .gated_clk   (lit_clk)
  );

  zdec_clock_gate u_seq_gate (
    .clk         (clk),
    .enable      (seq_enable),
    .test_enable (scan_en),
    .gated_clk   (seq_clk)
  );

  zdec_clock_gate u_exec_gate (
    .clk         (clk),
    .enable      (exec_enable),
    .test_enable (scan_en),
    .gated_clk   (exec_clk)
  );

  // INPUT REGISTERS
  logic        beat_valid;
  logic        beat_ready;
  logic [63:0] beat_data;
  logic [3:0]  beat_bytes;
  logic        beat_end;
  logic [2:0]  beat_kind;
  logic        beat_first;
  logic        beat_last;
  logic [13:0] beat_size;
  logic        ring_valid;
  logic        ring_ready;
  logic [63:0] ring_data;
  logic [2:0]  ring_kind;

  // the frame number is not needed inside the lane, so it is not registered
  zdec_lane_port_buffer #(
    .WIDTH (88)
  ) u_block_buffer (
    .clk       (clk),
    .rst_n     (reset_n),
    .in_valid  (blk_valid),
    .in_ready  (blk_ready),
    .in_data   ({blk_data, blk_bytes, blk_end, blk_kind, blk_first, blk_last, blk_size}),
    .out_valid (beat_valid),
    .out_ready (beat_ready),
    .out_data  ({beat_data, beat_bytes, beat_end, beat_kind, beat_first, beat_last, beat_size})
  );

  zdec_lane_port_buffer #(
    .WIDTH (67)
  ) u_ring_in_buffer (
    .clk       (clk),
    .rst_n     (reset_n),
    .in_valid  (ring_in_valid),
    .in_ready  (ring_in_ready),
    .in_data   ({ring_in_kind, ring_in_data}),
    .out_valid (ring_valid),
    .out_ready (ring_ready),
    .out_data  ({ring_kind, ring_data})
  );

  // HISTORY RING CLIENTS, FIRST HAS PRIORITY
  localparam int HIST_WRITER = 0;
  localparam int HIST_LIT = 1;
  localparam int HIST_SEQ = 2;
  localparam int HIST_RECEIVER = 3;
  localparam int HIST_EXEC_READ = 4;
  localparam int HIST_EXEC_READ_SECOND = 5;
  localparam int HIST_EXEC_WRITE = 6;
  localparam int HIST_SENDER = 7;
  localparam int HIST_OUTPUT = 8;

  logic [8:0]        hist_req;
  logic [8:0]        hist_we;
  logic [8:0][9:0]   hist_addr;
  logic [8:0][63:0]  hist_wdata;
  logic [8:0]        hist_gnt;
  logic [8:0]        hist_rvalid;
  logic [8:0][63:0]  hist_rdata;
  logic [3:0]        hist_bank_ce;
  logic [3:0]        hist_bank_we;
  logic [3:0][7:0]   hist_bank_addr;
  logic [3:0][63:0]  hist_bank_wdata;
  logic [3:0][63:0]  hist_bank_rdata;

  // LITERAL BUFFER CLIENTS
  localparam int LB_WRITER = 0;
  localparam int LB_LIT = 1;
  localparam int LB_SEQ = 2;
  localparam int LB_EXEC = 3;

  logic [3:0]        lb_req;
  logic [3:0]        lb_we;
  logic [3:0][9:0]   lb_addr;
  logic [3:0][63:0]  lb_wdata;
  logic [3:0]        lb_gnt;
  logic [3:0]        lb_rvalid;
  logic [3:0][63:0]  lb_rdata;
  logic [3:0]        lb_bank_ce;
  logic [3:0]        lb_bank_we;
  logic [3:0][7:0]   lb_bank_addr;
  logic [3:0][63:0]  lb_bank_wdata;
  logic [3:0][63:0]  lb_bank_rdata;

  // MEMORIES
  zdec_lane_arbiter #(
    .CLIENTS (9)
  ) u_hist_arbiter (
    .clk        (lane_clk),
    .rst_n      (reset_n),
    .req        (hist_req),
    .we         (hist_we),
    .addr       (hist_addr),
    .wdata      (hist_wdata),
    .gnt        (hist_gnt),
    .rvalid     (hist_rvalid),
    .rdata      (hist_rdata),
    .bank_ce    (hist_bank_ce),
    .bank_we    (hist_bank_we),
    .bank_addr  (hist_bank_addr),
    .bank_wdata (hist_bank_wdata),
    .bank_rdata (hist_bank_rdata)
  );

  zdec_lane_arbiter #(
    .CLIENTS (4)
  ) u_lb_arbiter (
    .clk        (lane_clk),
    .rst_n      (reset_n),
    .req        (lb_req),
    .we         (lb_we),
    .addr       (lb_addr),
    .wdata      (lb_wdata),
    .gnt        (lb_gnt),
    .rvalid     (lb_rvalid),
    .rdata      (lb_rdata),
    .bank_ce    (lb_bank_ce),
    .bank_we    (lb_bank_we),
    .bank_addr  (lb_bank_addr),
    .bank_wdata (lb_bank_wdata),
    .bank_rdata (lb_bank_rdata)
  );

  zdec_ram_256x64 u_hist_bank_0 (
    .clk   (lane_clk),
    .ce    (hist_bank_ce[0]),
    .we    (hist_bank_we[0]),
    .addr  (hist_bank_addr[0]),
    .wdata (hist_bank_wdata[0]),
    .rdata (hist_bank_rdata[0])
  );

  zdec_ram_256x64 u_hist_bank_1 (
    .clk   (lane_clk),
    .ce    (hist_bank_ce[1]),
    .we    (hist_bank_we[1]),
    .addr  (hist_bank_addr[1]),
    .wdata (hist_bank_wdata[1]),
    .rdata (hist_bank_rdata[1])
  );

  zdec_ram_256x64 u_hist_bank_2 (
    .clk   (lane_clk),
    .ce    (hist_bank_ce[2]),
    .we    (hist_bank_we[2]),
    .addr  (hist_bank_addr[2]),
    .wdata (hist_bank_wdata[2]),
    .rdata (hist_bank_rdata[2])
  );

  zdec_ram_256x64 u_hist_bank_3 (
    .clk   (lane_clk),
    .ce    (hist_bank_ce[3]),
    .we    (hist_bank_we[3]),
    .addr  (hist_bank_addr[3]),
    .wdata (hist_bank_wdata[3]),
    .rdata (hist_bank_rdata[3])
  );

  zdec_ram_256x64 u_litbuf_bank_0 (
    .clk   (lane_clk),
    .ce    (lb_bank_ce[0]),
    .we    (lb_bank_we[0]),
    .addr  (lb_bank_addr[0]),
    .wdata (lb_bank_wdata[0]),
    .rdata (lb_bank_rdata[0])
  );

  zdec_ram_256x64 u_litbuf_bank_1 (
    .clk   (lane_clk),
    .ce    (lb_bank_ce[1]),
    .we    (lb_bank_we[1]),
    .addr  (lb_bank_addr[1]),
    .wdata (lb_bank_wdata[1]),
    .rdata (lb_bank_rdata[1])
  );

  zdec_ram_256x64 u_litbuf_bank_2 (
    .clk   (lane_clk),
    .ce    (lb_bank_ce[2]),
    .we    (lb_bank_we[2]),
    .addr  (lb_bank_addr[2]),
    .wdata (lb_bank_wdata[2]),
    .rdata (lb_bank_rdata[2])
  );

  zdec_ram_256x64 u_litbuf_bank_3 (
    .clk   (lane_clk),
    .ce    (lb_bank_ce[3]),
    .we    (lb_bank_we[3]),
    .addr  (lb_bank_addr[3]),
    .wdata (lb_bank_wdata[3]),
    .rdata (lb_bank_rdata[3])
  );

  // UNIT CONTROL
  typedef enum logic [1:0] {
    UNIT_IDLE,
    UNIT_RECEIVE,
    UNIT_WORK,
    UNIT_CLOSE
  } unit_state_t;

  unit_state_t unit_state;
  logic        unit_clear;
  logic        unit_known;
  logic        unit_error;
  logic        unit_finished;

  logic        bw_started;
  logic        bw_done;
  logic [2:0]  unit_kind;
  logic        unit_first;
  logic        unit_last;
  logic [13:0] unit_rle_size;
  logic [7:0]  unit_rle_byte;
  logic [13:0] unit_bytes;
  logic [10:0] unit_words;

  logic        lit_start;
  logic        lit_started;
  logic        lit_busy;
  logic        lit_done;
  logic        lit_done_seen;
  logic [13:0] lit_size;
  logic        lit_rle;
  logic [7:0]  lit_rle_byte;
  logic [13:0] seq_offset;
  logic        lit_error;
  logic        lit_oversized;
  logic        lit_hist_free;
  logic        lit_deferred;
  logic [13:0] lit_seq_base;
  logic [9:0]  lit_region_base;
  logic [9:0]  lit_region_mask;
  logic [10:0] lit_words_ready;
  logic [10:0] lit_words_taken;
  logic        huf_state_ready;
  logic        huf_state_valid;
  logic [7:0]  huf_exp_addr;
  logic [3:0]  huf_exp_weight;
  logic [8:0]  huf_exp_count;
  logic        huf_imp_we;
  logic [7:0]  huf_imp_addr;
  logic [3:0]  huf_imp_weight;
  logic [8:0]  huf_imp_count;
  logic        huf_imp_done;
  logic        huf_imp_valid;
  logic        huf_lookup;
  logic        huf_active;

  logic        seq_start;
  logic        lit_seq_early;
  logic        seq_started;
  logic        seq_busy;
  logic        seq_done;
  logic        seq_done_seen;
  logic        seq_hist_free;
  logic [15:0] seq_count;
  logic        seq_hdr_done;
  logic        seq_error;
  logic        seq_oversized;
  logic        seq_lengths_known;
  logic [16:0] seq_match_total;
  logic        seq_valid;
  logic        seq_ready;
  logic [15:0] seq_ll;
  logic [15:0] seq_ml;
  logic [31:0] seq_ofv;
  logic        seq_last;
  logic        fse_state_ready;
  logic [2:0]  fse_state_valid;
  logic [1:0]  fse_exp_table;
  logic [5:0]  fse_exp_addr;
  logic [15:0] fse_exp_data;
  logic        fse_imp_we;
  logic [1:0]  fse_imp_table;
  logic [5:0]  fse_imp_addr;
  logic [15:0] fse_imp_data;
  logic        fse_imp_done;
  logic [2:0]  fse_imp_valid;
  logic        seq_offsets_valid;
  logic [13:0] seq_rep_in_1;
  logic [13:0] seq_rep_in_2;
  logic [13:0] seq_rep_in_3;
  logic        seq_resolve_error;
  logic [13:0] seq_rep_1;
  logic [13:0] seq_rep_2;
  logic [13:0] seq_rep_3;

  logic        exec_start;
  logic        exec_started;
  logic        exec_busy;
  logic        exec_running;
  logic        exec_done;
  logic        exec_error;
  logic        exec_seq_ready;
  logic [13:0] exec_size;
  logic [10:0] exec_words;
  logic [12:0] exec_base;
  logic [13:0] exec_history;

  logic        recv_busy;
  logic        recv_done;
  logic        recv_killed;
  logic [6:0]  recv_kept;
  logic [4:0]  recv_kept_huffman;
  logic [6:0]  recv_kept_total;
  logic        recv_offsets_valid;
  logic [13:0] recv_rep_1;
  logic [13:0] recv_rep_2;
  logic [13:0] recv_rep_3;
  logic        recv_info_valid;
  logic [12:0] recv_base;
  logic [13:0] recv_history;
  logic [9:0]  pending_slot;
  logic [10:0] pending_words;
  logic        window_allowed;
  logic [10:0] window_floor;

  logic        send_state_sent;
  logic        size_known;
  logic [17:0] size_early;
  logic        size_over;
  logic        offsets_final;
  logic [13:0] send_rep_1;
  logic [13:0] send_rep_2;
  logic [13:0] send_rep_3;
  logic        send_done;
  logic        exporting;

  logic        output_start;
  logic        output_started;
  logic        output_done;
  logic        output_size_known;

  logic        lit_released;
  logic        seq_released;
  logic        exec_start_ready;
  logic        output_pass_ready;
  logic [1:0]  lit_age;
  logic [1:0]  seq_age;

  assign unit_known = unit_state == UNIT_WORK || unit_state == UNIT_CLOSE;

  // any error ends the unit with an error beat
  assign unit_error = unit_known && (unit_kind >= UNIT_ABORT || recv_killed || exec_error || size_over
                                     || (lit_done_seen && (lit_error || lit_oversized))
                                     || (seq_age == 2'd3 && (seq_error || seq_oversized || seq_resolve_error)));

  always_ff @(posedge lane_clk) begin
    if (!reset_n) begin
      unit_state <= UNIT_IDLE;
      unit_clear <= 1'b1;
    end else begin
      unit_clear <= 1'b0;
      case (unit_state)
        UNIT_IDLE: begin
          if (beat_valid && !unit_clear)
            unit_state <= UNIT_RECEIVE;
        end
        UNIT_RECEIVE: begin
          if (bw_done)
            unit_state <= UNIT_WORK;
        end
        UNIT_WORK: begin
          if (unit_finished)
            unit_state <= UNIT_CLOSE;
        end
        default: begin
          unit_state <= UNIT_IDLE;
          unit_clear <= 1'b1;
        end
      endcase
    end
  end

  // UNIT STEPS
  always_ff @(posedge lane_clk) begin
    if (!reset_n || unit_clear) begin
      lit_start <= 1'b0;
      lit_started <= 1'b0;
      lit_done_seen <= 1'b0;
      seq_start <= 1'b0;
      seq_started <= 1'b0;
      seq_done_seen <= 1'b0;
      exec_start <= 1'b0;
      exec_started <= 1'b0;
      output_start <= 1'b0;
      output_started <= 1'b0;
      lit_age <= '0;
      seq_age <= '0;
    end else begin
      lit_start <= 1'b0;
      seq_start <= 1'b0;
      exec_start <= 1'b0;
      output_start <= 1'b0;

      if (unit_state == UNIT_RECEIVE && bw_done && unit_kind == UNIT_COMPRESSED) begin
        lit_start <= 1'b1;
        lit_started <= 1'b1;
      end
      if (lit_started && lit_age != 2'd3)
        lit_age <= lit_age + 2'd1;
      if (seq_started && seq_age != 2'd3)
        seq_age <= seq_age + 2'd1;
      if (lit_done)
        lit_done_seen <= 1'b1;
      if (!seq_started && !unit_error && ((lit_seq_early && lit_age == 2'd3)
                                          || (lit_done && !lit_error && !lit_oversized))) begin
        seq_start <= 1'b1;
        seq_started <= 1'b1;
      end
      if (seq_done)
        seq_done_seen <= 1'b1;

      if (exec_start_ready && !exec_started) begin
        exec_start <= 1'b1;
        exec_started <= 1'b1;
      end

      if (!output_started && (output_pass_ready || exec_start || (unit_known && unit_error))) begin
        output_start <= 1'b1;
        output_started <= 1'b1;
      end
    end
  end

  assign lit_released = lit_done_seen || (lit_age == 2'd3 && lit_hist_free);
  assign seq_released = seq_done_seen || (seq_age == 2'd3 && seq_hist_free) || (lit_done_seen && !seq_started);

  always_comb begin
    exec_start_ready = 1'b0;
    if (unit_known && !unit_error) begin
      case (unit_kind)
        UNIT_COMPRESSED: exec_start_ready = lit_done_seen && seq_started && lit_released && seq_released
                                            && (unit_first || (recv_info_valid && recv_offsets_valid));
        // A raw or RLE unit that is not last executes only once its kept entropy state is sent, because its
        // output can fall on history words 0 and up, where that state is kept.
        UNIT_RAW,
        UNIT_RLE: exec_start_ready = unit_first || (recv_info_valid && recv_offsets_valid
                                                    && (unit_last || send_state_sent));
        default: exec_start_ready = 1'b0;
      endcase
    end
  end

  assign output_pass_ready = unit_state == UNIT_RECEIVE && bw_started && unit_kind == UNIT_PASS;

  always_comb begin
    window_allowed = 1'b0;
    case (unit_kind)
      UNIT_COMPRESSED: window_allowed = lit_released && seq_released;
      UNIT_RAW,
      UNIT_RLE: window_allowed = unit_last || send_state_sent;
      default: window_allowed = 1'b0;
    endcase
  end

  // Tail words above the compressed block can be taken while the decoders still read the block.
  assign window_floor = unit_kind == UNIT_COMPRESSED ? unit_words : 11'd1024;

  assign exec_base = unit_first ? 13'd0 : recv_base;
  assign exec_history = unit_first ? 14'd0 : recv_history;

  assign unit_finished = unit_state == UNIT_WORK && !unit_clear && output_done && send_done && recv_done && !recv_busy
                         && !exec_busy && !exec_start
                         && (!lit_started || lit_done_seen) && (!seq_started || seq_done_seen)
                         && !lit_busy && !seq_busy;

  assign output_size_known = unit_kind == UNIT_PASS ? bw_done
                             : (exec_done && (unit_kind != UNIT_COMPRESSED || seq_done_seen));

  // CLOCK ENABLES
  assign lane_enable = !reset_n || unit_state != UNIT_IDLE || unit_clear || beat_valid || ring_valid;
  // the decoders turn a finished import into state ready one edge after taking it, so they are clocked one cycle longer
  logic huf_imp_done_late;
  logic fse_imp_done_late;

  always_ff @(posedge lane_clk) begin
    huf_imp_done_late <= huf_imp_done;
    fse_imp_done_late <= fse_imp_done;
  end

  assign lit_enable = !reset_n || lit_busy || lit_start || lit_done || huf_imp_we || huf_imp_done || huf_imp_done_late
                      || exporting;
  assign seq_enable = !reset_n || seq_busy || seq_start || seq_done || fse_imp_we || fse_imp_done || fse_imp_done_late
                      || exporting || seq_valid;
  assign exec_enable = !reset_n || exec_busy || exec_start || unit_clear || (unit_known && unit_error);

  // BLOCK WRITER
  zdec_lane_block_writer u_block_writer (
    .clk        (lane_clk),
    .rst_n      (reset_n),
    .clear      (unit_clear),
    .enable     (unit_state == UNIT_RECEIVE),
    .beat_valid (beat_valid),
    .beat_ready (beat_ready),
    .beat_data  (beat_data),
    .beat_bytes (beat_bytes),
    .beat_end   (beat_end),
    .beat_kind  (beat_kind),
    .beat_first (beat_first),
    .beat_last  (beat_last),
    .beat_size  (beat_size),
    .hist_req   (hist_req[HIST_WRITER]),
    .hist_we    (hist_we[HIST_WRITER]),
    .hist_addr  (hist_addr[HIST_WRITER]),
    .hist_wdata (hist_wdata[HIST_WRITER]),
    .hist_gnt   (hist_gnt[HIST_WRITER]),
    .lb_req     (lb_req[LB_WRITER]),
    .lb_we      (lb_we[LB_WRITER]),
    .lb_addr    (lb_addr[LB_WRITER]),
    .lb_wdata   (lb_wdata[LB_WRITER]),
    .lb_gnt     (lb_gnt[LB_WRITER]),
    .started    (bw_started),
    .done       (bw_done),
    .kind       (unit_kind),
    .first      (unit_first),
    .last       (unit_last),
    .rle_size   (unit_rle_size),
    .rle_byte   (unit_rle_byte),
    .byte_count (unit_bytes),
    .word_count (unit_words)
  );

  // LITERAL SECTION DECODER
  zdec_lit_decoder u_lit_decoder (
    .clk             (lit_clk),
    .rst_n           (reset_n),
    .busy            (lit_busy),
    .start           (lit_start),
    .first_unit      (unit_first),
    .block_size      (unit_bytes),
    .done            (lit_done),
    .lit_size        (lit_size),
    .lit_rle         (lit_rle),
    .lit_rle_byte    (lit_rle_byte),
    .seq_offset      (seq_offset),
    .seq_early       (lit_seq_early),
    .lit_error       (lit_error),
    .lit_oversized   (lit_oversized),
    .hist_free       (lit_hist_free),
    .cancel          (unit_error),
    .lit_deferred    (lit_deferred),
    .lit_seq_base    (lit_seq_base),
    .lit_region_base (lit_region_base),
    .lit_region_mask (lit_region_mask),
    .lit_words_ready (lit_words_ready),
    .lit_words_taken (lit_words_taken),
    .huf_state_ready (huf_state_ready),
    .huf_state_valid (huf_state_valid),
    .huf_exp_addr    (huf_exp_addr),
    .huf_exp_weight  (huf_exp_weight),
    .huf_exp_count   (huf_exp_count),
    .huf_imp_we      (huf_imp_we),
    .huf_imp_addr    (huf_imp_addr),
    .huf_imp_weight  (huf_imp_weight),
    .huf_imp_count   (huf_imp_count),
    .huf_imp_done    (huf_imp_done),
    .huf_imp_valid   (huf_imp_valid),
    .hist_req        (hist_req[HIST_LIT]),
    .hist_we         (hist_we[HIST_LIT]),
    .hist_addr       (hist_addr[HIST_LIT]),
    .hist_wdata      (hist_wdata[HIST_LIT]),
    .hist_gnt        (hist_gnt[HIST_LIT]),
    .hist_rvalid     (hist_rvalid[HIST_LIT]),
    .hist_rdata      (hist_rdata[HIST_LIT]),
    .lb_req          (lb_req[LB_LIT]),
    .lb_we           (lb_we[LB_LIT]),
    .lb_addr         (lb_addr[LB_LIT]),
    .lb_wdata        (lb_wdata[LB_LIT]),
    .lb_gnt          (lb_gnt[LB_LIT]),
    .lb_rvalid       (lb_rvalid[LB_LIT]),
    .lb_rdata        (lb_rdata[LB_LIT]),
    .huf_lookup      (huf_lookup),
    .huf_active      (huf_active)
  );

  // SEQUENCE SECTION DECODER
  logic [13:0] lit_base;

  assign lit_base = lit_deferred ? lit_seq_base : lit_rle ? 14'd0 : ((lit_size + 14'd7) & ~14'd7);
  assign seq_ready = exec_started ? exec_seq_ready : unit_error;

  // the resolve pass starts from the offsets and window that the predecessor sends
  assign seq_offsets_valid = unit_first || (recv_offsets_valid && recv_info_valid);
  assign seq_rep_in_1 = unit_first ? 14'd1 : recv_rep_1;
  assign seq_rep_in_2 = unit_first ? 14'd4 : recv_rep_2;
  assign seq_rep_in_3 = unit_first ? 14'd8 : recv_rep_3;

  zdec_seq_decoder u_seq_decoder (
    .clk             (seq_clk),
    .rst_n           (reset_n),
    .busy            (seq_busy),
    .start           (seq_start),
    .first_unit      (unit_first),
    .block_size      (unit_bytes),
    .seq_offset      (seq_offset),
    .lit_base        (lit_base),
    .cancel          (unit_error),
    .offsets_valid   (seq_offsets_valid),
    .rep_in_1        (seq_rep_in_1),
    .rep_in_2        (seq_rep_in_2),
    .rep_in_3        (seq_rep_in_3),
    .history         (exec_history),
    .window          (unit_rle_size),
    .lit_size        (lit_size),
    .resolve_error   (seq_resolve_error),
    .rep_out_1       (seq_rep_1),
    .rep_out_2       (seq_rep_2),
    .rep_out_3       (seq_rep_3),
    .hist_free       (seq_hist_free),
    .seq_count       (seq_count),
    .hdr_done        (seq_hdr_done),
    .seq_error       (seq_error),
    .seq_oversized   (seq_oversized),
    .lengths_known   (seq_lengths_known),
    .match_total     (seq_match_total),
    .seq_valid       (seq_valid),
    .seq_ready       (seq_ready),
    .seq_ll          (seq_ll),
    .seq_ml          (seq_ml),
    .seq_ofv         (seq_ofv),
    .seq_last        (seq_last),
    .done            (seq_done),
    .fse_state_ready (fse_state_ready),
    .fse_state_valid (fse_state_valid),
    .fse_exp_table   (fse_exp_table),
    .fse_exp_addr    (fse_exp_addr),
    .fse_exp_data    (fse_exp_data),
    .fse_imp_we      (fse_imp_we),
    .fse_imp_table   (fse_imp_table),
    .fse_imp_addr    (fse_imp_addr),
    .fse_imp_data    (fse_imp_data),
    .fse_imp_done    (fse_imp_done),
    .fse_imp_valid   (fse_imp_valid),
    .hist_req        (hist_req[HIST_SEQ]),
    .hist_we         (hist_we[HIST_SEQ]),
    .hist_addr       (hist_addr[HIST_SEQ]),
    .hist_wdata      (hist_wdata[HIST_SEQ]),
    .hist_gnt        (hist_gnt[HIST_SEQ]),
    .hist_rvalid     (hist_rvalid[HIST_SEQ]),
    .hist_rdata      (hist_rdata[HIST_SEQ]),
    .lb_req          (lb_req[LB_SEQ]),
    .lb_we           (lb_we[LB_SEQ]),
    .lb_addr         (lb_addr[LB_SEQ]),
    .lb_wdata        (lb_wdata[LB_SEQ]),
    .lb_gnt          (lb_gnt[LB_SEQ]),
    .lb_rvalid       (lb_rvalid[LB_SEQ]),
    .lb_rdata        (lb_rdata[LB_SEQ])
  );

  // EXECUTOR
  logic [13:0] exec_lit_size;
  logic        exec_lit_rle;
  logic [7:0]  exec_lit_rle_byte;
  logic [10:0] exec_lit_ready;
  logic [9:0]  exec_lit_base;
  logic [9:0]  exec_lit_mask;

  always_comb begin
    case (unit_kind)
      UNIT_RAW: begin
        exec_lit_size = unit_bytes;
        exec_lit_rle = 1'b0;
        exec_lit_rle_byte = 8'd0;
      end
      UNIT_RLE: begin
        exec_lit_size = unit_rle_size;
        exec_lit_rle = 1'b1;
        exec_lit_rle_byte = unit_rle_byte;
      end
      default: begin
        exec_lit_size = lit_size;
        exec_lit_rle = lit_rle;
        exec_lit_rle_byte = lit_rle_byte;
      end
    endcase

    // deferred literals come from a circular region as the literals decoder writes them
    exec_lit_ready = 11'd1024;
    exec_lit_base = 10'd0;
    exec_lit_mask = 10'h3ff;
    if (unit_kind == UNIT_COMPRESSED && lit_deferred) begin
      exec_lit_ready = lit_words_ready;
      exec_lit_base = lit_region_base;
      exec_lit_mask = lit_region_mask;
    end
  end

  assign hist_we[HIST_EXEC_WRITE] = 1'b1;
  assign hist_we[HIST_EXEC_READ] = 1'b0;
  assign hist_wdata[HIST_EXEC_READ] = '0;
  assign hist_we[HIST_EXEC_READ_SECOND] = 1'b0;
  assign hist_wdata[HIST_EXEC_READ_SECOND] = '0;
  assign lb_we[LB_EXEC] = 1'b0;
  assign lb_wdata[LB_EXEC] = '0;

  zdec_exec u_exec (
    .clk             (exec_clk),
    .rst_n           (reset_n),
    .clear           (unit_clear),
    .start           (exec_start),
    .cancel          (unit_error),
    .with_sequences  (unit_kind == UNIT_COMPRESSED),
    .base            (exec_base),
    .history         (exec_history),
    .lit_size        (exec_lit_size),
    .lit_rle         (exec_lit_rle),
    .lit_rle_byte    (exec_lit_rle_byte),
    .seq_valid       (seq_valid),
    .seq_ready       (exec_seq_ready),
    .seq_ll          (seq_ll),
    .seq_ml          (seq_ml),
    .seq_ofv         (seq_ofv),
    .seq_last        (seq_last),
    .seq_none        (seq_hdr_done && seq_count == 16'd0),
    .pending_slot    (pending_slot),
    .pending_words   (pending_words),
    .hist_wr_req     (hist_req[HIST_EXEC_WRITE]),
    .hist_wr_addr    (hist_addr[HIST_EXEC_WRITE]),
    .hist_wr_wdata   (hist_wdata[HIST_EXEC_WRITE]),
    .hist_wr_gnt     (hist_gnt[HIST_EXEC_WRITE]),
    .hist_rd_req     (hist_req[HIST_EXEC_READ]),
    .hist_rd_addr    (hist_addr[HIST_EXEC_READ]),
    .hist_rd_gnt     (hist_gnt[HIST_EXEC_READ]),
    .hist_rd_rvalid  (hist_rvalid[HIST_EXEC_READ]),
    .hist_rd_rdata   (hist_rdata[HIST_EXEC_READ]),
    .hist_rd2_req    (hist_req[HIST_EXEC_READ_SECOND]),
    .hist_rd2_addr   (hist_addr[HIST_EXEC_READ_SECOND]),
    .hist_rd2_gnt    (hist_gnt[HIST_EXEC_READ_SECOND]),
    .hist_rd2_rvalid (hist_rvalid[HIST_EXEC_READ_SECOND]),
    .hist_rd2_rdata  (hist_rdata[HIST_EXEC_READ_SECOND]),
    .lb_req          (lb_req[LB_EXEC]),
    .lb_addr         (lb_addr[LB_EXEC]),
    .lb_gnt          (lb_gnt[LB_EXEC]),
    .lb_rvalid       (lb_rvalid[LB_EXEC]),
    .lb_rdata        (lb_rdata[LB_EXEC]),
    .lit_words_ready (exec_lit_ready),
    .lit_region_base (exec_lit_base),
    .lit_region_mask (exec_lit_mask),
    .lit_words_taken (lit_words_taken),
    .busy            (exec_busy),
    .running         (exec_running),
    .done            (exec_done),
    .error           (exec_error),
    .out_size        (exec_size),
    .written_words   (exec_words)
  );

  // RING RECEIVER
  assign hist_we[HIST_RECEIVER] = 1'b1;

  zdec_ring_receiver u_ring_receiver (
    .clk                 (lane_clk),
    .rst_n               (reset_n),
    .clear               (unit_clear),
    .enable              (unit_known),
    .kind                (unit_kind),
    .first               (unit_first),
    .last                (unit_last),
    .discard             (unit_error),
    .window_allowed      (window_allowed),
    .window_floor        (window_floor),
    .lit_started         (lit_started),
    .seq_started         (seq_started),
    .ring_valid          (ring_valid),
    .ring_ready          (ring_ready),
    .ring_data           (ring_data),
    .ring_kind           (ring_kind),
    .hist_req            (hist_req[HIST_RECEIVER]),
    .hist_addr           (hist_addr[HIST_RECEIVER]),
    .hist_wdata          (hist_wdata[HIST_RECEIVER]),
    .hist_gnt            (hist_gnt[HIST_RECEIVER]),
    .huf_imp_we          (huf_imp_we),
    .huf_imp_addr        (huf_imp_addr),
    .huf_imp_weight      (huf_imp_weight),
    .huf_imp_count       (huf_imp_count),
    .huf_imp_done        (huf_imp_done),
    .huf_imp_valid       (huf_imp_valid),
    .fse_imp_we          (fse_imp_we),
    .fse_imp_table       (fse_imp_table),
    .fse_imp_addr        (fse_imp_addr),
    .fse_imp_data        (fse_imp_data),
    .fse_imp_done        (fse_imp_done),
    .fse_imp_valid       (fse_imp_valid),
    .busy                (recv_busy),
    .handoff_done        (recv_done),
    .killed              (recv_killed),
    .state_stored        (recv_kept),
    .state_huffman_words (recv_kept_huffman),
    .state_total         (recv_kept_total),
    .offsets_valid       (recv_offsets_valid),
    .rep_1               (recv_rep_1),
    .rep_2               (recv_rep_2),
    .rep_3               (recv_rep_3),
    .info_valid          (recv_info_valid),
    .base                (recv_base),
    .history             (recv_history),
    .pending_slot        (pending_slot),
    .pending_words       (pending_words)
  );

  // RING SENDER
  always_comb begin
    size_known = 1'b0;
    size_early = {4'd0, unit_bytes};
    case (unit_kind)
      UNIT_COMPRESSED: begin
        size_known = lit_done_seen && !lit_error && !lit_oversized && seq_age == 2'd3 && seq_lengths_known;
        size_early = {4'd0, lit_size} + {1'b0, seq_match_total};
      end
      UNIT_RAW: size_known = 1'b1;
      UNIT_RLE: begin
        size_known = 1'b1;
        size_early = {4'd0, unit_rle_size};
      end
      default: size_known = 1'b0;
    endcase
  end

  // A compressed unit carries its frame's block size limit on blk_size. The unit fails once its lengths are known,
  // before its offsets are sent, when it decodes to more than that limit or more than the 8,192 bytes of the buffers.
  assign size_over = unit_kind == UNIT_COMPRESSED && size_known
                     && (size_early > 18'd8192 || size_early > {4'd0, unit_rle_size});

  // No kill can follow the offsets: kept literal streams are decoded first, and every sequence is checked.
  always_comb begin
    offsets_final = 1'b0;
    send_rep_1 = seq_rep_1;
    send_rep_2 = seq_rep_2;
    send_rep_3 = seq_rep_3;
    case (unit_kind)
      UNIT_COMPRESSED: offsets_final = size_known && !lit_busy && seq_offsets_valid && !seq_resolve_error;
      UNIT_RAW,
      UNIT_RLE: begin
        offsets_final = seq_offsets_valid;
        send_rep_1 = seq_rep_in_1;
        send_rep_2 = seq_rep_in_2;
        send_rep_3 = seq_rep_in_3;
      end
      default: offsets_final = 1'b0;
    endcase
  end

  assign hist_we[HIST_SENDER] = 1'b0;
  assign hist_wdata[HIST_SENDER] = '0;

  zdec_ring_sender u_ring_sender (
    .clk                (lane_clk),
    .rst_n              (reset_n),
    .clear              (unit_clear),
    .enable             (unit_known),
    .kind               (unit_kind),
    .first              (unit_first),
    .last               (unit_last),
    .unit_error         (unit_error),
    .huf_state_ready    (huf_state_ready && lit_age == 2'd3),
    .huf_state_valid    (huf_state_valid),
    .huf_exp_count      (huf_exp_count),
    .huf_exp_addr       (huf_exp_addr),
    .huf_exp_weight     (huf_exp_weight),
    .fse_state_ready    (fse_state_ready && seq_age == 2'd3),
    .fse_state_valid    (fse_state_valid),
    .fse_exp_table      (fse_exp_table),
    .fse_exp_addr       (fse_exp_addr),
    .fse_exp_data       (fse_exp_data),
    .exporting          (exporting),
    .kept_words         (recv_kept),
    .kept_huffman_words (recv_kept_huffman),
    .kept_total         (recv_kept_total),
    .exec_done          (exec_done),
    .window_known       (unit_first || recv_info_valid),
    .size_known         (size_known),
    .size_early         (size_early),
    .offsets_final      (offsets_final),
    .base               (exec_base),
    .history            (exec_history),
    .written_words      (exec_words),
    .rep_1              (send_rep_1),
    .rep_2              (send_rep_2),
    .rep_3              (send_rep_3),
    .exec_write         (hist_req[HIST_EXEC_WRITE] && hist_gnt[HIST_EXEC_WRITE]),
    .exec_write_data    (hist_wdata[HIST_EXEC_WRITE]),
    .pending_slot       (pending_slot),
    .pending_words      (pending_words),
    .hist_req           (hist_req[HIST_SENDER]),
    .hist_addr          (hist_addr[HIST_SENDER]),
    .hist_gnt           (hist_gnt[HIST_SENDER]),
    .hist_rvalid        (hist_rvalid[HIST_SENDER]),
    .hist_rdata         (hist_rdata[HIST_SENDER]),
    .ring_out_valid     (ring_out_valid),
    .ring_out_ready     (ring_out_ready),
    .ring_out_data      (ring_out_data),
    .ring_out_kind      (ring_out_kind),
    .state_sent         (send_state_sent),
    .done               (send_done)
  );

  // OUTPUT PORT
  assign hist_we[HIST_OUTPUT] = 1'b0;
  assign hist_wdata[HIST_OUTPUT] = '0;

  zdec_lane_output u_output (
    .clk           (lane_clk),
    .rst_n         (reset_n),
    .clear         (unit_clear),
    .start         (output_start),
    .base          (unit_kind == UNIT_PASS ? 13'd0 : exec_base),
    .words_written (unit_kind == UNIT_PASS ? unit_words : exec_words),
    .size_known    (output_size_known),
    .size          (unit_kind == UNIT_PASS ? unit_bytes : exec_size),
    .unit_error    (unit_error),
    .hist_req      (hist_req[HIST_OUTPUT]),
    .hist_addr     (hist_addr[HIST_OUTPUT]),
    .hist_gnt      (hist_gnt[HIST_OUTPUT]),
    .hist_rvalid   (hist_rvalid[HIST_OUTPUT]),
    .hist_rdata    (hist_rdata[HIST_OUTPUT]),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .out_bytes     (out_bytes),
    .out_end       (out_end),
    .out_error     (out_error),
    .done          (output_done)
  );

  // PERFORMANCE COUNTERS
  always_ff @(posedge lane_clk) begin
    if (!reset_n) begin
      stat_units <= '0;
      stat_huf_lookups <= '0;
      stat_huf_cycles <= '0;
      stat_exec_cycles <= '0;
    end else begin
      if (unit_state == UNIT_CLOSE)
        stat_units <= stat_units + 32'd1;
      if (huf_lookup)
        stat_huf_lookups <= stat_huf_lookups + 32'd1;
      if (huf_active)
        stat_huf_cycles <= stat_huf_cycles + 32'd1;
      if (exec_running)
        stat_exec_cycles <= stat_exec_cycles + 32'd1;
    end
  end

endmodule

// Parser of the sequences section header and its three FSE table descriptions.
module zdec_seq_header (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic        first_unit,
  input  logic [13:0] block_size,
  input  logic [13:0] seq_offset,

  // HISTORY RING CLIENT
  output logic        hist_req,
  output logic [9:0]  hist_addr,
  input  logic        hist_gnt,
  input  logic        hist_rvalid,
  input  logic [63:0] hist_rdata,

  // RESULT
  output logic        done,               // pulse
  output logic        error,              // with done
  output logic [16:0] count,
  output logic [13:0] stream_start,       // byte offset of the bitstream in the block
  output logic [2:0]  own,                // table described in this unit (LL, OF, ML)
  output logic [2:0]  repeat_mode,        // table in repeat mode

  // DESCRIPTION WRITES
  output logic        desc_hdr_we,
  output logic        desc_count_we,
  output logic [1:0]  desc_table,
  output logic [5:0]  desc_symbol,
  output logic [11:0] desc_hdr,           // mode, accuracy log, symbol
  output logic [9:0]  desc_count          // normalized count plus one
);

  localparam logic [1:0] MODE_PREDEFINED = 2'd0;
  localparam logic [1:0] MODE_RLE = 2'd1;
  localparam logic [1:0] MODE_COMPRESSED = 2'd2;
  localparam logic [1:0] MODE_REPEAT = 2'd3;

  typedef enum logic [3:0] {
    S_IDLE,
    S_ALIGN,
    S_HEADER,
    S_TABLE,
    S_RLE,
    S_LOG,
    S_VALUE,
    S_UPDATE,
    S_THRESHOLD,
    S_REPEAT,
    S_ZERO,
    S_TABLE_END,
    S_FINISH
  } state_t;

  typedef enum logic [2:0] {
    ACT_HEADER,
    ACT_RLE,
    ACT_LOG,
    ACT_VALUE,
    ACT_REPEAT,
    ACT_TABLE_END
  } action_t;

  state_t      state;
  action_t     action;
  logic        first_held;

  // FORWARD READER
  logic [63:0] word_low;
  logic [63:0] word_high;
  logic        low_valid;
  logic        high_valid;
  logic        awaiting;
  logic [5:0]  bit_index;
  logic [16:0] bit_position;              // from the start of the block
  logic [31:0] window;
  logic [6:0]  consume;
  logic [6:0]  bit_index_next;
  logic        word_shift;
  logic [127:0] word_pair;

  // TABLE STATE
  logic [1:0]  table_index;
  logic [7:0]  modes;
  logic [1:0]  table_mode;
  logic [5:0]  last_symbol;
  logic [3:0]  max_log;
  logic [3:0]  accuracy_log;
  logic [5:0]  symbol;
  logic signed [11:0] remaining;
  logic [10:0] threshold;
  logic [3:0]  field_bits;                // nbBits of the count field
  logic [10:0] small_limit;               // values below it take one bit less
  logic [10:0] value;
  logic [3:0]  value_bits;
  logic [1:0]  zero_run;
  logic [1:0]  repeat_code;

  // HEADER FIELDS
  logic [7:0]  byte_0;
  logic [7:0]  byte_1;
  logic [7:0]  byte_2;
  logic [7:0]  byte_3;
  logic [16:0] header_count;
  logic [2:0]  header_bytes;
  logic [7:0]  header_modes;

  // COUNT FIELD
  logic [10:0] field_low;
  logic [10:0] field_full;
  logic [10:0] value_next;
  logic [3:0]  value_bits_next;
  logic [10:0] magnitude;
  logic signed [11:0] remaining_next;
  logic [10:0] threshold_next;
  logic [3:0]  field_bits_next;

  assign word_pair = {word_high, word_low};

  // TABLE LIMITS
  always_comb begin
    case (table_index)
      2'd0: table_mode = modes[7:6];
      2'd1: table_mode = modes[5:4];
      default: table_mode = modes[3:2];
    endcase
  end

  always_comb begin
    case (table_index)
      2'd0: last_symbol = 6'd35;
      2'd1: last_symbol = 6'd31;
      default: last_symbol = 6'd52;
    endcase
  end

  assign max_log = (table_index == 2'd1) ? 4'd8 : 4'd9;

  // HEADER DECODE
  assign byte_0 = window[7:0];
  assign byte_1 = window[15:8];
  assign byte_2 = window[23:16];
  assign byte_3 = window[31:24];

  always_comb begin
    if (byte_0 < 8'd128) begin
      header_count = {9'd0, byte_0};
      header_bytes = 3'd1;
      header_modes = byte_1;
    end else if (byte_0 < 8'd255) begin
      header_count = {2'd0, 7'(byte_0 - 8'd128), byte_1};
      header_bytes = 3'd2;
      header_modes = byte_2;
    end else begin
      header_count = {1'b0, byte_2, byte_1} + 17'h07F00;
      header_bytes = 3'd3;
      header_modes = byte_3;
    end
  end

  // COUNT FIELD DECODE
  assign field_low = {1'b0, window[9:0]} & (threshold - 11'd1);
  assign field_full = {1'b0, window[9:0]} & ((threshold << 1) - 11'd1);

  always_comb begin
    if (field_low < small_limit) begin
      value_next = field_low;
      value_bits_next = field_bits - 4'd1;
    end else begin
      value_bits_next = field_bits;
      if (field_full >= threshold)
        value_next = field_full - small_limit;
      else
        value_next = field_full;
    end
  end

  assign magnitude = (value == 11'd0) ? 11'd1 : value - 11'd1;
  assign remaining_next = remaining - $signed({1'b0, magnitude});

  always_comb begin
    threshold_next = threshold;
    field_bits_next = field_bits;
    if (remaining < $signed({1'b0, threshold})) begin
      threshold_next = 11'd1;
      field_bits_next = 4'd1;
      for (int i = 1; i < 10; i++) begin
        if (remaining >= $signed(12'd1 << i)) begin
          threshold_next = 11'd1 << i;
          field_bits_next = 4'(i + 1);
        end
      end
    end
  end

  // CONSUMED BITS
  always_comb begin
    consume = 7'd0;
    if (state == S_HEADER) begin
      if (byte_0 == 8'd0)
        consume = 7'd8;
      else
        consume = {1'b0, header_bytes, 3'd0} + 7'd8;
    end
    if (state == S_RLE)
      consume = 7'd8;
    if (state == S_LOG)
      consume = 7'd4;
    if (state == S_UPDATE)
      consume = {3'd0, value_bits};
    if (state == S_REPEAT)
      consume = 7'd2;
    if (state == S_TABLE_END)
      consume = {4'd0, 3'd0 - bit_position[2:0]};
  end

  assign bit_index_next = {1'b0, bit_index} + consume;
  assign word_shift = bit_index_next[6];

  // WORD FETCH
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hist_req <= 1'b0;
      hist_addr <= 10'd0;
      awaiting <= 1'b0;
      low_valid <= 1'b0;
      high_valid <= 1'b0;
    end else if (start) begin
      hist_req <= 1'b0;
      hist_addr <= seq_offset[12:3];
      awaiting <= 1'b0;
      low_valid <= 1'b0;
      high_valid <= 1'b0;
    end else begin
      awaiting <= hist_req && hist_gnt;

      if (hist_req && hist_gnt) begin
        hist_req <= 1'b0;
        hist_addr <= hist_addr + 10'd1;
      end else if (!hist_req && !awaiting && !(low_valid && high_valid) && state != S_IDLE) begin
        hist_req <= 1'b1;
      end

      if (awaiting && hist_rvalid) begin
        if (!low_valid) begin
          word_low <= hist_rdata;
          low_valid <= 1'b1;
        end else begin
          word_high <= hist_rdata;
          high_valid <= 1'b1;
        end
      end else if (word_shift) begin
        word_low <= word_high;
        high_valid <= 1'b0;
      end
    end
  end

  // PARSER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_IDLE;
      done <= 1'b0;
      error <= 1'b0;
      desc_hdr_we <= 1'b0;
      desc_count_we <= 1'b0;
      own <= 3'd0;
      repeat_mode <= 3'd0;
      count <= 17'd0;
    end else begin
      done <= 1'b0;
      desc_hdr_we <= 1'b0;
      desc_count_we <= 1'b0;

      if (state != S_IDLE) begin
        bit_index <= bit_index_next[5:0];
        bit_position <= bit_position + {10'd0, consume};
      end

      case (state)
        S_IDLE: begin
          if (start) begin
            state <= S_ALIGN;
            action <= ACT_HEADER;
            error <= 1'b0;
            first_held <= first_unit;
            own <= 3'd0;
            repeat_mode <= 3'd0;
            count <= 17'd0;
            bit_index <= {seq_offset[2:0], 3'd0};
            bit_position <= {seq_offset, 3'd0};
          end
        end

        // Every field comes from a 32-bit window taken in its own cycle, and both
        // buffered words must be present, so a field never waits on a fetch.
        S_ALIGN: begin
          if (low_valid && high_valid) begin
            window <= 32'(word_pair >> bit_index);
            small_limit <= (threshold << 1) - 11'd1 - 11'(remaining);
            case (action)
              ACT_HEADER: state <= S_HEADER;
              ACT_RLE: state <= S_RLE;
              ACT_LOG: state <= S_LOG;
              ACT_VALUE: state <= S_VALUE;
              ACT_REPEAT: state <= S_REPEAT;
              default: state <= S_TABLE_END;
            endcase
          end
        end

        S_HEADER: begin
          table_index <= 2'd0;
          if (byte_0 == 8'd0) begin
            state <= S_FINISH;
          end else begin
            count <= header_count;
            modes <= header_modes;
            own[0] <= header_modes[7:6] != MODE_REPEAT;
            own[1] <= header_modes[5:4] != MODE_REPEAT;
            own[2] <= header_modes[3:2] != MODE_REPEAT;
            if (header_modes[1:0] != 2'd0 || header_count > 17'h0FFFF) begin
              error <= 1'b1;
              state <= S_FINISH;
            end else begin
              state <= S_TABLE;
            end
          end
        end

        S_TABLE: begin
          desc_table <= table_index;
          case (table_mode)
            MODE_PREDEFINED: begin
              desc_hdr_we <= 1'b1;
              desc_hdr <= {6'd0, 4'd0, MODE_PREDEFINED};
              table_index <= table_index + 2'd1;
              if (table_index == 2'd2)
                state <= S_FINISH;
            end
            MODE_RLE: begin
              action <= ACT_RLE;
              state <= S_ALIGN;
            end
            MODE_COMPRESSED: begin
              action <= ACT_LOG;
              state <= S_ALIGN;
            end
            default: begin
              repeat_mode[table_index] <= 1'b1;
              table_index <= table_index + 2'd1;
              if (first_held) begin
                error <= 1'b1;
                state <= S_FINISH;
              end else if (table_index == 2'd2) begin
                state <= S_FINISH;
              end
            end
          endcase
        end

        S_RLE: begin
          desc_hdr_we <= 1'b1;
          desc_hdr <= {window[5:0], 4'd0, MODE_RLE};
          table_index <= table_index + 2'd1;
          if (window[7:0] > {2'd0, last_symbol}) begin
            error <= 1'b1;
            state <= S_FINISH;
          end else if (table_index == 2'd2) begin
            state <= S_FINISH;
          end else begin
            state <= S_TABLE;
          end
        end

        S_LOG: begin
          accuracy_log <= window[3:0] + 4'd5;
          remaining <= 12'sd1 + $signed(12'd1 << (window[3:0] + 4'd5));
          threshold <= 11'd1 << (window[3:0] + 4'd5);
          field_bits <= window[3:0] + 4'd6;
          symbol <= 6'd0;
          if (window[3:0] + 4'd5 > max_log || window[3:0] > 4'd4) begin
            error <= 1'b1;
            state <= S_FINISH;
          end else begin
            action <= ACT_VALUE;
            state <= S_ALIGN;
          end
        end

        S_VALUE: begin
          value <= value_next;
          value_bits <= value_bits_next;
          state <= S_UPDATE;
        end

        S_UPDATE: begin
          desc_count_we <= 1'b1;
          desc_symbol <= symbol;
          desc_count <= value[9:0];
          symbol <= symbol + 6'd1;
          remaining <= remaining_next;
          state <= S_THRESHOLD;
        end

        S_THRESHOLD: begin
          threshold <= threshold_next;
          field_bits <= field_bits_next;
          state <= S_ALIGN;
          if (remaining <= 12'sd1) begin
            action <= ACT_TABLE_END;
          end else if (symbol == last_symbol + 6'd1) begin
            error <= 1'b1;
            state <= S_FINISH;
          end else if (value == 11'd1) begin
            action <= ACT_REPEAT;
          end else begin
            action <= ACT_VALUE;
          end
        end

        S_REPEAT: begin
          repeat_code <= window[1:0];
          zero_run <= window[1:0];
          if ({1'b0, symbol} + {5'd0, window[1:0]} > {1'b0, last_symbol}) begin
            error <= 1'b1;
            state <= S_FINISH;
          end else if (window[1:0] == 2'd0) begin
            action <= ACT_VALUE;
            state <= S_ALIGN;
          end else begin
            state <= S_ZERO;
          end
        end

        S_ZERO: begin
          desc_count_we <= 1'b1;
          desc_symbol <= symbol;
          desc_count <= 10'd1;
          symbol <= symbol + 6'd1;
          zero_run <= zero_run - 2'd1;
          if (zero_run == 2'd1) begin
            action <= (repeat_code == 2'd3) ? ACT_REPEAT : ACT_VALUE;
            state <= S_ALIGN;
          end
        end

        S_TABLE_END: begin
          desc_hdr_we <= 1'b1;
          desc_hdr <= {symbol - 6'd1, accuracy_log, MODE_COMPRESSED};
          table_index <= table_index + 2'd1;
          if (remaining != 12'sd1) begin
            error <= 1'b1;
            state <= S_FINISH;
          end else if (table_index == 2'd2) begin
            state <= S_FINISH;
          end else begin
            state <= S_TABLE;
          end
        end

        S_FINISH: begin
          state <= S_IDLE;
          done <= 1'b1;
          stream_start <= bit_position[16:3];
          if (count == 17'd0 && bit_position != {block_size, 3'd0})
            error <= 1'b1;
          if (count != 17'd0 && bit_position[16:3] >= block_size)
            error <= 1'b1;
        end

        default: state <= S_IDLE;
      endcase
    end
  end

endmodule

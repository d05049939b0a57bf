// Decoder of FSE-compressed Huffman weights with its own small decoding table.
module zdec_huf_fse_weights (
  input  logic        clk,
  input  logic        rst_n,

  // CONTROL
  input  logic        start,
  input  logic [12:0] first_byte,         // first byte of the table description
  input  logic [7:0]  size,               // description and bitstream, in bytes
  output logic        busy,
  output logic        done,               // pulse
  output logic        error,

  // BYTE READS
  output logic [12:0] byte_addr,
  output logic        byte_want,
  input  logic        byte_hit,
  input  logic [7:0]  byte_data,

  // DECODING TABLE, KEPT IN THE FREE HUFFMAN TABLE MACRO
  output logic        table_ce,
  output logic        table_we,
  output logic [3:0]  table_row,
  output logic [63:0] table_wdata,
  input  logic [63:0] table_rdata,

  // WEIGHTS OUT
  output logic        weight_we,
  output logic [7:0]  weight_addr,
  output logic [3:0]  weight_data
);

  typedef enum logic [4:0] {
    IDLE,
    HEADER,
    COUNTS,
    ADJUST,
    THRESHOLD,
    REPEATS,
    CHECK,
    LOW_SYMBOLS,
    SPREAD,
    STATES,
    STATES_WRITE,
    MARKER,
    INIT_FIRST,
    INIT_SECOND,
    DECODE,
    LAST,
    FINISH
  } state_t;

  state_t state;

  // DESCRIPTION
  logic [2:0]  log;                        // accuracy log, 5 or 6
  logic [6:0]  table_size;
  logic [31:0] forward;                    // forward bits, next bit at bit 0
  logic [5:0]  forward_count;
  logic [8:0]  bits_used;
  logic signed [8:0] remaining;
  logic [6:0]  threshold;
  logic [3:0]  width;                      // bits of the next count
  logic [3:0]  symbol;
  logic signed [7:0] norm [13];
  logic signed [8:0] count_held;
  logic        zero_held;
  logic [6:0]  max_short;                  // counts below it take one bit less

  // DECODING TABLE
  logic [3:0]  table_symbol [64];
  logic [47:0] table_words;                // entries of the word being filled
  logic        write_pending;
  logic [3:0]  write_row;
  logic [63:0] write_data;
  logic [6:0]  next_state [13];
  logic [6:0]  position;
  logic [6:0]  high;
  logic [6:0]  placed;
  logic [6:0]  step;
  logic [3:0]  spread_symbol_held;
  logic [6:0]  spread_state_held;

  // BACKWARD BITSTREAM
  logic [31:0] backward;                   // next bit at bit 31
  logic [5:0]  backward_count;
  logic [12:0] stream_low;
  logic [12:0] description_first;
  logic signed [11:0] unread;
  logic [5:0]  state_one;
  logic [5:0]  state_two;
  logic [1:0]  read_entry;
  logic        second;                     // state two decodes next
  logic [8:0]  weights;
  logic [12:0] stream_end;

  // NORMALIZED COUNT OF ONE SYMBOL
  logic [6:0]  short_value;
  logic [7:0]  long_value;
  logic [7:0]  count_value;
  logic [3:0]  count_bits;
  logic signed [8:0] probability;
  logic signed [8:0] remaining_next;

  assign short_value = forward[6:0] & (threshold - 7'd1);
  assign long_value = forward[7:0] & (({1'b0, threshold} << 1) - 8'd1);

  always_comb begin
    if (short_value < max_short) begin
      count_value = {1'b0, short_value};
      count_bits = width - 4'd1;
    end else begin
      count_value = (long_value >= {1'b0, threshold}) ? long_value - {1'b0, max_short} : long_value;
      count_bits = width;
    end
    probability = $signed({1'b0, count_value}) - 9'sd1;
    if (count_held < 0)
      remaining_next = remaining - 9'sd1;
    else
      remaining_next = remaining - count_held;
  end

  // THRESHOLD AFTER A COUNT
  logic [3:0] width_next;
  logic [6:0] threshold_next;
  logic [7:0] threshold_double;

  always_comb begin
    width_next = 4'd1;
    for (int b = 0; b < 8; b++)
      if (remaining[b])
        width_next = 4'(b + 1);
    threshold_next = 7'(8'd1 << (width_next - 4'd1));
    if (remaining < 9'($signed({2'b0, threshold})))
      threshold_double = {threshold_next, 1'b0};
    else
      threshold_double = {threshold, 1'b0};
  end

  // BACKWARD READ OF THE CURRENT STATE
  logic [3:0]  current_symbol;
  logic [2:0]  current_bits;
  logic [5:0]  current_base;
  logic [5:0]  read_value;
  logic [5:0]  read_length;
  logic        read_ready;

  // TABLE READS
  // Each state's entry is read in the cycle when the other state steps. A state that cannot step
  // reads its entry again, because the macro output is valid for one cycle only.
  logic [15:0] table_entry;
  logic [5:0]  read_state;
  logic        read_active;

  assign table_entry = table_rdata[{read_entry, 4'd0} +: 16];
  assign current_symbol = table_entry[12:9];
  assign current_bits = table_entry[8:6];
  assign current_base = table_entry[5:0];

  always_comb begin
    read_length = (state == INIT_FIRST || state == INIT_SECOND) ? {3'd0, log} : {3'd0, current_bits};
    read_value = 6'(backward >> (6'd32 - read_length));
    if (read_length == 6'd0)
      read_value = 6'd0;
    read_ready = (backward_count >= {3'd0, log}) || (byte_addr < stream_low);
    read_active = (state == INIT_SECOND) || (state == DECODE);
    if (state == INIT_SECOND)
      read_state = state_one;
    else if (read_ready == second)
      read_state = state_one;
    else
      read_state = state_two;
  end

  assign table_ce = write_pending || read_active;
  assign table_we = write_pending;
  assign table_row = write_pending ? write_row : read_state[5:2];
  assign table_wdata = write_data;

  // BYTE ADDRESS
  logic forward_phase;
  logic backward_phase;

  assign forward_phase = (state == HEADER || state == COUNTS || state == REPEATS);
  assign backward_phase = (state == MARKER || state == INIT_FIRST || state == INIT_SECOND || state == DECODE);
  assign byte_want = (forward_phase && forward_count <= 6'd24)
                     || (backward_phase && state != MARKER && backward_count <= 6'd24 && byte_addr >= stream_low)
                     || (state == MARKER);

  // HIGHEST SET BIT OF THE STATE NUMBER
  logic [2:0] spread_high;
  logic [2:0] spread_bits;
  logic [15:0] spread_entry;

  always_comb begin
    spread_high = 3'd0;
    for (int b = 0; b < 7; b++)
      if (spread_state_held[b])
        spread_high = 3'(b);
    spread_bits = log - spread_high;
  end

  // the scaled state lies in [size, 2 * size), so dropping its top bit subtracts the size
  assign spread_entry = {3'd0, spread_symbol_held, spread_bits, 6'((spread_state_held << spread_bits) & (table_size - 7'd1))};

  // MARKER OF THE LAST BYTE
  logic [3:0] marker_bits;
  logic [7:0] below_marker;

  assign below_marker = 8'(stream_end - 13'd1 - stream_low);

  always_comb begin
    marker_bits = 4'd0;
    for (int b = 0; b < 8; b++)
      if (byte_data[b])
        marker_bits = 4'(b);
  end

  // BUFFER UPDATES
  logic        forward_step;
  logic [3:0]  forward_used;
  logic [31:0] forward_filled;
  logic [31:0] forward_next;
  logic [5:0]  forward_count_next;
  logic        backward_consume;
  logic [5:0]  backward_used;
  logic [31:0] backward_filled;
  logic [5:0]  backward_added;
  logic [31:0] backward_next;
  logic [5:0]  backward_count_next;

  // The incoming byte goes in at the old count, and the consumed bits are shifted out after it.
  always_comb begin
    forward_step = forward_count >= 6'd16;
    case (state)
      HEADER:  forward_used = 4'd4;
      COUNTS:  forward_used = count_bits;
      REPEATS: forward_used = 4'd2;
      default: forward_used = 4'd0;
    endcase
    if (!forward_step)
      forward_used = 4'd0;
    forward_filled = forward;
    forward_count_next = forward_count - {2'd0, forward_used};
    if (forward_phase && byte_want && byte_hit) begin
      forward_filled = forward | ({24'd0, byte_data} << forward_count);
      forward_count_next = forward_count - {2'd0, forward_used} + 6'd8;
    end
    forward_next = forward_filled >> forward_used;

    backward_consume = read_ready && (state == INIT_FIRST || state == INIT_SECOND || state == DECODE);
    backward_used = backward_consume ? read_length : 6'd0;
    backward_filled = backward;
    backward_added = 6'd0;
    if (backward_phase && state != MARKER && byte_want && byte_hit) begin
      backward_filled = backward | ({byte_data, 24'd0} >> backward_count);
      backward_added = 6'd8;
    end
    backward_next = backward_filled << backward_used;
    if (backward_count + backward_added >= backward_used)
      backward_count_next = backward_count + backward_added - backward_used;
    else
      backward_count_next = 6'd0;
    if (state == MARKER && byte_hit) begin
      backward_next = {byte_data, 24'd0} << (4'd8 - marker_bits);
      backward_count_next = {2'd0, marker_bits};
    end
    if (state == IDLE) begin
      forward_next = 32'd0;
      forward_count_next = 6'd0;
      backward_next = 32'd0;
      backward_count_next = 6'd0;
    end
  end

  // SEQUENCING
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      done <= 1'b0;
      error <= 1'b0;
      weight_we <= 1'b0;
      write_pending <= 1'b0;
    end else begin
      done <= 1'b0;
      weight_we <= 1'b0;

      // bit buffers, consumed bits out and one byte in
      forward <= forward_next;
      forward_count <= forward_count_next;
      backward <= backward_next;
      backward_count <= backward_count_next;
      if ((forward_phase || (backward_phase && state != MARKER)) && byte_want && byte_hit)
        byte_addr <= forward_phase ? byte_addr + 13'd1 : byte_addr - 13'd1;
      if (backward_consume)
        unread <= unread - 12'($signed({6'd0, read_length}));

      case (state)
        IDLE: begin
          if (start) begin
            state <= HEADER;
            error <= 1'b0;
            byte_addr <= first_byte;
            description_first <= first_byte;
            stream_end <= first_byte + {5'd0, size};
            bits_used <= 9'd0;
            symbol <= 4'd0;
            for (int s = 0; s < 13; s++)
              norm[s] <= 8'sd0;
            if (size < 8'd2) begin
              state <= FINISH;
              error <= 1'b1;
            end
          end
        end

        HEADER: begin
          if (forward_count >= 6'd16) begin
            log <= 3'(forward[3:0] + 4'd5);
            table_size <= 7'(8'd1 << (forward[3:0] + 4'd5));
            remaining <= 9'sd1 + 9'($signed({1'b0, 8'd1 << (forward[3:0] + 4'd5)}));
            threshold <= 7'(8'd1 << (forward[3:0] + 4'd5));
            max_short <= 7'((8'd1 << (forward[3:0] + 4'd5)) - 8'd2);
            width <= forward[3:0] + 4'd6;
            bits_used <= bits_used + 9'd4;
            state <= COUNTS;
            if (forward[3:0] > 4'd1) begin
              error <= 1'b1;
              state <= FINISH;
            end
          end
        end

        COUNTS: begin
          if (forward_count >= 6'd16) begin
            norm[symbol] <= probability[7:0];
            count_held <= probability;
            bits_used <= bits_used + {5'd0, count_bits};
            state <= ADJUST;
          end
        end

        ADJUST: begin
          remaining <= remaining_next;
          zero_held <= (count_held == 9'sd0);
          if (remaining_next < 9'sd2) begin
            state <= CHECK;
          end else if (symbol == 4'd12) begin
            state <= FINISH;
            error <= 1'b1;
          end else begin
            symbol <= symbol + 4'd1;
            state <= THRESHOLD;
          end
        end

        THRESHOLD: begin
          if (remaining < 9'($signed({2'b0, threshold}))) begin
            threshold <= threshold_next;
            width <= width_next;
          end
          max_short <= 7'((threshold_double - 8'd1) - 8'(remaining));
          state <= zero_held ? REPEATS : COUNTS;
        end

        REPEATS: begin
          if (forward_count >= 6'd16) begin
            bits_used <= bits_used + 9'd2;
            if (5'(symbol) + 5'(forward[1:0]) > 5'd12) begin
              state <= FINISH;
              error <= 1'b1;
            end else begin
              symbol <= symbol + {2'd0, forward[1:0]};
              if (forward[1:0] != 2'd3)
                state <= COUNTS;
            end
          end
        end

        CHECK: begin
          if (remaining != 9'sd1 || ({4'd0, bits_used} + 13'd7) >> 3 >= {5'd0, size}) begin
            state <= FINISH;
            error <= 1'b1;
          end else begin
            for (int s = 0; s < 13; s++) begin
              if (norm[s] == -8'sd1)
                next_state[s] <= 7'd1;
              else
                next_state[s] <= 7'(norm[s]);
            end
            high <= table_size - 7'd1;
            symbol <= 4'd0;
            state <= LOW_SYMBOLS;
          end
        end

        LOW_SYMBOLS: begin
          // symbols below one count take the top of the table
          if (symbol == 4'd12) begin
            symbol <= 4'd0;
            position <= 7'd0;
            placed <= 7'd0;
            step <= 7'((table_size >> 1) + (table_size >> 3) + 7'd3);
            state <= SPREAD;
          end else begin
            symbol <= symbol + 4'd1;
          end
          if (norm[symbol] == -8'sd1) begin
            table_symbol[high[5:0]] <= symbol;
            high <= high - 7'd1;
          end
        end

        SPREAD: begin
          if (symbol == 4'd13) begin
            position <= 7'd0;
            state <= STATES;
          end else if (norm[symbol] <= 8'sd0 || {1'b0, placed} == 8'(norm[symbol])) begin
            symbol <= symbol + 4'd1;
            placed <= 7'd0;
          end else begin
            if (position <= high) begin
              table_symbol[position[5:0]] <= symbol;
              placed <= placed + 7'd1;
            end
            position <= (position + step) & (table_size - 7'd1);
          end
        end

        STATES: begin
          spread_symbol_held <= table_symbol[position[5:0]];
          spread_state_held <= next_state[table_symbol[position[5:0]]];
          state <= STATES_WRITE;
        end

        STATES_WRITE: begin
          // Constant slots, because Yosys writes a variable part-select on the left as a
          // negative-base select, which Verilator evaluates with a base of zero.
          for (int slot = 0; slot < 3; slot++) begin
            if (position[1:0] == 2'(slot))
              table_words[16*slot +: 16] <= spread_entry;
          end
          write_pending <= (position[1:0] == 2'd3);
          write_row <= position[5:2];
          write_data <= {spread_entry, table_words};
          next_state[spread_symbol_held] <= spread_state_held + 7'd1;
          position <= position + 7'd1;
          state <= STATES;
          if (position == table_size - 7'd1) begin
            state <= MARKER;
            byte_addr <= stream_end - 13'd1;
            stream_low <= description_first + 13'((bits_used + 9'd7) >> 3);
          end
        end

        MARKER: begin
          if (byte_hit) begin
            if (byte_data == 8'd0) begin
              state <= FINISH;
              error <= 1'b1;
            end else begin
              unread <= $signed({8'd0, marker_bits}) + $signed({1'b0, below_marker, 3'd0});
              byte_addr <= byte_addr - 13'd1;
              state <= INIT_FIRST;
            end
          end
        end

        INIT_FIRST: begin
          if (read_ready) begin
            state_one <= read_value;
            state <= INIT_SECOND;
          end
        end

        INIT_SECOND: begin
          if (read_ready) begin
            state_two <= read_value;
            second <= 1'b0;
            weights <= 9'd0;
            state <= DECODE;
          end
        end

        DECODE: begin
          if (read_ready) begin
            weight_we <= 1'b1;
            weight_addr <= weights[7:0];
            weight_data <= current_symbol;
            weights <= weights + 9'd1;
            if (second)
              state_two <= current_base + read_value;
            else
              state_one <= current_base + read_value;
            second <= !second;
            if (weights == 9'd255) begin
              state <= FINISH;
              error <= 1'b1;
            end else if (unread < 12'($signed({6'd0, read_length}))) begin
              state <= LAST;
            end
          end
        end

        LAST: begin
          // the other state gives the final weight
          weight_we <= 1'b1;
          weight_addr <= weights[7:0];
          weight_data <= current_symbol;
          weights <= weights + 9'd1;
          if (weights == 9'd255)
            error <= 1'b1;
          state <= FINISH;
        end

        FINISH: begin
          done <= 1'b1;
          state <= IDLE;
        end

        default: state <= IDLE;
      endcase

      read_entry <= read_state[1:0];
      if (state != STATES_WRITE)
        write_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      busy <= 1'b0;
    else if (start)
      busy <= 1'b1;
    else if (state == FINISH)
      busy <= 1'b0;
  end

endmodule

// Sequence decoding loop: three FSE states read backwards from the copied bitstream.
module zdec_seq_engine (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [16:0] count,
  input  logic [3:0]  ll_log,
  input  logic [3:0]  of_log,
  input  logic [3:0]  ml_log,
  input  logic [10:0] words,              // copied bitstream words, 1 to 1024
  input  logic [2:0]  first_byte,         // byte lane of the first bitstream byte in word 0
  input  logic [2:0]  last_byte,          // byte lane of the last bitstream byte in the top word

  // BITSTREAM WORDS
  output logic        fetch_want,
  output logic [9:0]  fetch_addr,         // word offset from the start of the copy
  input  logic        fetch_load,
  input  logic        fetch_valid,
  input  logic [63:0] fetch_data,

  // TABLE READS
  output logic        table_ce,
  output logic [7:0]  ll_addr,
  output logic [7:0]  ml_addr,
  output logic [7:0]  of_addr,
  input  logic [63:0] ll_rdata,
  input  logic [63:0] ml_rdata,
  input  logic [31:0] of_rdata,

  // RECORDS
  output logic        record_valid,
  output logic [63:0] record_data,        // offset value, match length, literal length
  output logic        record_overflow,    // a length above 0xFFFF, never taken
  input  logic        record_take,

  output logic        error
);

  typedef enum logic [2:0] {
    S_IDLE,
    S_MARK,
    S_INIT,
    S_UPDATE,
    S_READ,
    S_END
  } state_t;

  state_t       state;

  // BITSTREAM CACHE
  logic [63:0]  cache [0:3];
  logic signed [11:0] fetch_next;         // next word to request
  logic signed [11:0] arrive_next;        // next word to arrive
  logic [16:0]  top;                      // one above the next unread bit
  logic [16:0]  remaining;                // unread bits above the first bitstream bit
  logic [16:0]  top_minus_one;
  logic [9:0]   top_word;
  logic [9:0]   low_word;
  logic         window_ready;
  logic [191:0] window_source;
  logic [95:0]  window_next;
  logic [95:0]  window;
  logic         window_valid;
  logic [7:0]   marker_byte;
  logic [2:0]   marker_bit;

  // FIELDS OF THE CURRENT STEP (DEPTH OF THE LAST BIT IN THE WINDOW, WIDTH)
  logic [6:0]   of_extra_end;
  logic [6:0]   ml_extra_end;
  logic [6:0]   ll_extra_end;
  logic [6:0]   ll_state_end;
  logic [6:0]   ml_state_end;
  logic [6:0]   of_state_end;
  logic [6:0]   step_end;                 // all bits of the step, states included
  logic [3:0]   ll_bits;
  logic [3:0]   ml_bits;
  logic [3:0]   of_bits;
  logic [8:0]   ll_base;
  logic [8:0]   ml_base;
  logic [7:0]   of_base;
  logic [5:0]   ll_symbol;
  logic [5:0]   ml_symbol;
  logic [4:0]   of_symbol;
  logic [4:0]   ll_extra_bits;
  logic [4:0]   ml_extra_bits;
  logic         has_record;
  logic [16:0]  sequence_index;
  logic         last;

  // STATES
  logic         ll_odd;                   // entry select; the rest of the state is the table address
  logic         ml_odd;
  logic [8:0]   ll_state_next;
  logic [8:0]   ml_state_next;
  logic [7:0]   of_state_next;
  logic [6:0]   advance;

  // TABLE ENTRIES
  logic [31:0]  ll_entry;
  logic [31:0]  ml_entry;
  logic [4:0]   ll_extra;
  logic [4:0]   ml_extra;
  logic [4:0]   ll_sum;
  logic [4:0]   ml_sum;
  logic [5:0]   of_sum;

  // VALUE STAGE
  logic         value_valid;
  logic [16:0]  value_ll_base;
  logic [16:0]  value_ml_base;
  logic [4:0]   value_of_symbol;
  logic [15:0]  value_ll_extra;
  logic [15:0]  value_ml_extra;
  logic [30:0]  value_of_extra;
  logic [16:0]  literal_length;
  logic [16:0]  match_length;
  logic [31:0]  offset_value;
  logic         update;

  // BASELINES
  function automatic logic [16:0] ll_baseline(input logic [5:0] code);
    logic [16:0] base;
    case (code)
      6'd16: base = 17'd16;
      6'd17: base = 17'd18;
      6'd18: base = 17'd20;
      6'd19: base = 17'd22;
      6'd20: base = 17'd24;
      6'd21: base = 17'd28;
      6'd22: base = 17'd32;
      6'd23: base = 17'd40;
      6'd24: base = 17'd48;
      default: begin
        if (code < 6'd16)
          base = {11'd0, code};
        else
          base = 17'd1 << (code - 6'd19);
      end
    endcase
    return base;
  endfunction

  function automatic logic [16:0] ml_baseline(input logic [5:0] code);
    logic [16:0] base;
    case (code)
      6'd32: base = 17'd35;
      6'd33: base = 17'd37;
      6'd34: base = 17'd39;
      6'd35: base = 17'd41;
      6'd36: base = 17'd43;
      6'd37: base = 17'd47;
      6'd38: base = 17'd51;
      6'd39: base = 17'd59;
      6'd40: base = 17'd67;
      6'd41: base = 17'd83;
      6'd42: base = 17'd99;
      default: begin
        if (code < 6'd32)
          base = {11'd0, code} + 17'd3;
        else
          base = (17'd1 << (code - 6'd36)) + 17'd3;
      end
    endcase
    return base;
  endfunction

  // BIT FIELD ENDING AT A GIVEN DEPTH OF THE WINDOW
  function automatic logic [30:0] field(input logic [95:0] source, input logic [6:0] depth, input logic [4:0] width);
    logic [95:0] shifted;
    shifted = source >> (7'd96 - depth);
    return shifted[30:0] & ((31'd1 << width) - 31'd1);
  endfunction

  // WINDOW FROM THE CACHE
  // The cache word that holds the next unread bit and the two below it are joined,
  // and the shift puts that bit at the top of the window.
  assign top_minus_one = top - 17'd1;
  assign top_word = top_minus_one[15:6];
  assign low_word = (top >= 17'd96) ? 10'(17'(top - 17'd96) >> 6) : 10'd0;
  assign window_ready = (top == 17'd0) || (arrive_next < $signed({2'b00, low_word}));
  assign window_source = {cache[top_word[1:0]], cache[2'(top_word[1:0] - 2'd1)], cache[2'(top_word[1:0] - 2'd2)]};
  assign window_next = 96'(window_source >> ({1'b0, top_minus_one[5:0]} + 7'd33));

  // WORD FETCH
  assign fetch_addr = fetch_next[9:0];
  assign fetch_want = state != S_IDLE && state != S_END && fetch_next >= 12'sd0 &&
                      ($signed({2'b00, top_word}) - fetch_next) < 12'sd4;

  // TABLE ENTRY SELECT
  assign ll_entry = ll_odd ? ll_rdata[63:32] : ll_rdata[31:0];
  assign ml_entry = ml_odd ? ml_rdata[63:32] : ml_rdata[31:0];
  assign ll_extra = ll_entry[23:19];
  assign ml_extra = ml_entry[23:19];
  assign ll_sum = ll_entry[28:24];
  assign ml_sum = ml_entry[28:24];
  assign of_sum = of_rdata[22:17];

  // NEXT STATES
  // A baseline has zeros below its number of state bits, so an OR forms the state.
  assign ll_state_next = ll_base | field(window, ll_state_end, {1'b0, ll_bits})[8:0];
  assign ml_state_next = ml_base | field(window, ml_state_end, {1'b0, ml_bits})[8:0];
  assign of_state_next = of_base | field(window, of_state_end, {1'b0, of_bits})[7:0];
  assign advance = last ? ll_extra_end : step_end;
  assign update = state == S_UPDATE && window_valid && !value_valid;

  assign table_ce = update;
  assign ll_addr = ll_state_next[8:1];
  assign ml_addr = ml_state_next[8:1];
  assign of_addr = of_state_next;

  // VALUES
  assign literal_length = value_ll_base + {1'b0, value_ll_extra};
  assign match_length = value_ml_base + {1'b0, value_ml_extra};
  assign offset_value = (32'd1 << value_of_symbol) | {1'b0, value_of_extra};

  // PADDING MARKER
  assign marker_byte = 8'(cache[2'(words - 11'd1)] >> {last_byte, 3'd0});

  always_comb begin
    marker_bit = 3'd0;
    for (int i = 1; i < 8; i++) begin
      if (marker_byte[i])
        marker_bit = 3'(i);
    end
  end

  // CACHE FILL
  always_ff @(posedge clk) begin
    if (fetch_valid)
      cache[arrive_next[1:0]] <= fetch_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_IDLE;
      error <= 1'b0;
      window_valid <= 1'b0;
      value_valid <= 1'b0;
      record_valid <= 1'b0;
      fetch_next <= -12'sd1;
      arrive_next <= -12'sd1;
    end else begin
      if (fetch_load)
        fetch_next <= fetch_next - 12'sd1;
      if (fetch_valid)
        arrive_next <= arrive_next - 12'sd1;

      // WINDOW
      if ((state == S_INIT || state == S_READ || state == S_UPDATE) && !window_valid && window_ready) begin
        window <= window_next;
        window_valid <= 1'b1;
      end

      // RECORD
      if (record_take)
        record_valid <= 1'b0;
      if (value_valid && (!record_valid || record_take)) begin
        value_valid <= 1'b0;
        record_valid <= 1'b1;
        record_data <= {offset_value, match_length[15:0], literal_length[15:0]};
        record_overflow <= literal_length[16] || match_length[16];
      end
      if (record_valid && record_overflow) begin
        error <= 1'b1;
        state <= S_END;
      end

      case (state)
        S_IDLE: begin
          if (start) begin
            error <= 1'b0;
            fetch_next <= $signed({1'b0, words}) - 12'sd1;
            arrive_next <= $signed({1'b0, words}) - 12'sd1;
            top <= {words[9:0], 6'd0} + {words[10], 16'd0};
            window_valid <= 1'b0;
            value_valid <= 1'b0;
            record_valid <= 1'b0;
            state <= S_MARK;
          end
        end

        // PADDING MARKER IN THE LAST BYTE
        S_MARK: begin
          if (arrive_next < $signed({1'b0, words}) - 12'sd1) begin
            top <= {1'b0, words[9:0] - 10'd1, last_byte, marker_bit};
            remaining <= {1'b0, words[9:0] - 10'd1, last_byte, marker_bit} - {11'd0, first_byte, 3'd0};
            if (marker_byte == 8'd0) begin
              error <= 1'b1;
              state <= S_END;
            end else begin
              state <= S_INIT;
            end
          end
        end

        // INITIAL STATES
        S_INIT: begin
          ll_state_end <= {3'd0, ll_log};
          of_state_end <= {3'd0, ll_log} + {3'd0, of_log};
          ml_state_end <= {3'd0, ll_log} + {3'd0, of_log} + {3'd0, ml_log};
          step_end <= {3'd0, ll_log} + {3'd0, of_log} + {3'd0, ml_log};
          ll_extra_end <= 7'd0;
          ll_bits <= ll_log;
          ml_bits <= ml_log;
          of_bits <= of_log;
          ll_base <= 9'd0;
          ml_base <= 9'd0;
          of_base <= 8'd0;
          has_record <= 1'b0;
          last <= 1'b0;
          sequence_index <= 17'd0;
          state <= S_UPDATE;
        end

        // CYCLE 1: NEXT STATES TO THE TABLE ADDRESS
        S_UPDATE: begin
          if (update) begin
            window_valid <= 1'b0;
            ll_odd <= ll_state_next[0];
            ml_odd <= ml_state_next[0];
            top <= top - {10'd0, advance};
            remaining <= remaining - {10'd0, advance};

            if (has_record) begin
              value_valid <= 1'b1;
              value_ll_base <= ll_baseline(ll_symbol);
              value_ml_base <= ml_baseline(ml_symbol);
              value_of_symbol <= of_symbol;
              value_ll_extra <= field(window, ll_extra_end, ll_extra_bits)[15:0];
              value_ml_extra <= field(window, ml_extra_end, ml_extra_bits)[15:0];
              value_of_extra <= field(window, of_extra_end, of_symbol);
              sequence_index <= sequence_index + 17'd1;
            end

            if (remaining < {10'd0, advance}) begin
              error <= 1'b1;
              state <= S_END;
            end else if (last) begin
              if (remaining != {10'd0, advance})
                error <= 1'b1;
              state <= S_END;
            end else begin
              state <= S_READ;
            end
          end
        end

        // CYCLE 2: ENTRIES TO FIELD DEPTHS
        S_READ: begin
          ll_symbol <= ll_entry[5:0];
          ml_symbol <= ml_entry[5:0];
          of_symbol <= of_rdata[4:0];
          ll_extra_bits <= ll_extra;
          ml_extra_bits <= ml_extra;
          ll_bits <= ll_entry[9:6];
          ml_bits <= ml_entry[9:6];
          of_bits <= of_rdata[8:5];
          ll_base <= ll_entry[18:10];
          ml_base <= ml_entry[18:10];
          of_base <= of_rdata[16:9];
          of_extra_end <= {2'd0, of_rdata[4:0]};
          ml_extra_end <= {2'd0, of_rdata[4:0]} + {2'd0, ml_extra};
          ll_extra_end <= {2'd0, of_rdata[4:0]} + {2'd0, ml_extra} + {2'd0, ll_extra};
          ll_state_end <= {2'd0, of_rdata[4:0]} + {2'd0, ml_extra} + {2'd0, ll_sum};
          ml_state_end <= {2'd0, of_rdata[4:0]} + {2'd0, ml_sum} + {2'd0, ll_sum};
          of_state_end <= {1'd0, of_sum} + {2'd0, ml_sum} + {2'd0, ll_sum};
          step_end <= {1'd0, of_sum} + {2'd0, ml_sum} + {2'd0, ll_sum};
          has_record <= 1'b1;
          last <= sequence_index == count - 17'd1;
          state <= S_UPDATE;
        end

        // An overflowing record is never taken, so it is dropped here, or it would fail the next unit
        // before its start.
        S_END: begin
          if (error || !value_valid)
            state <= S_IDLE;
          if (error)
            record_valid <= 1'b0;
        end

        default: state <= S_IDLE;
      endcase
    end
  end

endmodule

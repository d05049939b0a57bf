// Holder of one FSE table description and builder of its decoding table.
module zdec_fse_builder #(
  parameter logic [1:0] TABLE_ID = 2'd0   // 0 literal length, 1 offset, 2 match length
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        clear,              // new unit
  input  logic        start,
  input  logic        abort,              // corrupt unit, the table is not needed
  input  logic [1:0]  mode,               // 0 predefined, 1 RLE, 2 compressed
  input  logic [3:0]  accuracy_log,
  input  logic [5:0]  symbol_in,          // RLE symbol or last symbol

  // NORMALIZED COUNTS
  input  logic        count_we,
  input  logic [5:0]  count_symbol,
  input  logic [9:0]  count_value,        // normalized count plus one
  input  logic [5:0]  export_symbol,
  output logic [15:0] export_count,

  // TABLE MEMORY
  output logic        mem_ce,
  output logic        mem_we,
  output logic [7:0]  mem_addr,
  output logic [63:0] mem_wdata,
  input  logic [63:0] mem_rdata,

  output logic        done
);

  typedef enum logic [3:0] {
    S_IDLE,
    S_RLE,
    S_LOW,
    S_LOW_READ,
    S_LOW_WRITE,
    S_SELECT,
    S_NEXT,
    S_READ,
    S_WRITE,
    S_FINAL
  } state_t;

  localparam int SYMBOLS = (TABLE_ID == 2'd0) ? 36 : (TABLE_ID == 2'd1) ? 32 : 53;
  localparam logic NARROW = TABLE_ID == 2'd1;   // offset table, one entry a word
  localparam int INDEX_BITS = $clog2(SYMBOLS);

  state_t       state;
  logic         predefined;
  logic [3:0]   log_reg;
  logic [5:0]   last_reg;
  logic [8:0]   mask;
  logic [8:0]   step;
  logic signed [9:0] high_threshold;
  logic [5:0]   symbol;
  logic [9:0]   occurrences;
  logic [8:0]   position;
  logic [8:0]   position_next;
  logic [7:0]   last_row;
  logic [8:0]   word;                     // state order pass, one word every two cycles
  logic         phase;
  logic         reading;
  logic         counting;
  logic         writing;
  logic [5:0]   read_low;
  logic [5:0]   read_high;
  logic [5:0]   pending_low;
  logic [5:0]   pending_high;
  logic [63:0]  word_data;

  // The counts are turned into the next-state counters of the build in place. After
  // a build a counter holds twice the count, and a low-probability symbol is flagged.
  logic [9:0]   next_state [0:SYMBOLS-1];
  logic         low_probability [0:SYMBOLS-1];
  logic         counts_doubled;
  logic [5:0]   index;
  logic [9:0]   current;
  logic         write_enable;
  logic [9:0]   write_value;
  logic [5:0]   symbol_low;
  logic [5:0]   symbol_high;
  logic [9:0]   state_low;
  logic [9:0]   state_high;
  logic [31:0]  entry_low;
  logic [31:0]  entry_high;
  logic [9:0]   value;
  logic [9:0]   rom_value;

  // PREDEFINED DISTRIBUTIONS (COUNT PLUS ONE)
  function automatic logic [9:0] predefined_value(input logic [1:0] id, input logic [5:0] code);
    logic [2:0] count;
    count = 3'd0;
    case (id)
      2'd0: begin
        case (code)
          6'd0: count = 3'd5;
          6'd1, 6'd25: count = 3'd4;
          6'd13, 6'd14, 6'd15, 6'd27, 6'd28, 6'd29, 6'd30, 6'd31: count = 3'd2;
          6'd32, 6'd33, 6'd34, 6'd35: count = 3'd0;
          default: count = 3'd3;
        endcase
      end
      2'd1: begin
        case (code)
          6'd6, 6'd7, 6'd8: count = 3'd3;
          6'd24, 6'd25, 6'd26, 6'd27, 6'd28: count = 3'd0;
          default: count = 3'd2;
        endcase
      end
      default: begin
        case (code)
          6'd0: count = 3'd2;
          6'd1: count = 3'd5;
          6'd2: count = 3'd4;
          6'd3, 6'd4, 6'd5, 6'd6, 6'd7, 6'd8: count = 3'd3;
          6'd46, 6'd47, 6'd48, 6'd49, 6'd50, 6'd51, 6'd52: count = 3'd0;
          default: count = 3'd2;
        endcase
      end
    endcase
    return {7'd0, count};
  endfunction

  // EXTRA BITS OF A CODE
  function automatic logic [4:0] extra_bits(input logic [1:0] id, input logic [5:0] code);
    logic [4:0] bits;
    if (id == 2'd1) begin
      bits = code[4:0];
    end else if (id == 2'd0) begin
      if (code < 6'd16)
        bits = 5'd0;
      else if (code < 6'd20)
        bits = 5'd1;
      else if (code < 6'd22)
        bits = 5'd2;
      else if (code < 6'd24)
        bits = 5'd3;
      else if (code == 6'd24)
        bits = 5'd4;
      else
        bits = 5'(code - 6'd19);
    end else begin
      if (code < 6'd32)
        bits = 5'd0;
      else if (code < 6'd36)
        bits = 5'd1;
      else if (code < 6'd38)
        bits = 5'd2;
      else if (code < 6'd40)
        bits = 5'd3;
      else if (code < 6'd42)
        bits = 5'd4;
      else if (code == 6'd42)
        bits = 5'd5;
      else
        bits = 5'(code - 6'd36);
    end
    return bits;
  endfunction

  // DECODING ENTRY OF ONE STATE
  function automatic logic [31:0] make_entry(input logic [1:0] id, input logic [3:0] log,
                                             input logic [5:0] code, input logic [9:0] x);
    logic [3:0] high_bit;
    logic [3:0] bits;
    logic [18:0] shifted;
    logic [8:0] base;
    logic [4:0] extra;
    high_bit = 4'd0;
    for (int i = 1; i < 10; i++) begin
      if (x[i])
        high_bit = 4'(i);
    end
    bits = log - high_bit;
    shifted = {9'd0, x} << bits;
    base = shifted[8:0] & ((9'd1 << log) - 9'd1);
    extra = extra_bits(id, code);
    if (id == 2'd1)
      return {9'd0, 6'({1'b0, code[4:0]} + {2'd0, bits}), base[7:0], bits, code[4:0]};
    else
      return {3'd0, 5'(extra + {1'b0, bits}), extra, base, bits, code};
  endfunction

  assign rom_value = predefined_value(TABLE_ID, symbol);

  // STATE ORDER PASS
  // Even cycles read word w and take the low counter of word w - 1, odd cycles
  // take its high counter and write word w - 2, so both ports serve one word
  // every two cycles.
  assign reading = state == S_FINAL && !phase && word <= {1'b0, last_row};
  assign counting = state == S_FINAL && word != 9'd0 && word <= {1'b0, last_row} + 9'd1 && !(phase && NARROW);
  assign writing = state == S_FINAL && phase && word >= 9'd2;

  // COUNTER ACCESS
  // One index serves every access, because the description is written and read
  // from outside only while no build runs.
  always_comb begin
    if (state == S_FINAL)
      index = phase ? pending_high : pending_low;
    else if (state != S_IDLE)
      index = symbol;
    else if (count_we)
      index = count_symbol;
    else
      index = export_symbol;
  end

  assign current = next_state[INDEX_BITS'(index)];
  assign value = predefined ? rom_value : current;

  always_comb begin
    write_enable = 1'b0;
    write_value = current + 10'd1;
    case (state)
      S_IDLE: begin
        write_enable = count_we;
        write_value = count_value;
      end
      S_LOW: begin
        write_enable = 1'b1;
        write_value = (value == 10'd0) ? 10'd1 : value - 10'd1;
      end
      S_FINAL: write_enable = counting;
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (write_enable)
      next_state[INDEX_BITS'(index)] <= write_value;
    if (state == S_LOW)
      low_probability[INDEX_BITS'(index)] <= value == 10'd0;
  end

  // EXPORT
  // A count of 512 wraps its counter to 0 in the build. Only the last symbol can
  // have it, because a description always ends on a count that is not zero.
  always_comb begin
    if (!counts_doubled)
      export_count = {6'd0, current} - 16'd1;
    else if (low_probability[INDEX_BITS'(index)])
      export_count = 16'hFFFF;
    else if (current == 10'd0 && export_symbol == last_reg)
      export_count = 16'd512;
    else
      export_count = {7'd0, current[9:1]};
  end
  assign position_next = (position + step) & mask;
  assign entry_low = make_entry(TABLE_ID, log_reg, symbol_low, state_low);
  assign entry_high = make_entry(TABLE_ID, log_reg, symbol_high, state_high);
  assign read_low = NARROW ? {1'b0, mem_rdata[4:0]} : mem_rdata[5:0];
  assign read_high = mem_rdata[37:32];

  // MEMORY PORT
  always_comb begin
    mem_ce = 1'b0;
    mem_we = 1'b0;
    mem_addr = 8'd0;
    mem_wdata = word_data;
    case (state)
      S_RLE: begin
        mem_ce = 1'b1;
        mem_we = 1'b1;
        mem_wdata = {entry_high, entry_low};
      end
      S_LOW_READ, S_READ: begin
        mem_ce = 1'b1;
        mem_addr = NARROW ? position[7:0] : position[8:1];
      end
      S_LOW_WRITE, S_WRITE: begin
        mem_ce = 1'b1;
        mem_we = 1'b1;
        mem_addr = NARROW ? position[7:0] : position[8:1];
        mem_wdata = mem_rdata;
        if (!NARROW && position[0])
          mem_wdata[37:32] = symbol;
        else
          mem_wdata[5:0] = symbol;
      end
      S_FINAL: begin
        mem_ce = reading || writing;
        mem_we = writing;
        mem_addr = writing ? 8'(word - 9'd2) : word[7:0];
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_IDLE;
      done <= 1'b0;
      counts_doubled <= 1'b0;
    end else begin
      done <= 1'b0;

      if (clear)
        counts_doubled <= 1'b0;

      case (state)
        S_IDLE: begin
          if (start) begin
            symbol <= 6'd0;
            predefined <= mode == 2'd0;
            if (mode == 2'd1) begin
              log_reg <= 4'd0;
              symbol_low <= symbol_in;
              symbol_high <= symbol_in;
              state_low <= 10'd1;
              state_high <= 10'd1;
              state <= S_RLE;
            end else begin
              if (mode == 2'd0) begin
                log_reg <= NARROW ? 4'd5 : 4'd6;
                last_reg <= (TABLE_ID == 2'd0) ? 6'd35 : (TABLE_ID == 2'd1) ? 6'd28 : 6'd52;
                mask <= NARROW ? 9'd31 : 9'd63;
                step <= NARROW ? 9'd23 : 9'd43;
                high_threshold <= NARROW ? 10'sd31 : 10'sd63;
                last_row <= 8'd31;
              end else begin
                log_reg <= accuracy_log;
                last_reg <= symbol_in;
                mask <= 9'((10'd1 << accuracy_log) - 10'd1);
                step <= 9'((10'd1 << (accuracy_log - 4'd1)) + (10'd1 << (accuracy_log - 4'd3)) + 10'd3);
                high_threshold <= $signed((10'd1 << accuracy_log) - 10'd1);
                if (NARROW)
                  last_row <= 8'((10'd1 << accuracy_log) - 10'd1);
                else
                  last_row <= 8'((10'd1 << (accuracy_log - 4'd1)) - 10'd1);
              end
              state <= S_LOW;
            end
          end
        end

        S_RLE: begin
          done <= 1'b1;
          state <= S_IDLE;
        end

        // LOW-PROBABILITY SYMBOLS AT THE TOP
        S_LOW: begin
          if (value == 10'd0) begin
            position <= high_threshold[8:0];
            state <= S_LOW_READ;
          end else begin
            if (symbol == last_reg) begin
              symbol <= 6'd0;
              position <= 9'd0;
              state <= S_SELECT;
            end else begin
              symbol <= symbol + 6'd1;
            end
          end
        end

        S_LOW_READ: state <= S_LOW_WRITE;

        S_LOW_WRITE: begin
          high_threshold <= high_threshold - 10'sd1;
          if (symbol == last_reg) begin
            symbol <= 6'd0;
            position <= 9'd0;
            state <= S_SELECT;
          end else begin
            symbol <= symbol + 6'd1;
            state <= S_LOW;
          end
        end

        // SYMBOL SPREAD
        // The spread visits the two states of a word at different times, so each
        // symbol is merged into its word by a read-modify-write. The state order
        // pass then writes every word whole.
        S_SELECT: begin
          if (!low_probability[INDEX_BITS'(symbol)] && current != 10'd0) begin
            occurrences <= current;
            state <= S_NEXT;
          end else if (symbol == last_reg) begin
            word <= 9'd0;
            phase <= 1'b0;
            state <= S_FINAL;
          end else begin
            symbol <= symbol + 6'd1;
          end
        end

        S_NEXT: begin
          if ($signed({1'b0, position}) > high_threshold)
            position <= position_next;
          else
            state <= S_READ;
        end

        S_READ: state <= S_WRITE;

        S_WRITE: begin
          position <= position_next;
          occurrences <= occurrences - 10'd1;
          if (occurrences != 10'd1) begin
            if ($signed({1'b0, position_next}) > high_threshold)
              state <= S_NEXT;
            else
              state <= S_READ;
          end else if (symbol == last_reg) begin
            word <= 9'd0;
            phase <= 1'b0;
            state <= S_FINAL;
          end else begin
            symbol <= symbol + 6'd1;
            state <= S_SELECT;
          end
        end

        // STATE ORDER PASS
        S_FINAL: begin
          phase <= !phase;
          if (phase)
            word <= word + 9'd1;
          if (phase && word <= {1'b0, last_row}) begin
            pending_low <= read_low;
            pending_high <= read_high;
          end
          if (counting && !phase) begin
            state_low <= current;
            symbol_low <= pending_low;
          end
          if (counting && phase) begin
            state_high <= current;
            symbol_high <= pending_high;
          end
          if (!phase && word >= 9'd2)
            word_data <= {entry_high, entry_low};
          if (writing && word == {1'b0, last_row} + 9'd2) begin
            done <= 1'b1;
            counts_doubled <= !predefined;
            state <= S_IDLE;
          end
        end

        default: state <= S_IDLE;
      endcase

      if (abort)
        state <= S_IDLE;
    end
  end

endmodule

// Resolve pass: gives each decoded sequence its offset from the repeat offsets and checks it against the unit.
module zdec_seq_resolve (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,              // new unit
  input  logic        cancel,             // unit error
  input  logic        decoding,           // the engine's records belong to this unit

  // UNIT
  input  logic        offsets_valid,      // predecessor's offsets and window known
  input  logic [13:0] rep_in_1,
  input  logic [13:0] rep_in_2,
  input  logic [13:0] rep_in_3,
  input  logic [13:0] history,
  input  logic [13:0] window,             // frame's window size, at most 8192
  input  logic [13:0] lit_size,
  input  logic [16:0] match_total,        // of the records passed on

  // DECODED RECORDS
  input  logic        in_valid,
  input  logic [63:0] in_data,            // offset value, match length, literal length
  input  logic        in_overflow,
  output logic        in_take,

  // RESOLVED RECORDS
  output logic        out_valid,
  output logic [63:0] out_data,           // offset, match length, literal length
  input  logic        out_take,

  // RESULT
  output logic        error,
  output logic [13:0] rep_out_1,
  output logic [13:0] rep_out_2,
  output logic [13:0] rep_out_3
);

  localparam logic [17:0] WINDOW = 18'd8192;

  logic        resolved_any;
  logic [13:0] rep_1;
  logic [13:0] rep_2;
  logic [13:0] rep_3;
  logic [17:0] position;                  // output before the record
  logic [17:0] lits_used;

  logic [13:0] cur_1;
  logic [13:0] cur_2;
  logic [13:0] cur_3;

  assign cur_1 = resolved_any ? rep_1 : rep_in_1;
  assign cur_2 = resolved_any ? rep_2 : rep_in_2;
  assign cur_3 = resolved_any ? rep_3 : rep_in_3;
  assign rep_out_1 = cur_1;
  assign rep_out_2 = cur_2;
  assign rep_out_3 = cur_3;

  // RESOLVE
  logic [15:0] ll;
  logic [15:0] ml;
  logic [31:0] ofv;
  logic [14:0] offset;
  logic [13:0] next_1;
  logic [13:0] next_2;
  logic [13:0] next_3;
  logic        beyond_window;
  logic        bad;
  logic        resolve;

  assign position = lits_used + {1'b0, match_total};
  assign ll = in_data[15:0];
  assign ml = in_data[31:16];
  assign ofv = in_data[63:32];

  always_comb begin
    logic [17:0] reach;
    offset = ofv[14:0] - 15'd3;
    beyond_window = ofv > 32'd8195;
    next_1 = cur_1;
    next_2 = cur_2;
    next_3 = cur_3;
    if (ofv > 32'd3) begin
      next_1 = offset[13:0];
      next_2 = cur_1;
      next_3 = cur_2;
    end else begin
      beyond_window = 1'b0;
      case ((ll == 16'd0) ? ofv[2:0] + 3'd1 : ofv[2:0])
        3'd1: offset = {1'b0, cur_1};
        3'd2: begin
          offset = {1'b0, cur_2};
          next_1 = cur_2;
          next_2 = cur_1;
        end
        3'd3: begin
          offset = {1'b0, cur_3};
          next_1 = cur_3;
          next_2 = cur_1;
          next_3 = cur_2;
        end
        3'd4: begin
          offset = {1'b0, cur_1} - 15'd1;
          next_1 = cur_1 - 14'd1;
          next_2 = cur_1;
          next_3 = cur_2;
        end
        default: begin
          // an offset value of 0 never comes from the decoder, and counts as a new offset as before
          offset = ofv[14:0] - 15'd3;
          next_1 = offset[13:0];
          next_2 = cur_1;
          next_3 = cur_2;
        end
      endcase
    end

    reach = {4'd0, history} + position + {2'b00, ll};
    bad = position + {2'b00, ll} + {2'b00, ml} > WINDOW || lits_used + {2'b00, ll} > {4'd0, lit_size};
    if (ml != 16'd0 && (beyond_window || offset == 15'd0 || offset > {1'b0, window} || {3'd0, offset} > reach))
      bad = 1'b1;
  end

  // After a unit error the records drain unchecked, to the queue while the unit decodes and dropped after,
  // so that no record is left in the engine for the next unit.
  assign resolve = decoding && in_valid && !in_overflow && offsets_valid && !error && !cancel;
  assign out_valid = (resolve && !bad) || (decoding && cancel && in_valid && !in_overflow);
  assign out_data = cancel ? in_data : {17'd0, offset, ml, ll};
  assign in_take = (out_valid && out_take) || (!decoding && cancel && in_valid && !in_overflow);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      error <= 1'b0;
      resolved_any <= 1'b0;
      lits_used <= '0;
    end else begin
      if (resolve && bad)
        error <= 1'b1;
      if (resolve && !bad && out_take) begin
        resolved_any <= 1'b1;
        rep_1 <= next_1;
        rep_2 <= next_2;
        rep_3 <= next_3;
        lits_used <= lits_used + {2'b00, ll};
      end
    end
  end

endmodule

// Status stage: joins each frame's parser record, merge result and digest into one status entry.
module zdec_top_status
  import zdec_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // PARSER RECORD
  input  logic        info_valid,
  output logic        info_pop,
  input  logic [1:0]  info_category,
  input  logic        info_size_present,
  input  logic [63:0] info_size,
  input  logic        info_checksum_present,
  input  logic [31:0] info_checksum,
  input  logic        info_truncated,
  input  logic        info_corrupt,

  // MERGE RESULT
  input  logic        result_valid,
  output logic        result_pop,
  input  logic        result_error,
  input  logic [19:0] result_length,

  // DIGEST OF A DECODED FRAME
  input  logic        digest_valid,
  output logic        digest_ready,
  input  logic [63:0] digest,
  input  logic [63:0] digest_length,

  // STATUS ENTRY AND FRAME EVENTS
  output logic        entry_push,
  output logic [31:0] entry,
  output logic [4:0]  frame_event     // decoded, checksum, corrupt, truncated, passed
);

  logic       decoded;
  logic       ready;
  logic [3:0] code;
  logic [7:0] frame_number;

  assign decoded = info_category == 2'd0;
  assign ready = info_valid && result_valid && (!decoded || digest_valid);
  assign info_pop = ready;
  assign result_pop = ready;
  assign digest_ready = ready && decoded;

  always_comb begin
    if (info_truncated) begin
      code = STATUS_TRUNCATED;
    end else begin
      case (info_category)
        2'd1: code = STATUS_SKIPPABLE;
        2'd2: code = STATUS_SOFTWARE;
        2'd3: code = STATUS_UNKNOWN;
        default: begin
          if (result_error || info_corrupt || (info_size_present && digest_length != info_size)) begin
            code = STATUS_CORRUPT;
          end else if (info_checksum_present && digest[31:0] != info_checksum) begin
            code = STATUS_CHECKSUM;
          end else begin
            code = STATUS_OK;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_push <= 1'b0;
      frame_event <= '0;
      frame_number <= '0;
    end else begin
      entry_push <= ready;
      frame_event <= '0;
      if (ready) begin
        frame_number <= frame_number + 1'b1;
        case (code)
          STATUS_OK: frame_event[0] <= 1'b1;
          STATUS_CHECKSUM: frame_event[1] <= 1'b1;
          STATUS_CORRUPT: frame_event[2] <= 1'b1;
          STATUS_TRUNCATED: frame_event[3] <= 1'b1;
          default: frame_event[4] <= 1'b1;
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ready) begin
      entry <= {code, frame_number, result_length};
    end
  end

endmodule

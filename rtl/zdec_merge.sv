// In-order merge: reads the lanes in ring order and packs each frame into output beats and checker words.
module zdec_merge
  import zdec_pkg::*;
#(
  parameter int LANES = 6
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_open_next,

  // OUTPUT PORTS OF THE LANES
  input  logic [LANES-1:0] lane_valid,
  output logic [LANES-1:0] lane_ready,
  input  logic [63:0]      lane_data [LANES],
  input  logic [3:0]       lane_bytes [LANES],
  input  logic [LANES-1:0] lane_end,
  input  logic [LANES-1:0] lane_error,

  // UNIT RECORDS FROM THE DISPATCHER
  input  logic             unit_valid,
  output logic             unit_pop,
  input  logic [1:0]       unit_tuser,
  input  logic             unit_frame_last,
  input  logic             unit_cut,

  // OUTPUT STREAM
  output logic [127:0]     m_axis_tdata,
  output logic [15:0]      m_axis_tkeep,
  output logic [1:0]       m_axis_tuser,
  output logic             m_axis_tlast,
  output logic             m_axis_tvalid,
  input  logic             m_axis_tready,

  // CHECKER WORDS
  output logic             check_valid,
  input  logic             check_ready,
  output logic [63:0]      check_data,
  output logic [3:0]       check_bytes,
  output logic             check_end,

  // FRAME RESULTS
  output logic             result_push,
  input  logic             result_full,
  output logic             result_error,
  output logic [19:0]      result_length
);

  localparam int LANE_BITS = $clog2(LANES);
  localparam int IN_DEPTH = 4;
  localparam int OUT_DEPTH = 4;
  localparam int BEAT_WIDTH = 64 + 4 + 1 + 1;
  localparam int OUT_WIDTH = 128 + 16 + 2 + 1;

  // LANE READ
  logic [LANE_BITS-1:0] read_lane;
  logic [LANE_BITS-1:0] read_lane_next;
  logic                 lane_take;
  logic                 lane_take_end;
  logic [BEAT_WIDTH-1:0] beat_in;
  logic [BEAT_WIDTH-1:0] beat_head;
  logic                 beat_valid;
  logic                 beat_pop;
  logic [2:0]           beat_count;
  logic [2:0]           beat_count_next;

  logic [63:0]          head_data;
  logic [63:0]          kept_data;
  logic [3:0]           head_bytes;
  logic                 head_end;
  logic                 head_error;

  // FRAME STATE
  logic                 discarding;       // after an error, until the frame's last unit
  logic                 closing;
  logic                 closing_error;
  logic [1:0]           frame_tuser;
  logic [19:0]          packet_bytes;
  logic [127:0]         hold;
  logic [4:0]           hold_bytes;       // 0 to 16
  logic [63:0]          check_staged;
  logic [3:0]           check_staged_bytes; // 0 to 7

  logic                 advance;
  logic                 keep_bytes_of_beat;
  logic [3:0]           accepted_bytes;
  logic [191:0]         hold_combined;
  logic [4:0]           hold_total;
  logic [127:0]         check_combined;
  logic [4:0]           check_total;
  logic                 decoded;

  logic                 out_push;
  logic [OUT_WIDTH-1:0] out_push_data;
  logic [127:0]         out_data_entry [OUT_DEPTH];
  logic [18:0]          out_control_entry [OUT_DEPTH];
  logic [1:0]           out_read;
  logic [1:0]           out_write;
  logic [2:0]           out_count;
  logic [2:0]           out_count_next;
  logic [2:0]           out_count_pushed;
  logic [2:0]           out_count_popped;
  logic                 out_pop;

  // LANE READ IN RING ORDER
  // Ready is registered, so the input queue keeps room for the beat that
  // a lane may present in the cycle after ready is computed.
  assign lane_take = lane_valid[read_lane] && lane_ready[read_lane];
  assign lane_take_end = lane_take && lane_end[read_lane];
  assign read_lane_next = lane_take_end ? (read_lane == LANE_BITS'(LANES - 1) ? '0 : read_lane + 1'b1) : read_lane;
  assign beat_count_next = beat_count + (lane_take ? 3'd1 : 3'd0) - (beat_pop ? 3'd1 : 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_lane <= '0;
      lane_ready <= '0;
    end else begin
      read_lane <= read_lane_next;
      for (int k = 0; k < LANES; k++) begin
        lane_ready[k] <= k == int'(read_lane_next) && beat_count_next <= 3'(IN_DEPTH - 2);
      end
    end
  end

  assign beat_in = {lane_data[read_lane], lane_bytes[read_lane], lane_end[read_lane], lane_error[read_lane]};

  zdec_top_fifo #(
    .WIDTH (BEAT_WIDTH),
    .DEPTH (IN_DEPTH)
  ) u_beat_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (lane_take),
    .push_data (beat_in),
    .pop       (beat_pop),
    .head      (beat_head),
    .not_empty (beat_valid),
    .count     (beat_count)
  );

  assign head_data = beat_head[69:6];
  assign head_bytes = beat_head[5:2];
  assign head_end = beat_head[1];
  assign head_error = beat_head[0];

  // BEAT PROCESSING
  assign advance = !closing && beat_valid && unit_valid && out_count <= 3'(OUT_DEPTH - 1) && check_ready;
  assign beat_pop = advance;
  assign unit_pop = advance && head_end;
  assign keep_bytes_of_beat = !discarding && !unit_cut;
  assign accepted_bytes = keep_bytes_of_beat ? head_bytes : 4'd0;
  assign decoded = unit_tuser == PKT_DECODED;

  // Bytes above the count are cleared, because the packing ORs them into place.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      kept_data[8*i +: 8] = i < int'(accepted_bytes) ? head_data[8*i +: 8] : 8'd0;
    end
  end

  assign hold_combined = {64'd0, hold} | ({128'd0, kept_data} << {hold_bytes, 3'b000});
  assign hold_total = hold_bytes + 5'(accepted_bytes);
  assign check_combined = {64'd0, check_staged} | ({64'd0, kept_data} << {check_staged_bytes, 3'b000});
  assign check_total = 5'(check_staged_bytes) + 5'(accepted_bytes);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discarding <= 1'b0;
      closing <= 1'b0;
      hold <= '0;
      hold_bytes <= '0;
      check_staged <= '0;
      check_staged_bytes <= '0;
      packet_bytes <= '0;
    end else if (closing) begin
      if (out_count <= 3'(OUT_DEPTH - 1) && (frame_tuser != PKT_DECODED || check_ready) && !result_full) begin
        closing <= 1'b0;
        hold <= '0;
        hold_bytes <= '0;
        check_staged <= '0;
        check_staged_bytes <= '0;
        packet_bytes <= '0;
      end
    end else if (advance) begin
      packet_bytes <= packet_bytes + 20'(accepted_bytes);
      if (hold_total > 5'd16) begin
        hold <= {64'd0, hold_combined[191:128]};
        hold_bytes <= hold_total - 5'd16;
      end else begin
        hold <= hold_combined[127:0];
        hold_bytes <= hold_total;
      end
      if (decoded) begin
        if (check_total >= 5'd8) begin
          check_staged <= check_combined[127:64];
          check_staged_bytes <= 4'(check_total - 5'd8);
        end else begin
          check_staged <= check_combined[63:0];
          check_staged_bytes <= 4'(check_total);
        end
      end
      if (head_end) begin
        frame_tuser <= unit_tuser;
        if (discarding) begin
          discarding <= !unit_frame_last;
        end else if (unit_cut || head_error) begin
          closing <= 1'b1;
          closing_error <= 1'b1;
          discarding <= !unit_frame_last;
        end else if (unit_frame_last) begin
          closing <= 1'b1;
          closing_error <= 1'b0;
        end
      end
    end
  end

  // OUTPUT BEATS AND CHECKER WORDS
  always_comb begin
    out_push = 1'b0;
    out_push_data = {hold_combined[127:0], 16'hFFFF, unit_tuser, 1'b0};
    check_valid = 1'b0;
    check_data = check_combined[63:0];
    check_bytes = 4'd8;
    check_end = 1'b0;
    result_push = 1'b0;
    if (closing) begin
      if (out_count <= 3'(OUT_DEPTH - 1) && (frame_tuser != PKT_DECODED || check_ready) && !result_full) begin
        out_push = 1'b1;
        check_valid = frame_tuser == PKT_DECODED;
        result_push = 1'b1;
      end
      out_push_data = {hold, 16'((17'd1 << hold_bytes) - 17'd1), frame_tuser, 1'b1};
      check_data = check_staged;
      check_bytes = check_staged_bytes;
      check_end = 1'b1;
    end else if (advance) begin
      out_push = hold_total > 5'd16;
      check_valid = decoded && check_total >= 5'd8;
    end
  end

  assign result_error = closing_error;
  assign result_length = packet_bytes;

  // OUTPUT QUEUE
  // The stream port shows the head of the queue through a mux rather than
  // from port registers. m_axis_tready, which arrives late in the cycle, then
  // moves only the read pointer, the count and tvalid, instead of the enables
  // of 147 port registers spread along the south edge.
  assign out_pop = m_axis_tvalid && m_axis_tready;
  assign out_count_pushed = out_push ? out_count + 3'd1 : out_count;
  assign out_count_popped = out_count_pushed - 3'd1;
  assign out_count_next = out_pop ? out_count_popped : out_count_pushed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_read <= '0;
      out_write <= '0;
      out_count <= '0;
      m_axis_tvalid <= 1'b0;
    end else begin
      out_count <= out_count_next;
      if (out_pop) begin
        out_read <= out_read + 1'b1;
      end
      if (out_push) begin
        out_write <= out_write + 1'b1;
      end
      // tvalid falls in the cycle in which the core reset is first seen.
      m_axis_tvalid <= port_open_next && out_count_next != 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (out_push) begin
      out_data_entry[out_write] <= out_push_data[OUT_WIDTH-1 -: 128];
    end
  end

  // The control fields are reset so that none is unknown before the first beat.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < OUT_DEPTH; i++) begin
        out_control_entry[i] <= '0;
      end
    end else if (out_push) begin
      out_control_entry[out_write] <= out_push_data[18:0];
    end
  end

  assign m_axis_tdata = out_data_entry[out_read];
  assign {m_axis_tkeep, m_axis_tuser, m_axis_tlast} = out_control_entry[out_read];

endmodule

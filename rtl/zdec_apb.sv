// APB register file in pclk.
module zdec_apb #(
  parameter int LANES = 6
) (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        open_next,
  input  logic        cross_rst_n,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  // STATUS FIFO, READ SIDE
  output logic        fifo_pop,
  input  logic [31:0] fifo_head,
  input  logic        fifo_not_empty,
  input  logic [4:0]  fifo_count,
  input  logic        fifo_overflow,
  output logic        fifo_overflow_clear,

  // COUNTER SNAPSHOT
  output logic        snapshot_request,
  input  logic        snapshot_ack,       // clk level
  input  logic [31:0] snapshot [7 + 4*LANES]
);

  localparam logic [31:0] ID_VALUE = 32'h5A444543;
  localparam logic [31:0] CONFIG_VALUE = {16'd0, 8'd8, 4'd0, 4'(LANES)};

  logic        irq_enable;
  logic        ack_in_pclk;
  logic        snapshot_busy;
  logic        complete;
  logic        read_access;
  logic        write_access;
  logic [31:0] read_value;
  logic        mapped;
  logic [9:0]  word;
  logic [2:0]  lane_register;

  // ACCESS TIMING
  // Every access takes one wait state. pready is its own register and is
  // held low from the cycle in which the APB reset is first seen.
  assign complete = apb_psel && apb_penable && !apb_pready;
  assign read_access = complete && !apb_pwrite;
  assign write_access = complete && apb_pwrite;
  assign word = apb_paddr[11:2];

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      apb_pready <= 1'b0;
    end else begin
      apb_pready <= open_next && complete;
    end
  end

  // ADDRESS DECODE
  assign lane_register = word[2:0];

  always_comb begin
    mapped = 1'b1;
    read_value = '0;
    case (word)
      10'h000: read_value = ID_VALUE;
      10'h001: read_value = CONFIG_VALUE;
      10'h002: read_value = {31'd0, irq_enable};
      10'h003: read_value = {19'd0, fifo_count, 5'd0, snapshot_busy, fifo_overflow, fifo_not_empty};
      10'h004: read_value = fifo_not_empty ? fifo_head : 32'd0;
      10'h005: read_value = '0;
      10'h008, 10'h009, 10'h00A, 10'h00B, 10'h00C, 10'h00D, 10'h00E: read_value = snapshot[5'(word - 10'h008)];
      default: begin
        mapped = 1'b0;
        if (word[9:6] == 4'h1 && lane_register <= 3'd3 && int'(word[5:3]) < LANES) begin
          mapped = 1'b1;
          read_value = snapshot[7 + 4*int'(word[5:3]) + int'(lane_register)];
        end
      end
    endcase
  end

  // Reads of the write-only SNAPSHOT and writes to read-only registers
  // complete without effect.
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      apb_prdata <= '0;
      apb_pslverr <= 1'b0;
    end else if (complete) begin
      apb_prdata <= mapped && !apb_pwrite && word != 10'h005 ? read_value : 32'd0;
      apb_pslverr <= !mapped;
    end
  end

  // REGISTERS
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      irq_enable <= 1'b0;
    end else if (write_access && word == 10'h002) begin
      irq_enable <= apb_pwdata[0];
    end
  end

  assign fifo_pop = read_access && word == 10'h004;
  assign fifo_overflow_clear = write_access && word == 10'h003 && apb_pwdata[1];

  // SNAPSHOT HANDSHAKE
  zdec_sync u_ack_to_pclk (
    .clk   (pclk),
    .rst_n (cross_rst_n),
    .d     (snapshot_ack),
    .q     (ack_in_pclk)
  );

  always_ff @(posedge pclk) begin
    if (!cross_rst_n) begin
      snapshot_request <= 1'b0;
    end else if (write_access && word == 10'h005 && !snapshot_busy) begin
      snapshot_request <= 1'b1;
    end else if (ack_in_pclk) begin
      snapshot_request <= 1'b0;
    end
  end

  assign snapshot_busy = snapshot_request || ack_in_pclk;

  // INTERRUPT
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_enable && fifo_not_empty;
    end
  end

endmodule

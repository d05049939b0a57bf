// Path bench of the top: parser, dispatcher, lanes, merge, checker and status FIFO on whole streams.
module top_path_tb;

  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;

  initial begin
    clk = 1'b0;
    forever #0.588 clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #0.3;
    forever #5 pclk = ~pclk;
  end

  logic [127:0] s_tdata;
  logic [15:0]  s_tkeep;
  logic         s_tlast;
  logic         s_tvalid;
  logic         s_tready;
  logic [127:0] m_tdata;
  logic [15:0]  m_tkeep;
  logic [1:0]   m_tuser;
  logic         m_tlast;
  logic         m_tvalid;
  logic         m_tready;
  logic         psel;
  logic         penable;
  logic         pwrite;
  logic [11:0]  paddr;
  logic [31:0]  pwdata;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         irq;
  logic [27:0]  scan_out;

  zdec dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .apb_pclk      (pclk),
    .apb_presetn   (presetn),
    .s_axis_tdata  (s_tdata),
    .s_axis_tkeep  (s_tkeep),
    .s_axis_tlast  (s_tlast),
    .s_axis_tvalid (s_tvalid),
    .s_axis_tready (s_tready),
    .m_axis_tdata  (m_tdata),
    .m_axis_tkeep  (m_tkeep),
    .m_axis_tuser  (m_tuser),
    .m_axis_tlast  (m_tlast),
    .m_axis_tvalid (m_tvalid),
    .m_axis_tready (m_tready),
    .apb_psel      (psel),
    .apb_penable   (penable),
    .apb_pwrite    (pwrite),
    .apb_paddr     (paddr),
    .apb_pwdata    (pwdata),
    .apb_prdata    (prdata),
    .apb_pready    (pready),
    .apb_pslverr   (pslverr),
    .irq           (irq),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (28'd0),
    .scan_out      (scan_out)
  );

  // VECTORS
  logic [159:0] in_words [0:65535];
  logic [159:0] out_words [0:65535];
  logic [31:0]  status_words [0:255];
  int in_count;
  int out_count;
  int status_count;
  int reset_at;
  logic in_reset = 1'b0;
  logic restarted = 1'b0;
  int passed = 0;
  int failed = 0;
  string prefix;

  function automatic int count_words(input string path);
    int fd;
    int n;
    string line;
    n = 0;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      return -1;
    end
    while ($fgets(line, fd)) begin
      if (line.len() > 2 && line.substr(0, 1) != "//") begin
        n++;
      end
    end
    $fclose(fd);
    return n;
  endfunction

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("MISS %s", what);
    end
  endtask

  // APB
  // Inputs change on the falling edge, and a handshake is judged there from
  // the registered outputs, which hold until the next rising edge.
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = address;
    @(negedge pclk);
    penable = 1'b1;
    @(negedge pclk);
    while (!pready) begin
      @(negedge pclk);
    end
    data = prdata;
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  // INPUT
  initial begin
    if (!$value$plusargs("vectors=%s", prefix)) begin
      prefix = "path";
    end
    in_count = count_words({prefix, "_in.hex"});
    out_count = count_words({prefix, "_out.hex"});
    status_count = count_words({prefix, "_status.hex"});
    if (in_count <= 0 || out_count <= 0 || status_count <= 0) begin
      $display("MISS vector files %s_*.hex not found", prefix);
      $display("0 passed, 1 failed");
      $finish;
    end
    $readmemh({prefix, "_in.hex"}, in_words);
    $readmemh({prefix, "_out.hex"}, out_words);
    $readmemh({prefix, "_status.hex"}, status_words);

    rst_n = 1'b0;
    presetn = 1'b0;
    s_tvalid = 1'b0;
    s_tdata = '0;
    s_tkeep = '0;
    s_tlast = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    repeat (50) @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    if (!$value$plusargs("reset_at=%d", reset_at)) begin
      reset_at = -1;
    end

    // With +reset_at=N the core reset is asserted alone after N input
    // beats, and the whole stream is offered again from the first cycle in
    // which s_axis_tready rises.
    for (int i = 0; i < in_count; i++) begin
      s_tvalid = 1'b0;
      repeat (int'(in_words[i][159:152])) @(negedge clk);
      s_tvalid = 1'b1;
      s_tdata = in_words[i][127:0];
      s_tkeep = in_words[i][143:128];
      s_tlast = in_words[i][144];
      while (!s_tready) begin
        @(negedge clk);
      end
      @(negedge clk);
      if (i + 1 == reset_at && !restarted) begin
        in_reset = 1'b1;
        s_tvalid = 1'b1;
        s_tdata = in_words[0][127:0];
        s_tkeep = in_words[0][143:128];
        s_tlast = in_words[0][144];
        rst_n = 1'b0;
        repeat (60) @(negedge clk);
        rst_n = 1'b1;
        restarted = 1'b1;
        i = -1;
        while (!s_tready) begin
          @(negedge clk);
        end
        @(negedge clk);
        s_tvalid = 1'b0;
        i = 0;
        fork
          begin
            repeat (30) @(negedge pclk);
            in_reset = 1'b0;
          end
        join_none
      end
    end
    s_tvalid = 1'b0;
  end

  // PORTS CLOSED DURING THE CORE RESET
  // The synchronizer takes three rising edges, after which no beat may pass
  // either port until rst_n rises again.
  int low_edges = 0;

  always @(posedge clk) begin
    low_edges = rst_n ? 0 : low_edges + 1;
  end

  always @(negedge clk) begin
    if (low_edges >= 3) begin
      check(!(s_tvalid && s_tready), "input beat accepted during the core reset");
      check(!m_tvalid, "output valid during the core reset");
    end
  end

  // OUTPUT
  int beats_seen = 0;
  logic restart_seen = 1'b0;

  always @(negedge clk) begin
    m_tready = $urandom_range(3) != 0;
    if (restarted && rst_n && beats_seen >= 0 && in_reset && !restart_seen) begin
      beats_seen = 0;
      restart_seen = 1'b1;
    end
    if (m_tvalid && m_tready) begin
      if (beats_seen < out_count) begin
        check(m_tdata == out_words[beats_seen][127:0] && m_tkeep == out_words[beats_seen][143:128]
              && m_tlast == out_words[beats_seen][144] && m_tuser == out_words[beats_seen][147:146],
              $sformatf("beat %0d: tdata %032x tkeep %04x tlast %0d tuser %0d, expected %032x %04x %0d %0d",
                        beats_seen, m_tdata, m_tkeep, m_tlast, m_tuser, out_words[beats_seen][127:0],
                        out_words[beats_seen][143:128], out_words[beats_seen][144], out_words[beats_seen][147:146]));
      end else begin
        check(1'b0, $sformatf("beat %0d beyond the expected %0d", beats_seen, out_count));
      end
      beats_seen++;
    end
  end

  // STATUS ENTRIES
  int entries_seen = 0;
  int resets = 0;
  int resets_before;

  // A status read that overlaps the core reset may see the FIFO emptied.
  always @(negedge rst_n) begin
    resets++;
  end

  initial begin
    logic [31:0] value;
    wait (presetn);
    for (int poll = 0; poll < 40000 && entries_seen < status_count; poll++) begin
      if (in_reset) begin
        wait (!in_reset);
        entries_seen = 0;
      end
      resets_before = resets;
      apb_read(12'h00C, value);
      if (value[0]) begin
        apb_read(12'h010, value);
        if (resets != resets_before || in_reset) begin
          continue;
        end
        check(value == status_words[entries_seen],
              $sformatf("status entry %0d: %08x, expected %08x", entries_seen, value, status_words[entries_seen]));
        entries_seen++;
      end
    end
    repeat (200) @(posedge clk);
    check(beats_seen == out_count, $sformatf("%0d output beats, expected %0d", beats_seen, out_count));
    check(entries_seen == status_count, $sformatf("%0d status entries, expected %0d", entries_seen, status_count));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule

`timescale 1ns / 1ps

module zdec_tb;

  import zdec_pkg::*;

  // SIZES
  localparam int LINES = 1 << 17;             // twice the beats of the largest case
  localparam int ENTRIES = 1024;              // frames of all cases of one run
  localparam int LANES = 6;
  localparam int FIFO_DEPTH = 16;
  localparam int RESET_PCLK_CYCLES = 5;
  localparam int CLOSE_EDGES = 4;             // clk edges a port may stay open after rst_n falls
  localparam int OPEN_EDGES = 2;              // clk edges the ports stay closed after rst_n rises
  localparam int STALL_LIMIT = 50000;         // clk cycles without progress
  localparam int THROTTLE_FRAMES = 8;
  localparam int UNDEFINED_TAIL_BYTES = 8192;
  localparam int ENTRY_MARGIN = 128;          // clk cycles a status entry may come before its packet ends
  localparam int SNAPSHOT_TRIES = 150;
  localparam int SEQUENCE_LINES = 8192;

  // REGISTER MAP
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONFIG = 12'h004;
  localparam logic [11:0] REG_CTRL = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_FIFO_DATA = 12'h010;
  localparam logic [11:0] REG_SNAPSHOT = 12'h014;
  localparam logic [11:0] REG_FRAMES_DECODED = 12'h020;
  localparam logic [11:0] REG_FRAMES_CHECKSUM = 12'h024;
  localparam logic [11:0] REG_FRAMES_CORRUPT = 12'h028;
  localparam logic [11:0] REG_FRAMES_TRUNCATED = 12'h02C;
  localparam logic [11:0] REG_FRAMES_PASSED = 12'h030;
  localparam logic [11:0] REG_CHECKER_BYTES = 12'h034;
  localparam logic [11:0] REG_CHECKER_CYCLES = 12'h038;
  localparam logic [11:0] REG_LANE_UNITS = 12'h100;
  localparam logic [11:0] REG_LANE_HUF_LOOKUPS = 12'h104;
  localparam logic [11:0] REG_LANE_HUF_CYCLES = 12'h108;
  localparam logic [11:0] REG_LANE_EXEC_CYCLES = 12'h10C;
  localparam logic [11:0] LANE_STRIDE = 12'h020;

  localparam logic [31:0] ID_VALUE = 32'h5A44_4543;
  localparam logic [31:0] CONFIG_VALUE = 32'h0000_0806;

  // STATUS REGISTER BITS
  localparam int FIFO_NOT_EMPTY = 0;
  localparam int FIFO_OVERFLOW = 1;
  localparam int SNAPSHOT_BUSY = 2;

  // DUT PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reset_acted = 1'b0;
  logic         apb_pclk = 1'b0;
  logic         apb_presetn = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic [15:0]  s_axis_tkeep = '0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic [15:0]  m_axis_tkeep;
  logic [1:0]   m_axis_tuser;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [27:0]  scan_in = '0;
  logic [27:0]  scan_out;

  zdec dut (.*);

  zdec_tb_stream_check u_output_check (
    .clk    (clk),
    .active (rst_n),
    .tdata  (m_axis_tdata),
    .tkeep  (m_axis_tkeep),
    .tuser  (m_axis_tuser),
    .tlast  (m_axis_tlast),
    .tvalid (m_axis_tvalid),
    .tready (m_axis_tready)
  );

  // VECTORS
  logic [159:0] in_mem [LINES];
  logic [159:0] out_mem [LINES];
  logic [63:0]  status_mem [ENTRIES];
  logic [63:0]  counts_mem [16];
  logic [63:0]  sequence_mem [SEQUENCE_LINES];
  int           in_first [2] = '{0, 0};
  int           in_end [2] = '{0, 0};
  int           out_first [2] = '{0, 0};
  int           out_end [2] = '{0, 0};
  int           status_first [2] = '{0, 0};
  int           status_end [2] = '{0, 0};
  string        case_name [2] = '{"", ""};

  // RUN STATE
  string     test = "";
  real       period_ns = 1.176;
  bit        failed = 1'b0;
  longint    cycle = 0;
  longint    cycle_limit = 0;
  longint    last_progress = 0;
  int unsigned random_state = 32'h1234_5678;

  // RESET WINDOW
  int        low_edges = 0;
  int        high_edges = 0;
  bit        closed = 1'b0;
  bit        switch_on_release = 1'b0;
  longint    core_release_cycle = 0;

  // INPUT DRIVER
  bit        in_run = 1'b0;
  bit        in_gaps = 1'b0;
  int        in_next = 0;
  int        in_stop = 0;
  int        in_wait = 0;

  // OUTPUT CHECKER
  int        segment = 0;
  int        out_next = 0;
  int        out_stop = 0;
  bit        out_skip = 1'b0;
  int        tail_bytes = 0;
  int        packet_bytes = 0;
  int        packet_beat = 0;
  int        packets_done = 0;
  bit        ready_random = 1'b0;
  bit        throttle = 1'b0;
  int        stall_left = 0;
  int        packet_length [ENTRIES];
  longint    packet_end_cycle [ENTRIES];
  longint    decoded_first = -1;
  longint    decoded_last = -1;
  longint    decoded_bytes = 0;

  // STATUS READER
  int        entries_taken = 0;
  bit        entries_skip_allowed = 1'b0;
  int        entry_value [ENTRIES];
  bit        entry_seen [ENTRIES];
  bit        irq_must_be_low = 1'b0;
  int        apb_low_edges = 0;

  // REPORTING
  function automatic void fail(string reason);
    if (!failed)
      $display("BENCH FAIL %s (clk cycle %0d, %0t ps)", reason, cycle, $realtime);
    failed = 1'b1;
    $finish;
  endfunction

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic [127:0] byte_mask(logic [15:0] keep);
    logic [127:0] mask;
    for (int i = 0; i < 16; i++)
      mask[8 * i +: 8] = {8{keep[i]}};
    return mask;
  endfunction

  function automatic logic contiguous(logic [15:0] keep);
    return ((keep + 16'd1) & keep) == 16'd0;
  endfunction

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The APB clock period is not a multiple of the clk period, so its edges
  // fall at a different clk phase in every cycle.
  initial begin
    #3.3;
    forever #5.0 apb_pclk = ~apb_pclk;
  end

  // VECTOR LOADING
  function automatic string case_file(string name, string kind);
    return $sformatf("tests/cases/%s_%s.hex", name, kind);
  endfunction

  function automatic void require_file(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      fail($sformatf("cannot read %s", path));
    else
      $fclose(fd);
  endfunction

  function automatic int count_in(int first);
    int n = 0;
    while (first + n < LINES && in_mem[first + n] != '1)
      n++;
    if (first + n == LINES)
      fail("input vectors do not fit the bench arrays");
    return n;
  endfunction

  function automatic int count_out(int first);
    int n = 0;
    while (first + n < LINES && out_mem[first + n] != '1)
      n++;
    if (first + n == LINES)
      fail("output vectors do not fit the bench arrays");
    return n;
  endfunction

  function automatic int count_status(int first);
    int n = 0;
    while (first + n < ENTRIES && status_mem[first + n] != '1)
      n++;
    if (first + n == ENTRIES)
      fail("status vectors do not fit the bench arrays");
    return n;
  endfunction

  task automatic load_segment(int index, string name);
    int packets;
    logic [159:0] line;

    require_file(case_file(name, "in"));
    require_file(case_file(name, "out"));
    require_file(case_file(name, "status"));
    require_file(case_file(name, "counts"));
    if (failed)
      return;
    in_first[index] = (index == 0) ? 0 : in_end[0];
    out_first[index] = (index == 0) ? 0 : out_end[0];
    status_first[index] = (index == 0) ? 0 : status_end[0];
    case_name[index] = name;
    $readmemh(case_file(name, "in"), in_mem, in_first[index]);
    $readmemh(case_file(name, "out"), out_mem, out_first[index]);
    $readmemh(case_file(name, "status"), status_mem, status_first[index]);
    in_end[index] = in_first[index] + count_in(in_first[index]);
    out_end[index] = out_first[index] + count_out(out_first[index]);
    status_end[index] = status_first[index] + count_status(status_first[index]);
    $readmemh(case_file(name, "counts"), counts_mem, 8 * index);

    // vector sanity
    if (in_end[index] == in_first[index] || status_end[index] == status_first[index])
      fail($sformatf("case %s has no input beats or no frames", name));
    for (int i = in_first[index]; i < in_end[index]; i++) begin
      line = in_mem[i];
      if (line[151:145] != 0 || line[143:128] == 0 || !contiguous(line[143:128])
          || (!line[144] && line[143:128] != 16'hFFFF))
        fail($sformatf("bad line %0d in %s", i - in_first[index], case_file(name, "in")));
    end
    if (!in_mem[in_end[index] - 1][144])
      fail($sformatf("%s does not end with tlast", case_file(name, "in")));
    packets = 0;
    for (int i = out_first[index]; i < out_end[index]; i++) begin
      line = out_mem[i];
      if (line[159:149] != 0 || line[145] || !contiguous(line[143:128]) || (line[148] && line[144]))
        fail($sformatf("bad line %0d in %s", i - out_first[index], case_file(name, "out")));
      if (line[144] || line[148])
        packets++;
    end
    if (packets != status_end[index] - status_first[index])
      fail($sformatf("%s has %0d packets for %0d status entries", name, packets,
                     status_end[index] - status_first[index]));
    cycle_limit = 200000 + 32 * longint'(in_end[index] + out_end[index]);
    $display("case %s: %0d input beats, %0d output beats, %0d frames", name, in_end[index] - in_first[index],
             out_end[index] - out_first[index], status_end[index] - status_first[index]);
  endtask

  // CLK SIDE
  function automatic void end_packet();
    int index;
    index = status_first[segment] + packets_done;
    packet_length[index] = packet_bytes;
    packet_end_cycle[index] = cycle;
    packets_done++;
    packet_bytes = 0;
    packet_beat = 0;
    out_skip = 1'b0;
  endfunction

  function automatic string where();
    return $sformatf("%s packet %0d beat %0d", case_name[segment], packets_done, packet_beat - 1);
  endfunction

  function automatic void check_output_beat();
    logic [159:0] line;
    logic [127:0] mask;
    int bytes;
    int guaranteed;

    bytes = $countones(m_axis_tkeep);
    last_progress = cycle;
    if (m_axis_tuser == PKT_DECODED) begin
      if (decoded_first < 0)
        decoded_first = cycle;
      decoded_last = cycle;
      decoded_bytes += bytes;
    end
    packet_bytes += bytes;
    packet_beat++;

    // undefined tail of a corrupt frame
    if (out_skip) begin
      tail_bytes += bytes;
      if (tail_bytes > UNDEFINED_TAIL_BYTES)
        fail($sformatf("%s: more than %0d bytes after the last good byte", where(), UNDEFINED_TAIL_BYTES));
      if (m_axis_tlast)
        end_packet();
      return;
    end

    if (out_next >= out_stop)
      fail($sformatf("%s: output beat after the last expected packet", where()));
    line = out_mem[out_next];
    if (m_axis_tuser != line[147:146])
      fail($sformatf("%s: tuser %0d, expected %0d", where(), m_axis_tuser, line[147:146]));

    // last guaranteed beat of a corrupt frame
    if (line[148]) begin
      guaranteed = $countones(line[143:128]);
      mask = byte_mask(line[143:128]);
      if (bytes < guaranteed)
        fail($sformatf("%s: %0d bytes, expected at least %0d", where(), bytes, guaranteed));
      if (((m_axis_tdata ^ line[127:0]) & mask) != 0)
        fail($sformatf("%s: data %032h, expected %032h under tkeep %04h", where(), m_axis_tdata,
                       line[127:0], line[143:128]));
      out_next++;
      tail_bytes = bytes - guaranteed;
      if (m_axis_tlast)
        end_packet();
      else
        out_skip = 1'b1;
      return;
    end

    mask = byte_mask(line[143:128]);
    if (m_axis_tkeep != line[143:128])
      fail($sformatf("%s: tkeep %04h, expected %04h", where(), m_axis_tkeep, line[143:128]));
    if (m_axis_tlast != line[144])
      fail($sformatf("%s: tlast %0d, expected %0d", where(), m_axis_tlast, line[144]));
    if (((m_axis_tdata ^ line[127:0]) & mask) != 0)
      fail($sformatf("%s: data %032h, expected %032h", where(), m_axis_tdata, line[127:0]));
    out_next++;
    if (m_axis_tlast)
      end_packet();
  endfunction

  function automatic void drive_input();
    logic [159:0] line;
    line = in_mem[in_next];
    s_axis_tdata <= line[127:0];
    s_axis_tkeep <= line[143:128];
    s_axis_tlast <= line[144];
    s_axis_tvalid <= 1'b1;
  endfunction

  function automatic int idle_before(int index);
    int idle;
    idle = int'(in_mem[index][159:152]);
    if (in_gaps && next_random() % 4 == 0)
      idle += int'(next_random() % 4);
    return idle;
  endfunction

  function automatic void start_segment_outputs(int index);
    segment = index;
    out_next = out_first[index];
    out_stop = out_end[index];
    out_skip = 1'b0;
    packet_bytes = 0;
    packet_beat = 0;
    packets_done = 0;
  endfunction

  always @(posedge clk) begin
    bit ready;
    bit switched;

    cycle++;
    if (cycle > cycle_limit && cycle_limit > 0)
      fail("run exceeded its cycle limit");
    if (cycle - last_progress > STALL_LIMIT)
      fail($sformatf("no progress for %0d cycles", STALL_LIMIT));

    // RESET WINDOW
    if (!rst_n) begin
      low_edges++;
      high_edges = 0;
    end else begin
      high_edges++;
    end
    closed = (!rst_n && low_edges > CLOSE_EDGES) || (rst_n && high_edges <= OPEN_EDGES);
    if (closed && s_axis_tready)
      fail("s_axis_tready high while the core is in reset");
    if (closed && m_axis_tvalid)
      fail("m_axis_tvalid high while the core is in reset");
    switched = 1'b0;
    if (rst_n && high_edges == 1) begin
      low_edges = 0;
      core_release_cycle = cycle;
      if (switch_on_release) begin
        switch_on_release = 1'b0;
        switched = 1'b1;
        start_segment_outputs(1);
        in_next = in_first[1];
        in_stop = in_end[1];
        in_wait = 0;
      end
    end

    // INPUT STREAM
    if (s_axis_tvalid && s_axis_tready) begin
      in_next++;
      last_progress = cycle;
      if (in_next < in_stop)
        in_wait = idle_before(in_next);
    end
    if (switched || !(s_axis_tvalid && !s_axis_tready)) begin
      if (in_run && in_next < in_stop && in_wait == 0) begin
        drive_input();
      end else begin
        s_axis_tvalid <= 1'b0;
        if (in_wait > 0)
          in_wait--;
      end
    end

    // OUTPUT STREAM
    // Outputs are judged only once the first reset has closed the ports,
    // because a netlist powers up in any state.
    if (!rst_n && low_edges > CLOSE_EDGES)
      reset_acted = 1'b1;
    if (reset_acted && m_axis_tvalid && m_axis_tready)
      check_output_beat();

    ready = 1'b1;
    if (ready_random) begin
      if (stall_left > 0) begin
        stall_left--;
        ready = 1'b0;
      end else if (next_random() % 128 == 0) begin
        stall_left = 20 + int'(next_random() % 60);
        ready = 1'b0;
      end else begin
        ready = (next_random() % 8) < 5;
      end
    end
    if (throttle && packets_done - entries_taken >= THROTTLE_FRAMES)
      ready = 1'b0;
    m_axis_tready <= ready;
  end

  // PCLK SIDE
  always @(posedge apb_pclk) begin
    if (!apb_presetn)
      apb_low_edges++;
    else
      apb_low_edges = 0;
    if (apb_low_edges > CLOSE_EDGES && apb_pready)
      fail("apb_pready high while the APB logic is in reset");
    if (irq_must_be_low && irq)
      fail("irq high with IRQ_EN clear");
  end

  // APB REQUESTER
  // The requester drives and samples at falling pclk edges, half a cycle
  // away from the edges at which the engine samples, so that the order in
  // which the simulator resumes processes at an edge cannot matter.
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            input int wait_limit, output logic [31:0] read_data, output logic error);
    int waits;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    waits = 0;
    while (!apb_pready) begin
      waits++;
      if (waits > wait_limit)
        fail($sformatf("APB access to 0x%03h not completed after %0d wait states", address, wait_limit));
      @(negedge apb_pclk);
    end
    if (wait_limit == 1 && waits != 1)
      fail($sformatf("APB access to 0x%03h took %0d wait states, expected 1", address, waits));
    read_data = apb_prdata;
    error = apb_pslverr;
    @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] read_data);
    logic error;
    apb_access(1'b0, address, '0, 1, read_data, error);
    if (error)
      fail($sformatf("pslverr on a read of 0x%03h", address));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    apb_access(1'b1, address, data, 1, unused, error);
    if (error)
      fail($sformatf("pslverr on a write of 0x%03h", address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask,
                                 input logic [31:0] value, input string name);
    logic [31:0] read_data;
    apb_read(address, read_data);
    if ((read_data & mask) != (value & mask))
      fail($sformatf("%s reads 0x%08h, expected 0x%08h under mask 0x%08h", name, read_data, value, mask));
  endtask

  // STATUS ENTRIES
  function automatic bit entry_matches(int index, logic [31:0] entry);
    return ((entry ^ status_mem[index][31:0]) & status_mem[index][63:32]) == 0;
  endfunction

  function automatic void take_entry(logic [31:0] entry);
    int base;
    int count;
    int index;
    base = status_first[segment];
    count = status_end[segment] - base;
    if (entries_taken >= count)
      fail($sformatf("status entry 0x%08h read after all %0d frames of %s", entry, count, case_name[segment]));
    index = base + entries_taken;
    if (entries_skip_allowed) begin
      while (index < base + count && !entry_matches(index, entry))
        index++;
      if (index == base + count)
        fail($sformatf("status entry 0x%08h matches no remaining frame of %s", entry, case_name[segment]));
    end else if (!entry_matches(index, entry)) begin
      fail($sformatf("%s frame %0d: status 0x%08h, expected 0x%08h under mask 0x%08h", case_name[segment],
                     index - base, entry, status_mem[index][31:0], status_mem[index][63:32]));
    end
    entry_value[index] = entry;
    entry_seen[index] = 1'b1;
    entries_taken = index - base + 1;
    last_progress = cycle;
  endfunction

  // Reads what the FIFO holds now. The count is taken once, so an entry
  // that arrives during the reads waits for the next poll.
  task automatic poll_status();
    logic [31:0] status;
    logic [31:0] entry;
    int count;
    apb_read(REG_STATUS, status);
    count = int'(status[12:8]);
    if (status[FIFO_OVERFLOW])
      fail("FIFO_OVERFLOW set while the status FIFO was being read");
    if (count > FIFO_DEPTH)
      fail($sformatf("FIFO_COUNT %0d", count));
    if (status[FIFO_NOT_EMPTY] != (count != 0))
      fail($sformatf("FIFO_NOT_EMPTY %0d with FIFO_COUNT %0d", status[FIFO_NOT_EMPTY], count));
    for (int i = 0; i < count; i++) begin
      apb_read(REG_FIFO_DATA, entry);
      take_entry(entry);
    end
  endtask

  // The input stops at its middle until the first output beat, so that a
  // reset finds beats waiting on both streams. The status FIFO is read only
  // when the output is held for it.
  task automatic wait_mid_traffic(int index);
    int waited;
    in_stop = in_first[index] + (in_end[index] - in_first[index]) / 2;
    waited = 0;
    while (in_next < in_stop || (out_next == out_first[index] && waited < STALL_LIMIT / 2)) begin
      if (packets_done - entries_taken >= THROTTLE_FRAMES) begin
        @(negedge apb_pclk);
        poll_status();
      end else begin
        @(negedge clk);
        waited++;
      end
    end
    in_stop = in_end[index];
    wait_clk(8);
    @(negedge apb_pclk);
  endtask

  function automatic bit stream_done(int index);
    return in_next >= in_end[index] && out_next >= out_end[index] && !out_skip;
  endfunction

  // Every status entry must give the length of the packet seen for its frame.
  function automatic void check_entry_lengths(int index);
    for (int k = status_first[index]; k < status_end[index]; k++)
      if (entry_seen[k] && packet_end_cycle[k] > 0 && entry_value[k][19:0] != 20'(packet_length[k]))
        fail($sformatf("%s frame %0d: status length %0d, packet held %0d bytes", case_name[index],
                       k - status_first[index], entry_value[k][19:0], packet_length[k]));
  endfunction

  function automatic int count_seen(int index);
    int n = 0;
    for (int k = status_first[index]; k < status_end[index]; k++)
      n += int'(entry_seen[k]);
    return n;
  endfunction

  task automatic wait_pclk(int cycles);
    repeat (cycles) @(negedge apb_pclk);
  endtask

  task automatic wait_clk(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic expect_fifo_empty(bit overflow);
    logic [31:0] status;
    logic [31:0] entry;
    apb_read(REG_STATUS, status);
    if (status[FIFO_NOT_EMPTY] || status[12:8] != 0) begin
      apb_read(REG_FIFO_DATA, entry);
      fail($sformatf("status FIFO not empty after the last frame (STATUS 0x%08h, oldest entry 0x%08h)", status,
                     entry));
    end
    if (status[FIFO_OVERFLOW] != overflow)
      fail($sformatf("FIFO_OVERFLOW %0d, expected %0d", status[FIFO_OVERFLOW], overflow));
    expect_register(REG_FIFO_DATA, '1, '0, "FIFO_DATA of an empty FIFO");
    expect_register(REG_STATUS, 32'h0000_1F01, '0, "STATUS after a read of an empty FIFO");
  endtask

  // COUNTERS
  task automatic take_snapshot();
    logic [31:0] status;
    int polls;
    apb_write(REG_SNAPSHOT, 32'h1);
    apb_read(REG_STATUS, status);
    if (!status[SNAPSHOT_BUSY])
      fail("SNAPSHOT_BUSY not set after a SNAPSHOT write");
    polls = 0;
    while (status[SNAPSHOT_BUSY]) begin
      polls++;
      if (polls > 64)
        fail("SNAPSHOT_BUSY stuck");
      apb_read(REG_STATUS, status);
    end
  endtask

  // The frame counters reach their totals only when the last status entry
  // has been made, and that may lag the output.
  task automatic wait_frames_counted(int index);
    logic [31:0] value;
    longint total;
    int tries;
    total = 0;
    tries = 0;
    do begin
      tries++;
      if (tries > SNAPSHOT_TRIES)
        fail($sformatf("frame counters stop at %0d of %0d frames", total, status_end[index] - status_first[index]));
      take_snapshot();
      total = 0;
      for (logic [11:0] address = REG_FRAMES_DECODED; address <= REG_FRAMES_PASSED; address += 12'h4) begin
        apb_read(address, value);
        total += longint'(value);
      end
    end while (total < status_end[index] - status_first[index]);
  endtask

  task automatic read_counter(input logic [11:0] address, output longint value);
    logic [31:0] read_data;
    apb_read(address, read_data);
    value = longint'(read_data);
  endtask

  task automatic expect_counter(input logic [11:0] address, input longint value, input string name);
    longint read_value;
    read_counter(address, read_value);
    if (read_value != (value & 64'hFFFF_FFFF))
      fail($sformatf("%s is %0d, expected %0d", name, read_value, value));
  endtask

  longint checker_bytes = 0;
  longint checker_cycles = 0;
  longint lane_units [LANES];
  longint lane_lookups [LANES];
  longint lane_huf_cycles [LANES];
  longint lane_exec_cycles [LANES];

  // The counters cover everything since the last core reset.
  task automatic check_counters(int index, longint cycles_since_reset);
    int codes [16] = '{default: 0};
    bit codes_known;
    bit exact;
    logic [63:0] word;

    wait_frames_counted(index);
    codes_known = 1'b1;
    for (int k = status_first[index]; k < status_end[index]; k++) begin
      if (status_mem[k][63:60] != 4'hF || status_mem[k][31:28] > 6)
        codes_known = 1'b0;
      else
        codes[int'(status_mem[k][31:28])]++;
    end
    if (codes_known) begin
      expect_counter(REG_FRAMES_DECODED, codes[STATUS_OK], "FRAMES_DECODED");
      expect_counter(REG_FRAMES_CHECKSUM, codes[STATUS_CHECKSUM], "FRAMES_CHECKSUM");
      expect_counter(REG_FRAMES_CORRUPT, codes[STATUS_CORRUPT], "FRAMES_CORRUPT");
      expect_counter(REG_FRAMES_TRUNCATED, codes[STATUS_TRUNCATED], "FRAMES_TRUNCATED");
      expect_counter(REG_FRAMES_PASSED, codes[STATUS_SKIPPABLE] + codes[STATUS_SOFTWARE] + codes[STATUS_UNKNOWN],
                     "FRAMES_PASSED");
    end else begin
      $display("note: status codes of %s are masked, frame counters not compared", case_name[index]);
    end

    read_counter(REG_CHECKER_BYTES, checker_bytes);
    read_counter(REG_CHECKER_CYCLES, checker_cycles);
    if (checker_bytes > 8 * checker_cycles)
      fail($sformatf("CHECKER_BYTES %0d in %0d CHECKER_CYCLES is above 8 bytes a cycle", checker_bytes,
                     checker_cycles));
    if (checker_cycles > cycles_since_reset)
      fail($sformatf("CHECKER_CYCLES %0d exceeds the %0d cycles since reset", checker_cycles, cycles_since_reset));
    for (int n = 0; n < LANES; n++) begin
      read_counter(REG_LANE_UNITS + LANE_STRIDE * 12'(n), lane_units[n]);
      read_counter(REG_LANE_HUF_LOOKUPS + LANE_STRIDE * 12'(n), lane_lookups[n]);
      read_counter(REG_LANE_HUF_CYCLES + LANE_STRIDE * 12'(n), lane_huf_cycles[n]);
      read_counter(REG_LANE_EXEC_CYCLES + LANE_STRIDE * 12'(n), lane_exec_cycles[n]);
      if (lane_huf_cycles[n] > cycles_since_reset || lane_exec_cycles[n] > cycles_since_reset)
        fail($sformatf("lane %0d counts more busy cycles than have passed", n));
    end

    exact = counts_mem[8 * index + 7][63:32] == 32'hFFFF_FFFF;
    if (!exact) begin
      $display("note: counts of %s are not exact, lane and checker counts not compared", case_name[index]);
      return;
    end
    word = counts_mem[8 * index + 6];
    if (checker_bytes != longint'(word[63:32]))
      fail($sformatf("CHECKER_BYTES %0d, expected %0d", checker_bytes, word[63:32]));
    if (longint'(word[31:0]) != status_end[index] - status_first[index])
      fail($sformatf("counts of %s give %0d frames, status vectors %0d", case_name[index], word[31:0],
                     status_end[index] - status_first[index]));
    for (int n = 0; n < LANES; n++) begin
      word = counts_mem[8 * index + n];
      if (lane_units[n] != longint'(word[63:32]))
        fail($sformatf("LANE_UNITS of lane %0d is %0d, expected %0d", n, lane_units[n], word[63:32]));
      if (lane_lookups[n] != longint'(word[31:0]))
        fail($sformatf("LANE_HUF_LOOKUPS of lane %0d is %0d, expected %0d", n, lane_lookups[n], word[31:0]));
    end
  endtask

  // FIGURES
  task automatic report_rate(string figure);
    real checker_rate;
    real own_rate;
    if (checker_cycles == 0 || decoded_first < 0)
      fail($sformatf("no decoded data for %s", figure));
    checker_rate = real'(checker_bytes) / real'(checker_cycles);
    own_rate = real'(decoded_bytes) / real'(decoded_last - decoded_first + 1);
    $display("checker %0d bytes in %0d cycles, output %0d decoded bytes in %0d cycles", checker_bytes,
             checker_cycles, decoded_bytes, decoded_last - decoded_first + 1);
    $display("FIGURE %s %0.3f", figure, checker_rate);
    if (checker_rate > 1.05 * own_rate || checker_rate < 0.95 * own_rate)
      fail($sformatf("checker rate %0.3f differs from the output rate %0.3f by more than 5%%", checker_rate,
                     own_rate));
  endtask

  task automatic report_huffman();
    real lowest;
    bit any;
    lowest = 0.0;
    any = 1'b0;
    for (int n = 0; n < LANES; n++) begin
      if (lane_huf_cycles[n] > 0) begin
        real rate;
        rate = real'(lane_lookups[n]) / real'(lane_huf_cycles[n]);
        $display("lane %0d: %0d Huffman lookups in %0d cycles", n, lane_lookups[n], lane_huf_cycles[n]);
        if (!any || rate < lowest)
          lowest = rate;
        any = 1'b1;
      end
    end
    if (!any)
      fail("no lane decoded four-stream literals");
    $display("FIGURE huffman_lookups_per_cycle %0.3f", lowest);
  endtask

  // PHASE 4 BOUND
  // A unit may take ALLOWANCE_CYCLES more than the model. The executor starts no earlier than the sequences decoder,
  // whose first record came 383 cycles after its start with predefined tables in simulation of the frozen RTL, and a
  // block spends 16 cycles in the executor's start, flush and front end.
  localparam int DECODE_CYCLES = 2;           // cycles a sequence
  localparam int QUEUE_COMMANDS = 7;          // decoded sequences queued ahead of the one executed
  localparam longint ALLOWANCE_CYCLES = 383 + 16;

  // The lanes are one design and run units of like structure, so their cycles beyond the model must agree. They
  // differ by 9 cycles a unit in exec_queue and exec_queue_long, and an executor whose queue holds one command fewer
  // adds about 240 cycles a unit in exec_queue.
  localparam real EXCESS_TOLERANCE_CYCLES = 40.0;   // cycles a unit above the lowest lane

  function automatic longint command_cycles(longint bytes);
    return bytes > 8 ? (bytes + 7) / 8 : 1;
  endfunction

  // The decoder gives a record DECODE_CYCLES after the one before and holds it while QUEUE_COMMANDS records wait. A
  // record leaves the queue when the executor starts it, and a command takes a cycle for every 8 bytes.
  function automatic longint phase4_cycles(int first, int count, longint trailing);
    longint started [QUEUE_COMMANDS];
    longint delivered;
    longint finished;
    delivered = -DECODE_CYCLES;
    finished = 0;
    for (int k = 0; k < count; k++) begin
      logic [63:0] line;
      longint begin_cycle;
      line = sequence_mem[first + k];
      delivered += DECODE_CYCLES;
      if (k >= QUEUE_COMMANDS && started[k % QUEUE_COMMANDS] > delivered)
        delivered = started[k % QUEUE_COMMANDS];
      begin_cycle = delivered > finished ? delivered : finished;
      started[k % QUEUE_COMMANDS] = begin_cycle;
      finished = begin_cycle + command_cycles(longint'(line[31:16]) + longint'(line[15:0]));
    end
    return finished + command_cycles(trailing);
  endfunction

  task automatic check_exec_cycles(string name);
    longint bound [LANES] = '{default: 0};
    longint model [LANES] = '{default: 0};
    int units [LANES] = '{default: 0};
    real excess [LANES] = '{default: 0.0};
    int line_index;
    real highest;
    real lowest_excess;
    real highest_excess;
    bit any;
    logic [63:0] line;

    require_file(case_file(name, "seq"));
    if (failed)
      return;
    $readmemh(case_file(name, "seq"), sequence_mem);
    line_index = 0;
    while (line_index < SEQUENCE_LINES && sequence_mem[line_index] != '1) begin
      int lane;
      int count;
      longint cycles;
      line = sequence_mem[line_index];
      if (line[63:60] != 4'h1 || int'(line[59:56]) >= LANES)
        fail($sformatf("bad head line %0d in %s", line_index, case_file(name, "seq")));
      lane = int'(line[59:56]);
      count = int'(line[31:0]);
      if (line_index + 1 + count > SEQUENCE_LINES)
        fail($sformatf("%s does not fit the bench array", case_file(name, "seq")));
      cycles = phase4_cycles(line_index + 1, count, longint'(line[55:32]));
      model[lane] += cycles;
      bound[lane] += cycles + ALLOWANCE_CYCLES;
      units[lane]++;
      line_index += 1 + count;
    end

    highest = 0.0;
    lowest_excess = 0.0;
    highest_excess = 0.0;
    any = 1'b0;
    for (int n = 0; n < LANES; n++) begin
      if (units[n] != lane_units[n])
        fail($sformatf("%s lists %0d units of lane %0d, LANE_UNITS is %0d", case_file(name, "seq"), units[n], n,
                       lane_units[n]));
      if (units[n] == 0)
        continue;
      excess[n] = real'(lane_exec_cycles[n] - model[n]) / real'(units[n]);
      if (!any || excess[n] < lowest_excess)
        lowest_excess = excess[n];
      if (!any || excess[n] > highest_excess)
        highest_excess = excess[n];
      any = 1'b1;
      $display("lane %0d: %0d units, LANE_EXEC_CYCLES %0d, bound %0d (model %0d), excess %0.1f a unit", n, units[n],
               lane_exec_cycles[n], bound[n], model[n], excess[n]);
      if (real'(lane_exec_cycles[n]) / real'(bound[n]) > highest)
        highest = real'(lane_exec_cycles[n]) / real'(bound[n]);
      if (lane_exec_cycles[n] > bound[n])
        fail($sformatf("LANE_EXEC_CYCLES of lane %0d is %0d, above the bound of %0d", n, lane_exec_cycles[n],
                       bound[n]));
    end
    $display("FIGURE exec_queue_cycles_of_bound %0.3f", highest);

    // excess agreement between lanes
    $display("FIGURE exec_queue_excess_spread %0.1f", highest_excess - lowest_excess);
    for (int n = 0; n < LANES; n++) begin
      if (units[n] > 0 && excess[n] > lowest_excess + EXCESS_TOLERANCE_CYCLES)
        fail($sformatf("lane %0d is %0.1f cycles a unit beyond the model, over %0.1f above the lowest lane (%0.1f)",
                       n, excess[n], EXCESS_TOLERANCE_CYCLES, lowest_excess));
    end
  endtask

  // RESETS
  // Resets are driven at falling edges of their own clock.
  task automatic release_resets();
    wait_pclk(RESET_PCLK_CYCLES);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
    wait_pclk(4);
  endtask

  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    wait_pclk(RESET_PCLK_CYCLES);
    @(negedge clk);
    rst_n = 1'b1;
    wait_clk(2);
    @(negedge apb_pclk);
  endtask

  // STREAMS
  task automatic start_stream(int index);
    @(posedge clk);
    start_segment_outputs(index);
    in_next = in_first[index];
    in_stop = in_end[index];
    in_wait = idle_before(in_next);
    in_run = 1'b1;
    last_progress = cycle;
    @(negedge apb_pclk);
  endtask

  task automatic finish_stream(int index, bit overflow);
    wait_clk(64);
    @(negedge apb_pclk);
    expect_fifo_empty(overflow);
    check_entry_lengths(index);
  endtask

  task automatic read_until_done(int index);
    while (!(stream_done(index) && entries_taken == status_end[index] - status_first[index]))
      poll_status();
  endtask

  // RUNS
  task automatic run_plain();
    load_segment(0, test);
    release_resets();
    irq_must_be_low = 1'b1;
    throttle = 1'b1;
    start_stream(0);
    read_until_done(0);
    finish_stream(0, 1'b0);
    check_counters(0, cycle - core_release_cycle);
    if (test == "workload") begin
      report_rate("checker_bytes_per_cycle");
      report_huffman();
    end
    if (test == "long_frame")
      report_rate("long_frame_bytes_per_cycle");
    if (test == "exec_queue" || test == "exec_queue_long")
      check_exec_cycles(test);
  endtask

  task automatic run_reset_core();
    load_segment(0, "a");
    load_segment(1, "b");
    release_resets();
    irq_must_be_low = 1'b1;
    throttle = 1'b1;
    start_stream(0);
    wait_mid_traffic(0);
    if (stream_done(0))
      fail("stream a ended before the core reset");

    $display("core reset after %0d of %0d input beats and %0d of %0d output beats of a", in_next - in_first[0],
             in_end[0] - in_first[0], out_next - out_first[0], out_end[0] - out_first[0]);
    switch_on_release = 1'b1;
    core_reset();
    entries_taken = 0;
    read_until_done(1);
    finish_stream(1, 1'b0);
    check_entry_lengths(0);
    check_counters(1, cycle - core_release_cycle);
  endtask

  task automatic run_reset_apb();
    longint release_cycle;
    int last;
    logic [31:0] read_data;
    logic error;

    load_segment(0, "a");
    release_resets();
    throttle = 1'b1;
    apb_write(REG_CTRL, 32'h1);
    start_stream(0);
    wait_mid_traffic(0);
    if (stream_done(0))
      fail("stream a ended before the APB reset");

    $display("APB reset after %0d of %0d input beats, %0d of %0d output beats and %0d status entries",
             in_next - in_first[0], in_end[0] - in_first[0], out_next - out_first[0], out_end[0] - out_first[0],
             entries_taken);
    apb_presetn = 1'b0;
    wait_pclk(RESET_PCLK_CYCLES);
    apb_presetn = 1'b1;
    release_cycle = cycle;
    apb_access(1'b0, REG_CTRL, '0, 8, read_data, error);
    if (error || read_data[0])
      fail($sformatf("first access after the APB reset: CTRL 0x%08h, pslverr %0d", read_data, error));
    irq_must_be_low = 1'b1;

    // Entries come in frame order, so once the last frame has its entry no
    // dropped one can follow. The status may lag the output by many frames.
    entries_skip_allowed = 1'b1;
    last = status_end[0] - 1;
    while (!stream_done(0))
      poll_status();
    if (packet_end_cycle[last] <= release_cycle + ENTRY_MARGIN)
      fail("stream a ended too early to show the APB reset");
    while (!entry_seen[last])
      poll_status();
    finish_stream(0, 1'b0);
    for (int k = status_first[0]; k < status_end[0]; k++)
      if (!entry_seen[k] && packet_end_cycle[k] > release_cycle + ENTRY_MARGIN)
        fail($sformatf("a frame %0d ended after the APB reset but has no status entry", k));
    $display("%0d of %0d status entries read", count_seen(0), status_end[0] - status_first[0]);
    check_counters(0, cycle - core_release_cycle);
  endtask

  task automatic read_retained_entries(int index, bit overflow);
    logic [31:0] status;
    logic [31:0] entry;
    int frames;
    int retained;

    frames = status_end[index] - status_first[index];
    retained = frames < FIFO_DEPTH ? frames : FIFO_DEPTH;
    apb_read(REG_STATUS, status);
    if (status[FIFO_OVERFLOW] != overflow)
      fail($sformatf("FIFO_OVERFLOW %0d after %0d frames, expected %0d", status[FIFO_OVERFLOW], frames, overflow));
    if (status[12:8] != 5'(retained) || !status[FIFO_NOT_EMPTY])
      fail($sformatf("FIFO_COUNT %0d after %0d frames, expected %0d", status[12:8], frames, retained));
    for (int i = 0; i < retained; i++) begin
      apb_read(REG_FIFO_DATA, entry);
      take_entry(entry);
    end
  endtask

  task automatic load_overflow_case();
    load_segment(0, "formats");
    if (status_end[0] <= FIFO_DEPTH)
      fail($sformatf("formats has %0d frames, too few to overflow the status FIFO", status_end[0]));
  endtask

  task automatic run_backpressure();
    load_overflow_case();
    release_resets();
    irq_must_be_low = 1'b1;
    ready_random = 1'b1;
    in_gaps = 1'b1;
    start_stream(0);
    while (!stream_done(0))
      @(negedge apb_pclk);
    ready_random = 1'b0;
    wait_frames_counted(0);
    read_retained_entries(0, 1'b1);
    finish_stream(0, 1'b1);
    apb_write(REG_STATUS, 32'h2);
    expect_register(REG_STATUS, 32'h0000_1F03, '0, "STATUS after the FIFO_OVERFLOW write");
    check_counters(0, cycle - core_release_cycle);
  endtask

  task automatic run_registers();
    logic [31:0] read_data;
    logic error;
    logic [11:0] unmapped [10] = '{12'h018, 12'h01C, 12'h03C, 12'h040, 12'h0FC, 12'h110, 12'h11C, 12'h1C0,
                                   12'h200, 12'hFFC};

    load_overflow_case();
    release_resets();
    irq_must_be_low = 1'b1;

    // reset values
    expect_register(REG_ID, '1, ID_VALUE, "ID");
    expect_register(REG_CONFIG, '1, CONFIG_VALUE, "CONFIG");
    expect_register(REG_CTRL, 32'h1, '0, "CTRL");
    expect_register(REG_STATUS, 32'h0000_1F07, '0, "STATUS");
    expect_register(REG_FIFO_DATA, '1, '0, "FIFO_DATA");
    expect_register(REG_ID | 12'h003, '1, ID_VALUE, "ID at 0x003");
    expect_register(REG_CONFIG | 12'h002, '1, CONFIG_VALUE, "CONFIG at 0x006");

    // unmapped addresses
    foreach (unmapped[i]) begin
      apb_access(1'b0, unmapped[i], '0, 1, read_data, error);
      if (!error || read_data != 0)
        fail($sformatf("read of unmapped 0x%03h: 0x%08h, pslverr %0d", unmapped[i], read_data, error));
      apb_access(1'b1, unmapped[i], '1, 1, read_data, error);
      if (!error)
        fail($sformatf("write of unmapped 0x%03h without pslverr", unmapped[i]));
    end
    expect_register(REG_CTRL, 32'h1, '0, "CTRL after writes to unmapped addresses");

    // CTRL
    apb_write(REG_CTRL, 32'h1);
    expect_register(REG_CTRL, 32'h1, 32'h1, "CTRL");
    apb_write(REG_CTRL, 32'hFFFF_FFFE);
    expect_register(REG_CTRL, 32'h1, 32'h0, "CTRL");

    // stream with the FIFO unread
    start_stream(0);
    while (!stream_done(0))
      @(negedge apb_pclk);
    expect_counter(REG_FRAMES_PASSED, 0, "FRAMES_PASSED before any snapshot");
    expect_counter(REG_CHECKER_BYTES, 0, "CHECKER_BYTES before any snapshot");
    wait_frames_counted(0);
    expect_register(REG_STATUS, 32'h0000_1F03, 32'h0000_1003, "STATUS after overflow");

    // interrupt
    irq_must_be_low = 1'b0;
    apb_write(REG_CTRL, 32'h1);
    wait_pclk(3);
    if (!irq)
      fail("irq low with IRQ_EN set and entries in the FIFO");

    // FIFO_OVERFLOW is write-one-to-clear
    apb_write(REG_STATUS, 32'h0000_0001);
    expect_register(REG_STATUS, 32'h0000_1F03, 32'h0000_1003, "STATUS after writing 1 to bit 0");
    apb_write(REG_STATUS, 32'h0000_0002);
    expect_register(REG_STATUS, 32'h0000_1F03, 32'h0000_1001, "STATUS after writing 1 to FIFO_OVERFLOW");

    read_retained_entries(0, 1'b0);
    wait_pclk(3);
    if (irq)
      fail("irq high with the status FIFO empty");
    apb_write(REG_CTRL, 32'h0);
    irq_must_be_low = 1'b1;
    finish_stream(0, 1'b0);
    check_counters(0, cycle - core_release_cycle);
  endtask

  // MAIN
  initial begin
    int seed;
    for (int i = 0; i < LINES; i++) begin
      in_mem[i] = '1;
      out_mem[i] = '1;
    end
    for (int i = 0; i < ENTRIES; i++) begin
      status_mem[i] = '1;
      packet_length[i] = 0;
      packet_end_cycle[i] = 0;
      entry_value[i] = 0;
      entry_seen[i] = 1'b0;
    end
    for (int i = 0; i < 16; i++)
      counts_mem[i] = '0;
    for (int i = 0; i < SEQUENCE_LINES; i++)
      sequence_mem[i] = '1;

    if (!$value$plusargs("test=%s", test))
      fail("no +test given");
    if ($value$plusargs("seed=%d", seed))
      random_state = 32'(seed) * 32'h9E37_79B9 + 32'h1;
    $display("test %s, clk period %0.3f ns", test, period_ns);

    if (test == "registers")
      run_registers();
    else if (test == "backpressure")
      run_backpressure();
    else if (test == "reset_core")
      run_reset_core();
    else if (test == "reset_apb")
      run_reset_apb();
    else if (test == "workload" || test == "long_frame" || test == "formats" || test == "passthrough"
             || test == "errors" || test == "order" || test == "oversized" || test == "exec_queue"
             || test == "exec_queue_long")
      run_plain();
    else
      fail($sformatf("unknown test %s", test));

    if (!failed) begin
      $display("FIGURE cycles %0d", cycle);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule

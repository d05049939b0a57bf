// Unit testbench of the sequences section decoder with its own ring and buffer models.
module seq_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;

  logic        start = 1'b0;
  logic        first_unit = 1'b0;
  logic [13:0] block_size = '0;
  logic [13:0] seq_offset = '0;
  logic [13:0] lit_base = '0;
  logic        cancel = 1'b0;
  logic        offsets_valid = 1'b0;
  logic [13:0] rep_in_1 = '0;
  logic [13:0] rep_in_2 = '0;
  logic [13:0] rep_in_3 = '0;
  logic [13:0] history = '0;
  logic [13:0] window = 14'd8192;         // cases are of 8 KiB windows
  logic [13:0] lit_size = '0;
  logic        resolve_error;
  logic [13:0] rep_out_1;
  logic [13:0] rep_out_2;
  logic [13:0] rep_out_3;
  logic        busy;
  logic        done;
  logic        hist_free;
  logic [15:0] seq_count;
  logic        hdr_done;
  logic        seq_error;
  logic        seq_oversized;
  logic        lengths_known;
  logic [16:0] match_total;
  logic        seq_valid;
  logic        seq_ready = 1'b0;
  logic [15:0] seq_ll;
  logic [15:0] seq_ml;
  logic [31:0] seq_ofv;
  logic        seq_last;
  logic        fse_state_ready;
  logic [2:0]  fse_state_valid;
  logic [1:0]  fse_exp_table = '0;
  logic [5:0]  fse_exp_addr = '0;
  logic [15:0] fse_exp_data;
  logic        fse_imp_we = 1'b0;
  logic [1:0]  fse_imp_table = '0;
  logic [5:0]  fse_imp_addr = '0;
  logic [15:0] fse_imp_data = '0;
  logic        fse_imp_done = 1'b0;
  logic [2:0]  fse_imp_valid = '0;
  logic        hist_req;
  logic        hist_we;
  logic [9:0]  hist_addr;
  logic [63:0] hist_wdata;
  logic        hist_gnt;
  logic        hist_rvalid = 1'b0;
  logic [63:0] hist_rdata;
  logic        lb_req;
  logic        lb_we;
  logic [9:0]  lb_addr;
  logic [63:0] lb_wdata;
  logic        lb_gnt;
  logic        lb_rvalid = 1'b0;
  logic [63:0] lb_rdata;

  zdec_seq_decoder dut (.*);

  always #1 clk = !clk;

  // RING AND BUFFER MODELS
  logic [63:0] hist_mem [0:1023];
  logic [63:0] lb_mem [0:1023];
  logic        grant_random = 1'b1;
  logic        hist_allow = 1'b1;
  logic        lb_allow = 1'b1;
  int          lb_floor = 0;
  int          model_faults = 0;

  assign hist_gnt = hist_req && hist_allow;
  assign lb_gnt = lb_req && lb_allow;

  // Read data is valid only in the cycle after the grant, so other cycles carry junk.
  always @(posedge clk) begin
    hist_allow <= grant_random ? ($urandom_range(0, 3) != 0) : 1'b1;
    lb_allow <= grant_random ? ($urandom_range(0, 3) != 0) : 1'b1;
    hist_rvalid <= hist_gnt && !hist_we;
    lb_rvalid <= lb_gnt && !lb_we;
    hist_rdata <= (hist_gnt && !hist_we) ? hist_mem[hist_addr] : {$urandom, $urandom};
    lb_rdata <= (lb_gnt && !lb_we) ? lb_mem[lb_addr] : {$urandom, $urandom};
    if (hist_gnt && hist_we) begin
      model_faults++;
      $display("  history ring written at word %0d", hist_addr);
    end
    if (lb_gnt && lb_we) begin
      if (int'(lb_addr) < lb_floor) begin
        model_faults++;
        $display("  literal buffer written at word %0d below the literals end %0d", lb_addr, lb_floor);
      end
      lb_mem[lb_addr] <= lb_wdata;
    end
  end

  // CASE DATA
  string       name;
  int          file;
  int          case_total;
  int          passed = 0;
  int          failed = 0;
  int          corrupt = 0;
  int          skipped = 0;
  string       only;
  int          unit_first;
  int          unit_size;
  int          unit_offset;
  int          unit_lit_base;
  int          import_delay;
  int          ready_random;
  int          grant_mode;
  int          reset_cycle;
  int          words;
  logic [63:0] word;
  int          unit_reps [1:3];
  int          unit_history;
  int          unit_lit_size;
  int          offsets_delay;             // -1 never
  int          cancel_cycle;
  int          expect_fail;               // first record to fail the resolve pass, -1 none
  int          expect_reps [1:3];
  int          has_import;
  int          import_valid;
  int          import_count;
  int          import_table [0:255];
  int          import_addr [0:255];
  int          import_data [0:255];
  int          expect_error;
  int          expect_oversized;
  int          expect_count;
  int          expect_valid;
  int          record_count;
  int          run_count;
  logic [15:0] expect_ll [0:65535];
  logic [15:0] expect_ml [0:65535];
  logic [31:0] expect_ofv [0:65535];
  int          export_count;
  int          export_table [0:255];
  int          export_addr [0:255];
  int          export_data [0:255];

  // RESULTS OF ONE CASE
  int          received;
  int          faults;
  int          cycles;
  int          first_record_cycle;
  int          header_cycle;
  int          free_cycle;
  int          last_record_cycle;
  bit          finished;
  bit          was_reset;
  bit          offsets_seen;
  bit          cancel_seen;
  int          error_cycle;
  int          quiet_cycles;              // since the last record
  int          total_sequences = 0;
  int          total_cycles = 0;

  task automatic fault(input string text);
    faults++;
    if (faults <= 5)
      $display("  %s", text);
  endtask

  task automatic read_case();
    int repeat_count;
    int ll;
    int ml;
    int ofv;
    int index;
    void'($fscanf(file, "%s %d %d %d %d %d %d %d %d %d", name, unit_first, unit_size, unit_offset, unit_lit_base,
                  import_delay, ready_random, grant_mode, reset_cycle, words));
    void'($fscanf(file, "%d %d %d %d %d %d %d %d %d %d %d", unit_reps[1], unit_reps[2], unit_reps[3], unit_history,
                  unit_lit_size, offsets_delay, cancel_cycle, expect_fail, expect_reps[1], expect_reps[2],
                  expect_reps[3]));
    for (int i = 0; i < 1024; i++) begin
      hist_mem[i] = {$urandom, $urandom};
      lb_mem[i] = {$urandom, $urandom};
    end
    for (int i = 0; i < words; i++) begin
      void'($fscanf(file, "%h", word));
      hist_mem[i] = word;
    end
    void'($fscanf(file, "%d %d %d", has_import, import_valid, import_count));
    for (int i = 0; i < import_count; i++)
      void'($fscanf(file, "%d %d %h", import_table[i], import_addr[i], import_data[i]));
    void'($fscanf(file, "%d %d %d %d %d %d", expect_error, expect_oversized, expect_count, expect_valid, record_count,
                  run_count));
    index = 0;
    for (int i = 0; i < run_count; i++) begin
      void'($fscanf(file, "%d %h %h %h", repeat_count, ll, ml, ofv));
      for (int j = 0; j < repeat_count; j++) begin
        expect_ll[index] = 16'(ll);
        expect_ml[index] = 16'(ml);
        expect_ofv[index] = 32'(ofv);
        index++;
      end
    end
    if (index != record_count)
      $fatal(1, "case %s: %0d records in runs, header gives %0d", name, index, record_count);
    void'($fscanf(file, "%d", export_count));
    for (int i = 0; i < export_count; i++)
      void'($fscanf(file, "%d %d %h", export_table[i], export_addr[i], export_data[i]));
    if (corrupt != 0 && record_count > 0)
      expect_ll[0] = expect_ll[0] ^ 16'h0001;
  endtask

  task automatic drive_import();
    repeat (import_delay) @(posedge clk);
    for (int i = 0; i < import_count; i++) begin
      fse_imp_we <= 1'b1;
      fse_imp_table <= 2'(import_table[i]);
      fse_imp_addr <= 6'(import_addr[i]);
      fse_imp_data <= 16'(import_data[i]);
      @(posedge clk);
    end
    fse_imp_we <= 1'b0;
    fse_imp_done <= 1'b1;
    fse_imp_valid <= 3'(import_valid);
    @(posedge clk);
    fse_imp_done <= 1'b0;
  endtask

  // SEQUENCE SINK
  always @(posedge clk) begin
    if (ready_random != 0)
      seq_ready <= $urandom_range(0, 2) != 0;
    else
      seq_ready <= 1'b1;
    if (seq_valid && seq_ready) begin
      if (!offsets_seen && !cancel_seen)
        fault($sformatf("record %0d before offsets_valid", received));
      // Records before the error of a corrupt section are not checked.
      if (expect_error == 0) begin
        if (received >= record_count)
          fault($sformatf("record %0d beyond the %0d expected", received, record_count));
        else if (seq_ll != expect_ll[received] || seq_ml != expect_ml[received] || seq_ofv != expect_ofv[received])
          fault($sformatf("record %0d: got %0d %0d %08x, expected %0d %0d %08x", received, seq_ll, seq_ml, seq_ofv,
                          expect_ll[received], expect_ml[received], expect_ofv[received]));
      end
      if (expect_error == 0 && seq_last != (received == record_count - 1))
        fault($sformatf("seq_last %0d at record %0d", seq_last, received));
      if (expect_error != 0 && seq_last)
        fault("seq_last in a corrupt section");
      if (received == 0)
        first_record_cycle = cycles;
      last_record_cycle = cycles;
      received++;
    end
  end

  // REPEAT OFFSETS
  // Junk goes on the offset inputs until offsets_valid, so that a value taken early shows up.
  task automatic drive_offsets(input bit valid);
    offsets_valid <= valid;
    rep_in_1 <= valid ? 14'(unit_reps[1]) : 14'($urandom);
    rep_in_2 <= valid ? 14'(unit_reps[2]) : 14'($urandom);
    rep_in_3 <= valid ? 14'(unit_reps[3]) : 14'($urandom);
    history <= valid ? 14'(unit_history) : 14'($urandom);
    lit_size <= valid ? 14'(unit_lit_size) : 14'($urandom);
  endtask

  // A failing record is held, so the records before it must all reach the sink and no
  // other may follow before cancel. Corrupt sections carry junk records, which may fail.
  task automatic watch_resolve();
    if (resolve_error && !cancel_seen) begin
      if (error_cycle == 0) begin
        error_cycle = cycles;
        if (expect_fail < 0 && expect_error == 0)
          fault($sformatf("resolve_error after %0d records, expected none", received));
      end
      if (expect_fail < 0 || (received == expect_fail && quiet_cycles >= 32)) begin
        cancel <= 1'b1;
        cancel_seen = 1;
      end else if (received > expect_fail || cycles - error_cycle > 20000) begin
        fault($sformatf("%0d records before the resolve error, expected %0d", received, expect_fail));
        cancel <= 1'b1;
        cancel_seen = 1;
      end
    end
  endtask

  task automatic run_case();
    int limit;
    received = 0;
    faults = 0;
    cycles = 0;
    finished = 0;
    model_faults = 0;
    first_record_cycle = 0;
    last_record_cycle = 0;
    header_cycle = 0;
    free_cycle = 0;
    grant_random = grant_mode != 0;
    offsets_seen = offsets_delay == 0;
    cancel_seen = 0;
    error_cycle = 0;
    quiet_cycles = 0;
    lb_floor = unit_lit_base / 8;
    limit = 40000 + 4 * expect_count;

    @(posedge clk);
    start <= 1'b1;
    first_unit <= unit_first != 0;
    block_size <= 14'(unit_size);
    seq_offset <= 14'(unit_offset);
    lit_base <= 14'(unit_lit_base);
    cancel <= 1'b0;
    drive_offsets(offsets_delay == 0);
    @(posedge clk);
    start <= 1'b0;
    first_unit <= 1'(($urandom));
    block_size <= 14'($urandom);
    seq_offset <= 14'($urandom);
    lit_base <= 14'($urandom);

    if (has_import != 0 && unit_first == 0) begin
      fork
        drive_import();
      join_none
    end

    was_reset = 0;
    while (!finished && !was_reset && cycles < limit) begin
      @(posedge clk);
      cycles++;
      quiet_cycles = (seq_valid && seq_ready) ? 0 : quiet_cycles + 1;
      if (!offsets_seen)
        drive_offsets(cycles == offsets_delay);
      if (cycles == offsets_delay)
        offsets_seen = 1;
      if (cancel_cycle != 0 && cycles == cancel_cycle) begin
        cancel <= 1'b1;
        cancel_seen = 1;
      end
      watch_resolve();

      // The lane cancels a unit on any error, which drains the engine. A record left there
      // reaches the next unit and corrupts its section.
      if (seq_error && !cancel_seen) begin
        cancel <= 1'b1;
        cancel_seen = 1;
      end
      if (reset_cycle != 0 && cycles == reset_cycle) begin
        rst_n <= 1'b0;
        cancel <= 1'b0;
        repeat (4) @(posedge clk);
        rst_n <= 1'b1;
        @(posedge clk);
        if (busy || seq_valid || done || !hist_free || hdr_done || seq_error || fse_state_ready || lb_req || hist_req ||
            resolve_error)
          fault("unit not idle after the reset");
        was_reset = 1;
      end
      if (hdr_done && header_cycle == 0)
        header_cycle = cycles;
      if (hist_free && free_cycle == 0)
        free_cycle = cycles;
      if (done)
        finished = 1;
    end

    if (was_reset) begin
      if (faults == 0) begin
        passed++;
        $display("PASS %-20s reset at cycle %0d after %0d records", name, reset_cycle, received);
      end else begin
        failed++;
        $display("FAIL %-20s %0d faults", name, faults);
      end
    end else begin
      check_case();
    end
  endtask

  task automatic check_case();
    if (!finished)
      fault("no done");
    if (seq_error != (expect_error != 0))
      fault($sformatf("seq_error %0d, expected %0d", seq_error, expect_error));
    if (seq_oversized != (expect_oversized != 0))
      fault($sformatf("seq_oversized %0d, expected %0d", seq_oversized, expect_oversized));
    if (expect_error == 0 && (hdr_done != 1'b1 || seq_count != 16'(expect_count)))
      fault($sformatf("seq_count %0d hdr_done %0d, expected %0d", seq_count, hdr_done, expect_count));
    if (expect_error == 0 && expect_oversized == 0 && received != record_count)
      fault($sformatf("%0d records, expected %0d", received, record_count));
    if (!hist_free)
      fault("hist_free low after done");

    // RESOLVE PASS
    if (expect_error == 0) begin
      if (resolve_error != (expect_fail >= 0))
        fault($sformatf("resolve_error %0d, expected %0d", resolve_error, expect_fail >= 0));
      if (offsets_seen && (rep_out_1 != 14'(expect_reps[1]) || rep_out_2 != 14'(expect_reps[2]) || rep_out_3 != 14'(expect_reps[3])))
        fault($sformatf("rep_out %0d %0d %0d, expected %0d %0d %0d", rep_out_1, rep_out_2, rep_out_3, expect_reps[1],
                        expect_reps[2], expect_reps[3]));
    end

    // MATCH LENGTH SUM
    if (expect_error == 0 && expect_oversized == 0) begin
      longint sum;
      sum = 0;
      for (int i = 0; i < record_count; i++)
        sum += longint'(expect_ml[i]);
      if (sum > 64'h1FFFF)
        sum = 64'h1FFFF;
      if (!lengths_known || longint'(match_total) != sum)
        fault($sformatf("match length sum %0d known %0d, expected %0d", match_total, lengths_known, sum));
    end else if (lengths_known) begin
      fault("match length sum known for a corrupt or oversized section");
    end
    if (model_faults != 0)
      fault("memory client fault");

    // ENTROPY STATE
    if (expect_error == 0) begin
      if (!fse_state_ready)
        fault("fse_state_ready low after done");
      if (fse_state_valid != 3'(expect_valid))
        fault($sformatf("fse_state_valid %b, expected %b", fse_state_valid, 3'(expect_valid)));
      for (int i = 0; i < export_count; i++) begin
        fse_exp_table <= 2'(export_table[i]);
        fse_exp_addr <= 6'(export_addr[i]);
        @(posedge clk);
        @(posedge clk);
        if (fse_exp_data != 16'(export_data[i]))
          fault($sformatf("export table %0d entry %0d: %04x, expected %04x", export_table[i], export_addr[i],
                          fse_exp_data, 16'(export_data[i])));
      end
    end

    repeat (4) @(posedge clk);
    if (busy)
      fault("busy after done");
    cancel <= 1'b0;

    if (faults == 0) begin
      passed++;
      if (received > 1 && ready_random == 0) begin
        total_sequences += received;
        total_cycles += cycles;
        $display("PASS %-20s %6d cycles  %5d sequences  header %0d, ring free %0d, first record %0d, %.3f sequences per cycle after it (%.3f overall)",
                 name, cycles, received, header_cycle, free_cycle, first_record_cycle,
                 real'(received - 1) / real'(last_record_cycle - first_record_cycle), real'(received) / real'(cycles));
      end else begin
        $display("PASS %-20s %6d cycles  %5d sequences  header %0d, ring free %0d, first record %0d", name, cycles,
                 received, header_cycle, free_cycle, first_record_cycle);
      end
    end else begin
      failed++;
      $display("FAIL %-20s %0d faults", name, faults);
    end
  endtask

  initial begin
    string path;
    if (!$value$plusargs("cases=%s", path))
      path = "tests/cases/unit_seq/cases.txt";
    if ($test$plusargs("corrupt"))
      corrupt = 1;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("seq_tb: FAIL, cannot open %s", path);
      $fatal(1, "no cases");
    end
    void'($fscanf(file, "%d", case_total));

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    if (!$value$plusargs("only=%s", only))
      only = "";
    for (int i = 0; i < case_total; i++) begin
      read_case();
      if (only == "" || only == name)
        run_case();
      else
        skipped++;
    end
    $fclose(file);

    if (passed + failed + skipped != case_total || case_total == 0)
      failed++;
    if (skipped != 0)
      $display("%0d passed, %0d failed, %0d skipped", passed, failed, skipped);
    else
      $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $display("seq_tb: FAIL, %0d of %0d sections", failed, case_total);
      $fatal(1, "sequences decoder bench failed");
    end
    if (skipped == 0)
      $display("seq_tb: PASS, %0d sections", passed);
    $finish;
  end

endmodule

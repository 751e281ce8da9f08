// Case files from the reference model, and the common steps of a run

  int  kept_total = 0;

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic int clamp(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  task automatic load_case(string name);
    string folder;
    string files [8];
    case_name = name;
    folder = {"tests/cases/", CasePrefix, name, "/"};
    files = '{"info.hex", "writes.hex", "tables.hex", "stim.hex", "syncs.hex", "windows.hex", "expect.hex",
              "capture.hex"};
    foreach (files[index]) begin
      if (!file_exists({folder, files[index]})) begin
        fail($sformatf("case %s: %s%s is missing", name, folder, files[index]));
        finish_run();
      end
    end
    for (int index = 0; index < 8; index++) case_info[index] = '0;
    $readmemh({folder, "info.hex"}, case_info);
    case_samples = case_info[0];
    case_sync_count = case_info[1];
    case_records = case_info[2];
    case_write_count = case_info[3];
    case_table_words = case_info[4];
    case_tones = case_info[5];
    case_window_count = case_info[6];
    case_entries = case_info[7];
    if (case_samples <= 0 || case_samples > MaxSamples || case_sync_count < 0 || case_sync_count > MaxStarts ||
        case_records <= 0 || case_records > MaxRecords || case_write_count > MaxWrites ||
        case_table_words > MaxTable || case_table_words != case_tones * 512 || case_window_count < case_records ||
        case_window_count > MaxStarts || case_entries < 0 || case_entries > 256) begin
      fail($sformatf("case %s: info.hex out of range: %0d samples, %0d syncs, %0d records, %0d writes, %0d table words, %0d tones, %0d windows, %0d capture entries",
                     name, case_samples, case_sync_count, case_records, case_write_count, case_table_words,
                     case_tones, case_window_count, case_entries));
      finish_run();
    end
    $readmemh({folder, "stim.hex"}, stim, 0, case_samples - 1);
    if (case_sync_count > 0) $readmemh({folder, "syncs.hex"}, case_syncs, 0, case_sync_count - 1);
    $readmemh({folder, "windows.hex"}, case_windows, 0, case_window_count - 1);
    $readmemh({folder, "expect.hex"}, case_expect, 0, case_records - 1);
    $readmemh({folder, "tables.hex"}, case_tables, 0, case_table_words - 1);
    if (case_write_count > 0) $readmemh({folder, "writes.hex"}, case_writes, 0, case_write_count - 1);
    if (case_entries > 0) $readmemh({folder, "capture.hex"}, case_capture, 0, case_entries - 1);
    checks++;
    if (case_tones != num_tones)
      fail($sformatf("case %s is for %0d tones, the ID register says %0d", name, case_tones, num_tones));
    read_windows();
    $display("case %s: %0d samples, %0d syncs, %0d records, %0d writes, %0d discarded windows, %0d capture entries",
             name, case_samples, case_sync_count, case_records, case_write_count, case_shorts, case_entries);
  endtask

  // The model's windows: start (71:40), count (39:24), sync number + 1 or 0
  // when free-running (23:8), kept (0) and last of a run (1). The bench takes
  // the kept ones, and checks that the windows follow each other, that each
  // sync-started one starts at its sync, and that a window is discarded
  // exactly when it is shorter than 1,024 samples.
  function automatic void read_windows();
    int          start;
    int          count;
    int          sync;
    logic [7:0]  flags;
    int          last_end;
    logic [15:0] address;
    logic [31:0] data;
    for (int index = 1; index < case_write_count; index++)
      if (case_writes[index][79:48] < case_writes[index - 1][79:48])
        fail($sformatf("case %s: timed writes out of order at line %0d", case_name, index));
    for (int index = 1; index < case_sync_count; index++)
      if (case_syncs[index] < case_syncs[index - 1] + 24)
        fail($sformatf("case %s: syncs %0d and %0d are closer than 24 samples", case_name, index - 1, index));
    case_capture_tone = -1;
    for (int index = 0; index < case_write_count; index++) begin
      address = case_writes[index][47:32] & 16'hFFFC;
      data = case_writes[index][31:0];
      if (address == RegCapture && data[0] && case_capture_tone < 0) case_capture_tone = int'(data[10:8]);
    end

    kept_total = 0;
    case_shorts = 0;
    last_end = 0;
    for (int index = 0; index < case_window_count; index++) begin
      start = int'(case_windows[index][71:40]);
      count = int'(case_windows[index][39:24]);
      sync = int'(case_windows[index][23:8]) - 1;
      flags = case_windows[index][7:0];
      checks++;
      if (start < last_end || start + count > case_samples)
        fail($sformatf("case %s: window %0d at %0d..%0d overlaps the one before or leaves the stream", case_name, index,
                       start, start + count));
      if (sync >= 0 && (sync >= case_sync_count || int'(case_syncs[sync]) != start))
        fail($sformatf("case %s: window %0d at %0d was started by sync %0d, which is not there", case_name, index,
                       start, sync));
      if (flags[0] != (count >= 1024))
        fail($sformatf("case %s: window %0d of %0d samples is %s", case_name, index, count,
                       flags[0] ? "kept" : "discarded"));
      if (flags[0]) begin
        if (kept_total < MaxRecords) begin
          kept_first[kept_total] = start;
          kept_length[kept_total] = count;
          kept_sync[kept_total] = sync;
          kept_run_end[kept_total] = flags[1];
        end
        kept_total++;
      end else begin
        case_shorts++;
      end
      last_end = start + count;
    end
    checks++;
    if (kept_total != case_records) begin
      fail($sformatf("case %s: windows.hex gives %0d kept windows, info.hex %0d records", case_name, kept_total,
                     case_records));
      if (kept_total < case_records) case_records = kept_total;
    end
  endfunction

  // The clamped registers read back as the field's clamp of the written word
  task automatic clamp_readback(logic [15:0] address, logic [31:0] data);
    address = address & 16'hFFFC;
    if (address == RegWinLen)
      reg_check(address, clamp(int'(data[13:0]), 1024, 8192), $sformatf("%s: WIN_LEN written %08h", case_name, data));
    if (address == RegDcShift)
      reg_check(address, clamp(int'(data[4:0]), 8, 16), $sformatf("%s: DC_SHIFT written %08h", case_name, data));
  endtask

  // Every table word, before the stream. The table SRAMs keep their contents
  // through every reset, so a case that follows another in one run writes
  // only the words that differ.
  logic [31:0] tables_loaded [MaxTable];
  int          tables_loaded_words = 0;

  task automatic load_tables();
    logic [15:0] address;
    for (int index = 0; index < case_table_words; index++) begin
      if (index < tables_loaded_words && tables_loaded[index] === case_tables[index]) continue;
      address = TableBase + 16'((index / 512) * 16'h0800 + (index % 512) * 4);
      write_expect(address, case_tables[index], 4'hF, Okay);
      tables_loaded[index] = case_tables[index];
    end
    if (tables_loaded_words < case_table_words) tables_loaded_words = case_table_words;
  endtask

  task automatic case_setup_writes();
    for (int index = 0; index < case_write_count; index++) begin
      if (case_writes[index][79:48] != 0) continue;
      reg_write(case_writes[index][47:32], case_writes[index][31:0]);
      clamp_readback(case_writes[index][47:32], case_writes[index][31:0]);
    end
  endtask

  // The stream starts a little ahead, so that the first ts_clk edge can be
  // placed
  task automatic case_launch();
    at_drive();
    case_t0 = cycle + 48;
    clear_syncs();
    for (int sync = 0; sync < case_sync_count; sync++) add_sync(case_t0 + case_syncs[sync]);
    rec_next = 0;
    rec_skipped = 0;
    rec_lost_flags = 0;
    free_stamp_next = 0;
    start_stream(case_t0, case_samples, 1'b0);
  endtask

  // RECORD_COUNT between runs: read once the record of the last kept window
  // of a run is out, 150 cycles a tone after its end plus a margin, and long
  // before the next run's first record. The model keeps timed writes clear of
  // these reads.
  int count_read = 0;

  function automatic int unsigned count_read_edge(int index);
    return window_end_edge(index) + 150 * num_tones + 16;
  endfunction

  task automatic case_count_reads(int unsigned until_edge);
    while (count_read < case_records) begin
      if (!kept_run_end[count_read]) begin
        count_read++;
        continue;
      end
      if (count_read_edge(count_read) >= until_edge) break;
      while (cycle + WriteAcceptLead < count_read_edge(count_read)) at_drive();
      checks++;
      if (rec_mode == RecStrict && rec_next <= count_read)
        fail($sformatf("%s: record %0d, the last of its run, is not out when RECORD_COUNT is read", case_name,
                       count_read));
      reg_check(RegRecordCount, count_read + 1, $sformatf("%s RECORD_COUNT after the run that ends with record %0d",
                                                          case_name, count_read));
      count_read++;
    end
  endtask

  // Each timed write is aimed at its handshake, WriteLead edges before the
  // sample of its index. Writes that share an index follow the first at once,
  // and the model has checked that their landing does not matter. Background
  // traffic on the bus delays the writes of the guarded workload case, so
  // their edges are then not checked.
  task automatic case_timed_writes();
    int unsigned handshake;
    bit          aimed;
    count_read = 0;
    for (int index = 0; index < case_write_count; index++) begin
      if (case_writes[index][79:48] == 0) continue;
      handshake = case_t0 + case_writes[index][79:48] - WriteLead;
      aimed = index == 0 || case_writes[index][79:48] != case_writes[index - 1][79:48];
      if (aimed) begin
        case_count_reads(handshake - WriteAcceptLead);
        while (cycle + WriteAcceptLead < handshake) at_drive();
      end
      reg_write(case_writes[index][47:32], case_writes[index][31:0]);
      if (aimed && !traffic_on) begin
        checks++;
        if (axi_accept_edge != handshake)
          fail($sformatf("%s: write %08h to %04h accepted at edge %0d, the case needs %0d", case_name,
                         case_writes[index][31:0], case_writes[index][47:32], axi_accept_edge, handshake));
      end
      clamp_readback(case_writes[index][47:32], case_writes[index][31:0]);
    end
    case_count_reads(32'hFFFFFFFF);
  endtask

  function automatic int unsigned case_last_end();
    return window_end_edge(case_records - 1);
  endfunction

  task automatic case_wait_records();
    int unsigned deadline;
    deadline = case_last_end() + 200 * num_tones + 2000;
    while (rec_next < case_records && cycle < deadline) at_sample();
    checks++;
    if (rec_next < case_records)
      fail($sformatf("%s: %0d of %0d records arrived", case_name, rec_next, case_records));
    wait (stream_go == 1'b0);
    wait_cycles(400);
  endtask

  // A capture armed by the case still runs at its end: it is stopped, and
  // both buffers must hold the model's Mc and R of every kept window it took
  task automatic case_capture_checks();
    logic [31:0] data;
    int          mismatches;
    reg_check(RegCapture, 32'h1 | (case_capture_tone << 8), {case_name, " CAPTURE with its capture running"});
    reg_write(RegCapture, case_capture_tone << 8);
    reg_check(RegCapture, case_capture_tone << 8, {case_name, " CAPTURE after ARM was cleared"});
    reg_check(RegCaptureCount, case_entries, {case_name, " CAPTURE_COUNT"});
    mismatches = 0;
    for (int entry = 0; entry < case_entries; entry++) begin
      reg_read(Capture0Base + 16'(4 * entry), data);
      if (data !== case_capture[entry][63:32]) begin
        if (mismatches == 0)
          fail($sformatf("%s capture buffer 0 entry %0d: Mc of tone %0d is %08h, the model gives %08h", case_name,
                         entry, case_capture_tone, data, case_capture[entry][63:32]));
        mismatches++;
      end
      reg_read(Capture1Base + 16'(4 * entry), data);
      if (data !== case_capture[entry][31:0]) begin
        if (mismatches == 0)
          fail($sformatf("%s capture buffer 1 entry %0d: R of tone %0d is %08h, the model gives %08h", case_name,
                         entry, case_capture_tone, data, case_capture[entry][31:0]));
        mismatches++;
      end
    end
    checks++;
    if (mismatches != 0)
      fail($sformatf("%s: %0d of %0d capture words differ from the model", case_name, mismatches, 2 * case_entries));
  endtask

  // Counters and status after a case that ran without loss or reset
  task automatic case_final_checks();
    logic [31:0] status;
    bit          overrange;
    bit          unwrap;
    if (case_capture_tone >= 0) case_capture_checks();
    overrange = 1'b0;
    unwrap = 1'b0;
    for (int index = 0; index < case_records; index++) begin
      if (case_expect[index][FlagOvrMeas] || case_expect[index][FlagOvrRef]) overrange = 1'b1;
      if (case_expect[index][56:53] != 0) unwrap = 1'b1;
    end
    reg_check(RegRecordCount, case_records, {case_name, " RECORD_COUNT"});
    reg_check(RegLostCount, 0, {case_name, " LOST_COUNT"});
    reg_check(RegShortCount, case_shorts, {case_name, " SHORT_COUNT"});
    reg_read(RegStatus, status);
    checks++;
    if (status[0] || status[1] || status[2] != (case_shorts > 0) || status[3] != unwrap ||
        (overrange && !status[4]) || (case_shorts == 0 && status[4] != overrange) || status[31:5] != 0)
      fail($sformatf("%s STATUS reads %08h: CAPTURE_DONE 0, RECORD_LOST 0, WINDOW_SHORT %0d, UNWRAP_ERROR %0d, OVERRANGE %0d and idle expected",
                     case_name, status, case_shorts > 0, unwrap, overrange));
  endtask

  task automatic run_case_strict();
    rec_mode = RecStrict;
    worst_latency = 0;
    case_setup_writes();
    case_launch();
    case_timed_writes();
    case_wait_records();
    rec_mode = RecLog;
  endtask

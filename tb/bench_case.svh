// Case files from the reference model, and the common steps of a run

  int  start_length [MaxStarts];
  bit  start_runs [MaxStarts];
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
    string files [6];
    case_name = name;
    folder = {"tests/cases/", name, "/"};
    files = '{"info.hex", "writes.hex", "tables.hex", "stim.hex", "starts.hex", "expect.hex"};
    foreach (files[index]) begin
      if (!file_exists({folder, files[index]})) begin
        fail($sformatf("case %s: %s%s is missing", name, folder, files[index]));
        finish_run();
      end
    end
    for (int index = 0; index < 8; index++) case_info[index] = '0;
    $readmemh({folder, "info.hex"}, case_info);
    case_samples = case_info[0];
    case_start_count = case_info[1];
    case_records = case_info[2];
    case_write_count = case_info[3];
    case_table_words = case_info[4];
    case_tones = case_info[5];
    if (case_samples <= 0 || case_samples > MaxSamples || case_start_count <= 0 || case_start_count > MaxStarts ||
        case_records <= 0 || case_records > MaxRecords || case_write_count > MaxWrites ||
        case_table_words > MaxTable || case_table_words != case_tones * 512) begin
      fail($sformatf("case %s: info.hex out of range: %0d samples, %0d starts, %0d records, %0d writes, %0d table words, %0d tones",
                     name, case_samples, case_start_count, case_records, case_write_count, case_table_words,
                     case_tones));
      finish_run();
    end
    $readmemh({folder, "stim.hex"}, stim, 0, case_samples - 1);
    $readmemh({folder, "starts.hex"}, case_starts, 0, case_start_count - 1);
    $readmemh({folder, "expect.hex"}, case_expect, 0, case_records - 1);
    $readmemh({folder, "tables.hex"}, case_tables, 0, case_table_words - 1);
    if (case_write_count > 0) $readmemh({folder, "writes.hex"}, case_writes, 0, case_write_count - 1);
    checks++;
    if (case_tones != num_tones)
      fail($sformatf("case %s is for %0d tones, the ID register says %0d", name, case_tones, num_tones));
    find_kept_windows();
    $display("case %s: %0d samples, %0d starts, %0d records, %0d writes, %0d discarded windows", name, case_samples,
             case_start_count, case_records, case_write_count, case_shorts);
  endtask

  // Which starts give a record: the starts and the writes decide each window's
  // length, and a window cut below 1,024 samples is discarded
  function automatic void find_kept_windows();
    int          write_index;
    int          win_len;
    logic [31:0] ctrl;
    logic [15:0] address;
    logic [31:0] data;
    int          active;
    int          length;
    write_index = 0;
    win_len = 1024;
    ctrl = '0;
    case_free = 1'b0;
    free_run_write = -1;
    for (int index = 1; index < case_write_count; index++)
      if (case_writes[index][79:48] < case_writes[index - 1][79:48])
        fail($sformatf("case %s: timed writes out of order at line %0d", case_name, index));
    for (int index = 1; index < case_start_count; index++)
      if (case_starts[index] < case_starts[index - 1] + 24)
        fail($sformatf("case %s: starts %0d and %0d are closer than 24 samples", case_name, index - 1, index));
    for (int index = 0; index < case_write_count; index++) begin
      address = case_writes[index][47:32] & 16'hFFFC;
      data = case_writes[index][31:0];
      if (address == RegCtrl && data[0] && free_run_write < 0) begin
        case_free = !data[1];
        free_run_write = case_free ? index : case_write_count;
      end
    end
    if (case_free) begin
      find_free_windows();
      return;
    end
    for (int start = 0; start < case_start_count; start++) begin
      while (write_index < case_write_count && case_writes[write_index][79:48] <= case_starts[start]) begin
        address = case_writes[write_index][47:32] & 16'hFFFC;
        data = case_writes[write_index][31:0];
        if (address == RegCtrl) ctrl = data;
        if (address == RegWinLen) win_len = clamp(int'(data[13:0]), 1024, 8192);
        write_index++;
      end
      start_runs[start] = ctrl[0] && ctrl[1];
      start_length[start] = win_len;
    end

    kept_total = 0;
    case_shorts = 0;
    active = -1;
    for (int start = 0; start < case_start_count; start++) begin
      if (!start_runs[start]) continue;
      if (active >= 0) begin
        length = case_starts[start] - case_starts[active];
        if (length > start_length[active]) length = start_length[active];
        if (length >= 1024) begin
          if (kept_total < MaxRecords) begin
            kept_start[kept_total] = active;
            kept_length[kept_total] = length;
          end
          kept_total++;
        end else begin
          case_shorts++;
        end
      end
      active = start;
    end
    if (active >= 0) begin
      if (kept_total < MaxRecords) begin
        kept_start[kept_total] = active;
        kept_length[kept_total] = start_length[active];
      end
      kept_total++;
    end
    checks++;
    if (kept_total != case_records) begin
      fail($sformatf("case %s: the starts and writes give %0d kept windows, info.hex %0d records", case_name,
                     kept_total, case_records));
      if (kept_total < case_records) case_records = kept_total;
    end
  endfunction

  // Free-running windows follow each other from the sample index of the RUN
  // write until a start finds RUN clear. Each takes the WIN_LEN written before
  // its start, clamped to the field's range. The case's starts must agree.
  function automatic void find_free_windows();
    int          write_index;
    int          win_len;
    int          start;
    logic [31:0] ctrl;
    logic [15:0] address;
    logic [31:0] data;
    write_index = 0;
    win_len = 1024;
    ctrl = '0;
    kept_total = 0;
    case_shorts = 0;
    start = int'(case_writes[free_run_write][79:48]);
    while (start < case_samples) begin
      while (write_index < case_write_count &&
             (int'(case_writes[write_index][79:48]) < start || write_index == free_run_write)) begin
        address = case_writes[write_index][47:32] & 16'hFFFC;
        data = case_writes[write_index][31:0];
        if (address == RegCtrl) ctrl = data;
        if (address == RegWinLen) win_len = clamp(int'(data[13:0]), 1024, 8192);
        write_index++;
      end
      if (!ctrl[0]) break;
      if (ctrl[1]) fail($sformatf("case %s: a change to sync mode during free-running windows", case_name));
      checks++;
      if (kept_total >= case_start_count || int'(case_starts[kept_total]) != start) begin
        fail($sformatf("case %s: free-running window %0d starts at %0d, starts.hex says %0d", case_name, kept_total,
                       start, (kept_total < case_start_count) ? int'(case_starts[kept_total]) : -1));
        break;
      end
      if (kept_total < MaxRecords) begin
        kept_start[kept_total] = kept_total;
        kept_length[kept_total] = win_len;
      end
      start_runs[kept_total] = 1'b1;
      start_length[kept_total] = win_len;
      kept_total++;
      start += win_len;
    end
    checks++;
    if (kept_total != case_records || kept_total != case_start_count) begin
      fail($sformatf("case %s: the writes give %0d free-running windows, info.hex %0d starts and %0d records",
                     case_name, kept_total, case_start_count, case_records));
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

  // Every table word, before the stream
  task automatic load_tables();
    logic [15:0] address;
    for (int index = 0; index < case_table_words; index++) begin
      address = TableBase + 16'((index / 512) * 16'h0800 + (index % 512) * 4);
      write_expect(address, case_tables[index], 4'hF, Okay);
    end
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
    if (!case_free)
      for (int start = 0; start < case_start_count; start++) add_sync(case_t0 + case_starts[start]);
    rec_next = 0;
    rec_skipped = 0;
    rec_lost_flags = 0;
    free_stamp_next = 0;
    start_stream(case_t0, case_samples, 1'b0);
  endtask

  // The write that sets RUN in free-running mode is timed to the edge: its
  // handshake comes FreeStartDelay edges before the first sample of the first
  // window, as the interface specification gives.
  task automatic case_timed_writes();
    int unsigned handshake;
    for (int index = 0; index < case_write_count; index++) begin
      if (case_writes[index][79:48] == 0) continue;
      if (case_free && index == free_run_write) begin
        handshake = case_t0 + case_writes[index][79:48] - FreeStartDelay;
        while (cycle + WriteAcceptLead < handshake) at_drive();
        reg_write(case_writes[index][47:32], case_writes[index][31:0]);
        checks++;
        if (axi_accept_edge != handshake)
          fail($sformatf("%s: RUN write accepted at edge %0d, the case needs %0d", case_name, axi_accept_edge,
                         handshake));
        continue;
      end
      while (cycle + 2 < case_t0 + case_writes[index][79:48]) at_drive();
      reg_write(case_writes[index][47:32], case_writes[index][31:0]);
      clamp_readback(case_writes[index][47:32], case_writes[index][31:0]);
    end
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

  // Counters and status after a case that ran without loss or reset
  task automatic case_final_checks();
    logic [31:0] status;
    bit          overrange;
    bit          unwrap;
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

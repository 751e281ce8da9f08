// The runs of the testbench, one task each

  int          adc_reset_epoch = 0;
  int          cal_latency = 0;
  bit          traffic_running = 1'b0;
  bit          random_ready = 1'b0;
  realtime     stream_start_ns = 0.0;
  realtime     records_done_ns = 0.0;

  // Random back-pressure on the record port
  always @(negedge adc_clk) begin
    if (cfg_clk == 1'b1 && random_ready) res_ready = (next_random() % 3) != 0;
  end

  function automatic void step_note(string name);
    if (verbose) $display("%s from adc_clk edge %0d", name, cycle);
  endfunction

  // Power-up and reset helpers

  task automatic power_up(bit bypass);
    #1;
    adc_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    ts_rst_n = 1'b0;
    test_mode = bypass;
    ts_model_bypass = bypass;
    wait_cycles(16);
    outputs_live = 1'b1;
    wait_cycles(24);
    at_ts_fall();
    ts_rst_n = 1'b1;
    at_sample();
    adc_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    wait_cycles(8);
  endtask

  task automatic read_id();
    logic [31:0] id;
    reg_read(RegId, id);
    checks++;
    if (id !== {IdUpper, 8'(Tones)}) fail($sformatf("ID reads %08h, expected %06h%02h", id, IdUpper, Tones));
  endtask

  // A reset asserted a quarter period after adc_clk edge at_edge, held for
  // length rising edges and released at a falling edge. The sample stream
  // stops with it, so that the DC loop sees zeros from the release on, as the
  // model assumes at the start of a case.
  task automatic pulse_adc_reset(int unsigned at_edge, int length);
    while (cycle < at_edge) @(posedge adc_clk);
    #(period_ns / 4.0);
    adc_rst_n = 1'b0;
    adc_reset_epoch++;
    stream_go = 1'b0;
    repeat (length + 1) @(negedge adc_clk);
    adc_rst_n = 1'b1;
  endtask

  task automatic pulse_cfg_reset(int unsigned at_edge, int length);
    while (cycle < at_edge) @(posedge adc_clk);
    #(period_ns / 4.0);
    cfg_rst_n = 1'b0;
    repeat (length + 1) @(negedge adc_clk);
    cfg_rst_n = 1'b1;
  endtask

  task automatic pulse_ts_reset(int length);
    at_ts_fall();
    ts_rst_n = 1'b0;
    repeat (length) at_ts_fall();
    ts_rst_n = 1'b1;
  endtask

  // Read of ID presented at the sample point where a reset ends, so that the
  // slave sees it in the first cycle after the reset
  task automatic read_after_reset(string what);
    logic [31:0] data;
    axi_now = 1'b1;
    reg_read(RegId, data);
    checks++;
    if (data !== {IdUpper, 8'(num_tones)}) fail($sformatf("%s: ID read right after the reset gave %08h", what, data));
  endtask

  task automatic wait_records(int count, int unsigned timeout, string what);
    int unsigned deadline;
    deadline = cycle + timeout;
    while (rec_count < count && cycle < deadline) at_sample();
    checks++;
    if (rec_count < count) fail($sformatf("%s: %0d records by now, expected %0d", what, rec_count, count));
  endtask

  // Two records equal but for TIMESTAMP and SEQ
  function automatic bit same_content(logic [95:0] first, logic [95:0] second);
    return first[59:0] == second[59:0];
  endfunction

  function automatic void show_latency();
    $display("%s: worst latency from the last sample to res_valid %0d adc_clk cycles (%0.2f a tone)", case_name,
             worst_latency, real'(worst_latency) / real'(num_tones));
  endfunction

  // Sustained workload, and the other model cases

  task automatic test_workload();
    power_up(1'b0);
    read_id();
    load_case("workload");
    load_tables();
    rec_mode = RecStrict;
    worst_latency = 0;
    case_setup_writes();
    case_launch();
    stream_start_ns = edge_time(case_t0);
    case_timed_writes();
    while (rec_next < case_records && cycle < case_last_end() + 200 * num_tones + 2000) at_sample();
    records_done_ns = $realtime;
    case_wait_records();
    rec_mode = RecLog;
    case_final_checks();
    show_latency();
    $display("FIGURE record_cycles_per_tone %0.2f", real'(worst_latency) / real'(num_tones));
    $display("FIGURE workload_start_ns %0.1f", stream_start_ns);
    $display("FIGURE workload_end_ns %0.1f", records_done_ns);
  endtask

  task automatic test_case_run(string name);
    power_up(1'b0);
    read_id();
    load_case(name);
    load_tables();
    run_case_strict();
    case_final_checks();
    show_latency();
  endtask

  // Each record of the align case depends on the exact first sample, so a
  // window that starts one edge early or late fails the comparison
  task automatic test_align();
    int errors_before;
    test_case_run("align");
    errors_before = errors;
    checks++;
    if (rec_next != case_records) fail("align: not every window was seen");
    if (errors == 0)
      $display("align: %0d windows started at the fifth adc_clk edge after their ts_clk edge (limit six)", case_records);
  endtask

  // Regional gates: sync after idle, capture with the bus idle, gates forced open

  task automatic gates_sync_idle();
    int          starts [16];
    int          length;
    int          base;
    int          count;
    int          start;
    logic [95:0] first;
    count = 10;
    starts[0] = 64;
    for (int index = 1; index < count; index++)
      starts[index] = starts[index - 1] + ((index < 4) ? 1024 : 2000);
    length = starts[count - 1] + 1024 + 64;
    for (int index = 0; index < 1024; index++) pattern[index] = stim[kept_first[1] + index];
    for (int index = 0; index < length; index++) stim[index] = '0;
    for (int window = 0; window < count; window++)
      for (int offset = -16; offset < 1040; offset++) begin
        start = starts[window] + offset;
        if (start >= 0 && start < length) stim[start] = pattern[(offset + 1024) % 1024];
      end

    case_setup_writes();
    reg_write(RegCtrl, CtrlRun | CtrlSyncMode | CtrlDcFreeze);
    base = rec_count;
    at_drive();
    case_t0 = cycle + 48;
    clear_syncs();
    for (int window = 0; window < count; window++) add_sync(case_t0 + starts[window]);
    start_stream(case_t0, length, 1'b0);
    wait_records(base + count, length + 1000 + 200 * num_tones, "sync after idle");
    wait (stream_go == 1'b0);

    first = rec_log[base];
    checks++;
    if (first[47:32] == 0) fail("sync after idle: first record has LEVEL 0, the pattern gave no signal");
    for (int window = 0; window < count && base + window < rec_count; window++) begin
      checks++;
      if (!same_content(rec_log[base + window], first) || rec_log[base + window][63:60] != 4'(window) ||
          rec_log[base + window][95:64] != sync_stamp[window])
        fail($sformatf("sync after idle: window %0d (%s) gave %s, window 0 gave %s; same content, SEQ %0d and timestamp %08h expected",
                       window, (window < 4) ? "back to back" : "after idle", record_text(rec_log[base + window]),
                       record_text(first), window % 16, sync_stamp[window]));
    end
    checks++;
    if (rec_count != base + count) fail($sformatf("sync after idle: %0d records, expected %0d", rec_count - base, count));
  endtask

  // Oscillator table and the reference phasor of a window, from the
  // specification's arithmetic
  int sine_table [256];
  int cosine_table [256];
  bit oscillator_ready = 1'b0;

  function automatic void oscillator(logic [31:0] phase, output int sine, output int cosine);
    real angle;
    int  entry;
    int  s;
    int  c;
    if (!oscillator_ready) begin
      for (int j = 0; j < 256; j++) begin
        angle = (2.0 * j + 1.0) * 3.14159265358979323846 / 2048.0;
        sine_table[j] = $rtoi(8191.0 * $sin(angle) + 0.5);
        cosine_table[j] = $rtoi(8191.0 * $cos(angle) + 0.5);
      end
      oscillator_ready = 1'b1;
    end
    entry = phase[29] ? 255 - int'(phase[28:21]) : int'(phase[28:21]);
    s = sine_table[entry];
    c = cosine_table[entry];
    case (phase[31:29])
      3'd0: begin sine = s;  cosine = c;  end
      3'd1: begin sine = c;  cosine = s;  end
      3'd2: begin sine = c;  cosine = -s; end
      3'd3: begin sine = s;  cosine = -c; end
      3'd4: begin sine = -s; cosine = -c; end
      3'd5: begin sine = -c; cosine = -s; end
      3'd6: begin sine = -c; cosine = s;  end
      default: begin sine = -s; cosine = c; end
    endcase
  endfunction

  function automatic logic [15:0] normalize(longint sum, int count);
    longint value;
    value = (sum * longint'((64'd1 << 30) / count) + (64'sd1 <<< 38)) >>> 39;
    if (value > 32767) value = 32767;
    if (value < -32768) value = -32768;
    return 16'(value);
  endfunction

  // R of a 1,024-sample window whose first sample is pattern entry offset,
  // with the DC estimate frozen at zero, as a capture word
  function automatic logic [31:0] reference_phasor(int offset, logic [31:0] ftw);
    longint sum_cos;
    longint sum_sin;
    int     sample;
    int     sine;
    int     cosine;
    sum_cos = 0;
    sum_sin = 0;
    for (int k = 0; k < 1024; k++) begin
      sample = $signed(pattern[(offset + k) % 1024][11:0]);
      oscillator(32'(k) * ftw, sine, cosine);
      sum_cos += longint'(sample) * cosine;
      sum_sin += longint'(sample) * sine;
    end
    return {normalize(sum_sin, 1024), normalize(sum_cos, 1024)};
  endfunction

  function automatic int distance16(logic [15:0] first, logic [15:0] second);
    int difference;
    difference = int'($signed(first)) - int'($signed(second));
    return (difference < 0) ? -difference : difference;
  endfunction

  function automatic logic [31:0] case_register(logic [15:0] address, logic [31:0] otherwise);
    logic [31:0] value;
    value = otherwise;
    for (int index = 0; index < case_write_count; index++)
      if (case_writes[index][79:48] == 0 && case_writes[index][47:32] == address) value = case_writes[index][31:0];
    return value;
  endfunction

  // A CAPTURE write with ARM = 0 while no capture runs stores nothing, so TONE
  // keeps the value of the last write that started a capture
  task automatic capture_tone_kept(input int tone, input string what);
    int          other;
    logic [31:0] count;
    other = (tone + 1) % num_tones;
    reg_read(RegCaptureCount, count);
    reg_write(RegCapture, other << 8);
    reg_check(RegCapture, tone << 8, $sformatf("%s: CAPTURE after a write of ARM = 0 and TONE %0d", what, other));
    reg_check(RegCaptureCount, count, $sformatf("%s: CAPTURE_COUNT after a write of ARM = 0", what));
  endtask

  // irq edge of the idle capture, counted from its stream start
  int unsigned capture_irq_offset = 0;

  // A capture armed with the bus idle: 256 windows in sync mode, each three
  // samples after the last one's end, so that each sees the repeating pattern
  // turned further; then irq. Capture buffer 1 must hold the reference phasor
  // computed here, and buffer 0 a measurement phasor that the turn leaves
  // nearly unchanged, since it is taken in the reference frame.
  task automatic gates_capture_idle();
    int          base;
    int          tone;
    int unsigned deadline;
    int unsigned first;
    logic [31:0] data;
    logic [31:0] entry_first;
    logic [31:0] expected;
    logic [31:0] ftw;
    logic [95:0] record;
    int          mismatches;
    int          worst;
    tone = num_tones - 1;
    ftw = case_register(RegFtw0 + 16'(4 * tone), 0);
    reg_write(RegCtrl, CtrlSyncMode | CtrlDcFreeze);
    wait_cycles(100);
    write_expect(RegStatus, 32'h1F, 4'hF, Okay);
    reg_write(RegIrqEnable, 32'h1);
    reg_write(RegCapture, 32'h1 | (tone << 8));
    reg_write(RegCtrl, CtrlRun | CtrlSyncMode | CtrlDcFreeze);
    checks++;
    if (irq !== 1'b0) fail("capture: irq high before the capture ran");
    base = rec_count;
    at_drive();
    first = cycle + 48;
    start_stream(first, 0, 1'b1);
    clear_syncs();
    for (int window = 0; window < 260; window++) add_sync(first + 64 + 1027 * window);

    // The bus stays idle until irq
    deadline = cycle + 257 * 1027 + 4000;
    while (irq !== 1'b1 && cycle < deadline) at_sample();
    capture_irq_offset = cycle - 1 - first;
    checks++;
    if (irq !== 1'b1) fail("capture: irq did not rise after 256 windows with the bus idle");
    checks++;
    if (rec_count - base < 255) fail($sformatf("capture: irq rose after only %0d records", rec_count - base));
    reg_write(RegCtrl, CtrlSyncMode | CtrlDcFreeze);
    wait_cycles(1100 + 200 * num_tones);
    stop_stream();
    reg_write(RegIrqEnable, 32'h0);
    wait_cycles(6);
    checks++;
    if (irq !== 1'b0) fail("capture: irq high with CAPTURE_DONE set and IRQ_ENABLE 0");
    reg_write(RegIrqEnable, 32'h1);
    wait_cycles(6);
    checks++;
    if (irq !== 1'b1) fail("capture: irq low with CAPTURE_DONE set and enabled");

    reg_read(RegStatus, data);
    checks++;
    if (data[0] !== 1'b1 || data[18] !== 1'b0 || data[16] !== 1'b0)
      fail($sformatf("capture: STATUS reads %08h, CAPTURE_DONE set and RUNNING, CAPTURE_BUSY clear expected", data));
    reg_check(RegCaptureCount, 256, "capture: CAPTURE_COUNT after a full capture");
    reg_check(RegCapture, tone << 8, "capture: ARM clear and TONE kept after the capture");
    capture_tone_kept(tone, "capture ended");

    mismatches = 0;
    worst = 0;
    for (int entry = 0; entry < 256; entry++) begin
      reg_read(Capture1Base + 16'(entry * 4), data);
      expected = reference_phasor((64 + 1027 * entry) % 1024, ftw);
      if (data !== expected) begin
        if (mismatches == 0)
          fail($sformatf("capture buffer 1 entry %0d: R of tone %0d is %08h, the oscillator and the sums give %08h",
                         entry, tone, data, expected));
        mismatches++;
      end
      reg_read(Capture0Base + 16'(entry * 4), data);
      if (entry == 0) entry_first = data;
      if (worst < distance16(data[15:0], entry_first[15:0])) worst = distance16(data[15:0], entry_first[15:0]);
      if (worst < distance16(data[31:16], entry_first[31:16])) worst = distance16(data[31:16], entry_first[31:16]);
    end
    checks += 2;
    if (mismatches != 0) fail($sformatf("capture buffer 1: %0d of 256 entries differ from the computed R", mismatches));
    if (entry_first == 0 || worst > 16)
      fail($sformatf("capture buffer 0: entry 0 is %08h, later entries differ from it by up to %0d in I or Q", entry_first,
                     worst));

    // Records in order, with the timestamps of their ts_clk edges
    mismatches = 0;
    for (int index = base; index < rec_count && index < MaxLog; index++) begin
      record = rec_log[index];
      if (record[63:60] != rec_log[base][63:60] + 4'(index - base) || record[59:57] != 0 || record[52:48] != 0 ||
          record[95:64] != sync_stamp[index - base])
        mismatches++;
    end
    checks++;
    if (mismatches != 0)
      fail($sformatf("capture: %0d of %0d records with wrong SEQ, flags or timestamp", mismatches, rec_count - base));

    write_expect(RegStatus, 32'h1, 4'hF, Okay);
    wait_cycles(8);
    checks++;
    if (irq !== 1'b0) fail("capture: irq still high after CAPTURE_DONE was cleared");
    reg_check_masked(RegStatus, 32'h17, 32'h0, "capture: STATUS after clearing CAPTURE_DONE");
  endtask

  // Capture write and firmware read on port 0
  //
  // The same 256 windows again, on a pattern turned by five samples, so that every
  // entry of buffer 1 differs from the one that the idle capture left. The idle
  // capture's irq edge gives the end of this one: irq rises at the first cfg_clk edge
  // at least two adc_clk edges after the edge that registers the last write. A read
  // accepted four edges before irq is admitted in the cycle after that edge when the
  // edge falls between two cfg_clk edges, and is refused otherwise. Refused reads
  // come back to back up to that read, which must give SLVERR or the stored entry,
  // and every read after it must give the stored entry.

  task automatic capture_read_at(input int unsigned accept_edge, input logic [15:0] address,
                                 output logic [31:0] data, output logic [1:0] response);
    bit done;
    bit accepted;
    while (cycle + 4 < accept_edge) at_drive();
    axi_now = 1'b1;
    axi_read(address, data, response, done, accepted);
    checks++;
    if (!done || axi_accept_edge != accept_edge)
      fail($sformatf("capture read of %04h aimed at edge %0d: accepted at %0d, done %b", address, accept_edge,
                     axi_accept_edge, done));
  endtask

  task automatic gates_capture_collision();
    localparam int Refused = 6;
    localparam int Spacing = 10;
    localparam int AimBeforeIrq = 4;
    int          tone;
    int          mismatches;
    int          worst;
    int unsigned first;
    int unsigned aim;
    logic [23:0] turned [1024];
    logic [31:0] ftw;
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] entry_first;
    logic [1:0]  response;
    logic [15:0] address;
    tone = num_tones - 1;
    ftw = case_register(RegFtw0 + 16'(4 * tone), 0);
    for (int index = 0; index < 1024; index++) turned[index] = pattern[(index + 5) % 1024];
    pattern = turned;
    write_expect(RegStatus, 32'h1F, 4'hF, Okay);
    reg_write(RegIrqEnable, 32'h1);
    reg_write(RegCapture, 32'h1 | (tone << 8));
    reg_write(RegCtrl, CtrlRun | CtrlSyncMode | CtrlDcFreeze);
    at_drive();
    first = cycle + 48;
    start_stream(first, 0, 1'b1);
    clear_syncs();
    for (int window = 0; window < 260; window++) add_sync(first + 64 + 1027 * window);
    aim = first + capture_irq_offset - AimBeforeIrq;

    // refused while the capture runs
    wait_until_cycle(aim - Spacing * Refused - 40);
    checks++;
    if (irq !== 1'b0) fail("capture collision: irq high before the last reads were refused");
    for (int step = Refused; step >= 1; step--) begin
      address = Capture0Base + 16'((step % 2) * 16'h0400 + 255 * 4);
      capture_read_at(aim - Spacing * step, address, data, response);
      checks++;
      if (response !== SlvErr)
        fail($sformatf("capture collision: read of %04h accepted %0d edges before the aimed one gave %b with %08h while the capture ran",
                       address, Spacing * step, response, data));
    end

    // the aimed read, then more back to back
    expected = reference_phasor((64 + 1027 * 255) % 1024, ftw);
    capture_read_at(aim, Capture1Base + 16'(255 * 4), data, response);
    checks++;
    if (!(response === SlvErr && data === 32'h0) && !(response === Okay && data === expected))
      fail($sformatf("capture collision: read of entry 255 accepted as the capture ended gave %b with %08h, the stored entry is %08h",
                     response, data, expected));
    $display("capture collision: the read of entry 255 accepted at edge %0d, %0d before irq, was %s", aim, AimBeforeIrq,
             (response === Okay) ? "admitted and returned the stored entry" : "refused");
    for (int entry = 255; entry > 251; entry--) begin
      read_expect(Capture0Base + 16'(entry * 4), data, Okay);
      if (entry == 255) entry_first = data;
      checks++;
      if (distance16(data[15:0], entry_first[15:0]) > 16 || distance16(data[31:16], entry_first[31:16]) > 16)
        fail($sformatf("capture collision: buffer 0 entry %0d reads %08h just after the capture, entry 255 %08h",
                       entry, data, entry_first));
      expected = reference_phasor((64 + 1027 * (entry - 1)) % 1024, ftw);
      read_expect(Capture1Base + 16'((entry - 1) * 4), data, Okay);
      checks++;
      if (data !== expected)
        fail($sformatf("capture collision: buffer 1 entry %0d reads %08h just after the capture, stored %08h",
                       entry - 1, data, expected));
    end
    checks++;
    if (irq !== 1'b1) fail("capture collision: irq low after the reads that followed the end of the capture");
    reg_write(RegCtrl, CtrlSyncMode | CtrlDcFreeze);
    wait_cycles(1100 + 200 * num_tones);
    stop_stream();
    reg_check(RegCaptureCount, 256, "capture collision: CAPTURE_COUNT");
    reg_check(RegCapture, tone << 8, "capture collision: CAPTURE after the capture");

    // every entry intact
    mismatches = 0;
    worst = 0;
    for (int entry = 0; entry < 256; entry++) begin
      reg_read(Capture1Base + 16'(entry * 4), data);
      expected = reference_phasor((64 + 1027 * entry) % 1024, ftw);
      if (data !== expected) begin
        if (mismatches == 0)
          fail($sformatf("capture collision: buffer 1 entry %0d is %08h, expected %08h", entry, data, expected));
        mismatches++;
      end
      reg_read(Capture0Base + 16'(entry * 4), data);
      if (worst < distance16(data[15:0], entry_first[15:0])) worst = distance16(data[15:0], entry_first[15:0]);
      if (worst < distance16(data[31:16], entry_first[31:16])) worst = distance16(data[31:16], entry_first[31:16]);
    end
    checks += 2;
    if (mismatches != 0) fail($sformatf("capture collision: %0d of 256 entries of buffer 1 differ", mismatches));
    if (worst > 16) fail($sformatf("capture collision: buffer 0 entries differ by up to %0d in I or Q", worst));
    write_expect(RegStatus, 32'h1, 4'hF, Okay);
    reg_write(RegIrqEnable, 32'h0);
  endtask

  task automatic test_gates();
    power_up(1'b0);
    read_id();
    capture_tone_kept(0, "idle after reset");
    load_case("workload");
    load_tables();
    rec_mode = RecLog;
    gates_sync_idle();
    gates_capture_idle();
    gates_capture_collision();

    // Every gate forced open: resets held while test_mode changes
    at_sample();
    adc_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    ts_rst_n = 1'b0;
    wait_cycles(8);
    test_mode = 1'b1;
    ts_model_bypass = 1'b1;
    wait_cycles(40);
    at_ts_fall();
    ts_rst_n = 1'b1;
    at_sample();
    adc_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    wait_cycles(8);
    load_case("workload");
    run_case_strict();
    case_final_checks();
    $display("gates: workload with test_mode = 1 gave the model's records");
  endtask

  // Resets

  task automatic background_traffic();
    logic [31:0] data;
    logic [1:0]  response;
    bit          done;
    bit          accepted;
    int          epoch;
    int          count;
    count = 0;
    traffic_running = 1'b1;
    while (traffic_on) begin
      epoch = adc_reset_epoch;
      if (count % 2 == 0) axi_read(RegId, data, response, done, accepted);
      else axi_write(RegIrqEnable, 32'h0, 4'hF, response, done, accepted);
      if (done) begin
        checks++;
        if (response == SlvErr && epoch == adc_reset_epoch)
          fail("traffic: SLVERR with no adc_clk reset during the transfer");
        if (response == Okay && count % 2 == 0 && data !== {IdUpper, 8'(num_tones)})
          fail($sformatf("traffic: ID read gave %08h", data));
      end
      count++;
    end
    traffic_running = 1'b0;
  endtask

  task automatic stop_traffic();
    traffic_on = 1'b0;
    wait (traffic_running == 1'b0);
  endtask

  task automatic resets_minimum();
    logic [31:0] data;
    reg_write(RegWinLen, 2000);
    reg_write(RegLmsMu, 7);
    reg_write(RegIrqEnable, 32'h1F);

    // adc_clk reset alone
    at_sample();
    adc_rst_n = 1'b0;
    adc_reset_epoch++;
    repeat (8) at_sample();
    adc_rst_n = 1'b1;
    read_after_reset("adc_rst_n alone");
    reg_check(RegWinLen, 1024, "WIN_LEN after adc_rst_n");
    reg_check(RegLmsMu, 4, "LMS_MU after adc_rst_n");
    reg_check(RegIrqEnable, 0, "IRQ_ENABLE after adc_rst_n");

    // cfg_clk reset alone keeps the registers
    reg_write(RegWinLen, 2000);
    at_sample();
    cfg_rst_n = 1'b0;
    repeat (8) at_sample();
    cfg_rst_n = 1'b1;
    read_after_reset("cfg_rst_n alone");
    reg_check(RegWinLen, 2000, "WIN_LEN after cfg_rst_n alone");

    // ts_clk reset alone
    pulse_ts_reset(4);
    at_sample();
    read_after_reset("ts_rst_n alone");

    // All together
    at_ts_fall();
    ts_rst_n = 1'b0;
    at_sample();
    adc_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    adc_reset_epoch++;
    repeat (8) at_sample();
    adc_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    read_after_reset("all resets together");
    reg_check(RegWinLen, 1024, "WIN_LEN after all resets");
    repeat (4) at_ts_fall();
    ts_rst_n = 1'b1;
    at_sample();
    read_after_reset("ts_rst_n at the end of all resets");
    reg_read(RegStatus, data);
    checks++;
    if (data[4:0] != 0) fail($sformatf("STATUS reads %08h after all resets", data));
  endtask

  // irq is low during a cfg_clk reset and follows STATUS again after it
  task automatic resets_irq();
    reg_write(RegCtrl, CtrlRun | CtrlSyncMode);
    at_drive();
    clear_syncs();
    add_sync(cycle + 60);
    add_sync(cycle + 160);
    wait_cycles(400);
    reg_write(RegCtrl, 0);
    reg_write(RegIrqEnable, 32'h4);
    wait_cycles(8);
    checks++;
    if (irq !== 1'b1) fail("irq low with WINDOW_SHORT set and enabled");
    pulse_cfg_reset(cycle + 1, 16);
    wait_cycles(12);
    checks++;
    if (irq !== 1'b1) fail("irq did not return after cfg_rst_n with WINDOW_SHORT still set");
    write_expect(RegStatus, 32'h4, 4'hF, Okay);
    reg_write(RegIrqEnable, 0);
    wait_cycles(1300 + 200 * num_tones);
  endtask

  // A ts_clk reset starts no window: neither a ts_sync edge inside it, nor
  // the release while ts_sync is still high after an edge taken before it
  task automatic resets_ts_sync();
    int          base;
    int unsigned first;
    reg_write(RegCtrl, CtrlRun | CtrlSyncMode);
    write_expect(RegShortCount, 32'h0, 4'hF, Okay);
    write_expect(RegRecordCount, 32'h0, 4'hF, Okay);
    base = rec_count;
    ts_sync_manual = 1'b1;
    at_ts_fall();
    ts_rst_n = 1'b0;
    at_ts_fall();
    ts_sync = 1'b1;
    repeat (3) at_ts_fall();
    ts_rst_n = 1'b1;
    repeat (6) at_ts_fall();
    ts_sync = 1'b0;
    wait_cycles(1500 + 200 * num_tones);
    checks++;
    if (rec_count != base) fail("a ts_sync edge during ts_rst_n, held high after it, started a window");
    reg_check(RegRecordCount, 0, "RECORD_COUNT after a ts_sync edge during ts_rst_n");
    reg_check(RegShortCount, 0, "SHORT_COUNT after a ts_sync edge during ts_rst_n");

    at_ts_fall();
    ts_sync = 1'b1;
    repeat (3) at_ts_fall();
    ts_rst_n = 1'b0;
    repeat (4) at_ts_fall();
    ts_rst_n = 1'b1;
    repeat (6) at_ts_fall();
    ts_sync = 1'b0;
    ts_sync_manual = 1'b0;
    wait_cycles(1500 + 200 * num_tones);
    checks++;
    if (rec_count != base + 1) fail($sformatf("one ts_sync edge before a ts_rst_n held high through it gave %0d records, not 1",
                                             rec_count - base));
    reg_check(RegShortCount, 0, "SHORT_COUNT: the release of ts_rst_n with ts_sync high must not cut the window");

    // ts_rst_n a fifth of a period after the capturing ts_clk edge clears the
    // capture before the next adc_clk edge can take it
    base = rec_count;
    at_drive();
    clear_syncs();
    first = cycle + 60;
    add_sync(first);
    wait_until_cycle(first - 5);
    ts_rst_n = 1'b0;
    repeat (4) at_ts_fall();
    ts_rst_n = 1'b1;
    wait_cycles(1500 + 200 * num_tones);
    checks++;
    if (sync_next != 1) fail("ts_clk edge for the capture cleared by ts_rst_n was not placed");
    checks++;
    if (rec_count != base) fail("a sync capture cleared by ts_rst_n before adc_clk could take it started a window");
    reg_write(RegCtrl, 0);
  endtask

  // Each reset in mid-traffic, on the workload case
  task automatic resets_mid_traffic();
    logic [31:0] lost;
    int unsigned reset_edge;
    int          must_have;
    int          base;
    logic [1:0]  response;
    bit          done;
    bit          accepted;
    int          accepts;
    rec_mode = RecTolerant;
    case_setup_writes();
    case_launch();
    base = rec_count;
    traffic_on = 1'b1;
    fork
      background_traffic();
      case_timed_writes();
    join_none

    // Latency of the first record, for the sweeps
    wait_records(base + 1, case_last_end(), "resets: first record");
    cal_latency = int'(rec_log_edge[base]) - int'(window_end_edge(0));
    $display("resets: first record rose %0d cycles after its window ended", cal_latency);

    // ts_clk reset inside window 1
    wait_until_cycle(case_t0 + kept_first[1] + 300);
    pulse_ts_reset(4);

    // cfg_clk reset around the hand-over of record 2
    pulse_cfg_reset(window_end_edge(2) + cal_latency - 2, 16);

    // adc_clk reset inside window 5 while a write waits for its answer
    wait_until_cycle(case_t0 + kept_first[5] + 200);
    wait_records(base + 5, 2000, "resets: records before the adc_clk reset");
    reg_read(RegLostCount, lost);
    checks++;
    if (lost > rec_skipped || rec_lost_flags > lost)
      fail($sformatf("cfg_rst_n: LOST_COUNT %0d, %0d records missing, %0d with LOST_BEFORE", lost, rec_skipped,
                     rec_lost_flags));
    stop_traffic();
    accepts = accept_count;
    fork
      axi_write(RegIrqEnable, 32'h0, 4'hF, response, done, accepted);
      begin
        wait (accept_count != accepts);
        reset_edge = axi_accept_edge + 1;
        pulse_adc_reset(reset_edge, 16);
      end
    join
    checks++;
    if (!done || response !== SlvErr)
      fail($sformatf("adc_rst_n after edge %0d cut a write accepted at edge %0d: response %b at edge %0d, SLVERR expected",
                     reset_edge, axi_accept_edge, response, axi_answer_edge));
    stop_stream();
    wait_cycles(100);
    must_have = 0;
    for (int index = 0; index < case_records; index++)
      if (window_end_edge(index) + 150 * num_tones + 20 < reset_edge) must_have = index + 1;
    checks++;
    if (rec_next < must_have)
      fail($sformatf("adc_rst_n: %0d records delivered, %0d windows had ended well before it", rec_next, must_have));
    checks++;
    if (rec_skipped > 1) fail($sformatf("resets in mid-traffic lost %0d records", rec_skipped));
    rec_mode = RecLog;
  endtask

  // adc_clk reset swept across a register write
  task automatic resets_sweep_adc_write();
    logic [1:0]  response;
    bit          done;
    bit          accepted;
    int unsigned first;
    int unsigned assert_edge;
    int          expected;
    for (int step = 0; step < 24; step++) begin
      at_drive();
      first = cycle;
      assert_edge = first + 1 + step;
      axi_now = 1'b1;
      fork
        axi_write(RegWinLen, 32'(2000 + step), 4'hF, response, done, accepted);
        pulse_adc_reset(assert_edge, 16);
      join
      checks++;
      if (!done || !accepted) begin
        fail($sformatf("adc_rst_n at step %0d of a write: no response", step));
      end else if (axi_accept_edge > assert_edge && axi_accept_edge <= assert_edge + 18) begin
        // accepted in reset, already reported by the monitor
        continue;
      end else if (axi_accept_edge <= assert_edge) begin
        expected = 1024;
        if (axi_answer_edge <= assert_edge && response !== Okay)
          fail($sformatf("adc_rst_n at step %0d: write answered before the reset with %b", step, response));
        if (axi_answer_edge > assert_edge + 2 && response !== SlvErr)
          fail($sformatf("adc_rst_n at step %0d: write accepted at edge %0d and cut at %0d answered %b, not SLVERR",
                         step, axi_accept_edge, assert_edge, response));
      end else begin
        expected = 2000 + step;
        if (response !== Okay)
          fail($sformatf("adc_rst_n at step %0d: write accepted after the reset answered %b", step, response));
      end
      wait_cycles(4);
      reg_check(RegWinLen, expected, $sformatf("WIN_LEN after adc_rst_n at step %0d of its write", step));
    end
  endtask

  // cfg_clk reset swept across a register write
  task automatic resets_sweep_cfg_write();
    logic [1:0]  response;
    logic [31:0] value;
    bit          done;
    bit          accepted;
    int unsigned first;
    int          previous;
    int          written;
    reg_read(RegWinLen, value);
    previous = value;
    for (int step = 0; step < 24; step++) begin
      written = 3000 + step;
      at_drive();
      first = cycle;
      axi_now = 1'b1;
      fork
        axi_write(RegWinLen, 32'(written), 4'hF, response, done, accepted);
        pulse_cfg_reset(first + 1 + step, 16);
      join
      wait_cycles(6);
      reg_read(RegWinLen, value);
      checks++;
      if (done) begin
        if (response !== Okay || value != written)
          fail($sformatf("cfg_rst_n at step %0d: write answered %b before the reset, WIN_LEN %0d, expected %0d", step,
                         response, value, written));
      end else if (!accepted) begin
        if (value != previous)
          fail($sformatf("cfg_rst_n at step %0d: write never accepted, yet WIN_LEN went from %0d to %0d", step,
                         previous, value));
      end else if (value != previous && value != written) begin
        fail($sformatf("cfg_rst_n at step %0d: WIN_LEN %0d is neither the old %0d nor the new %0d", step, value,
                       previous, written));
      end
      previous = value;
    end
  endtask

  // adc_clk reset swept across the hand-over of the first record of a replay
  task automatic resets_sweep_adc_record();
    int          base;
    int          got;
    int unsigned at_edge;
    for (int offset = -10; offset <= 3; offset++) begin
      rec_mode = RecTolerant;
      case_setup_writes();
      case_launch();
      base = rec_count;
      at_edge = window_end_edge(0) + cal_latency + offset;
      pulse_adc_reset(at_edge, 16);
      stop_stream();
      wait_cycles(60);
      got = rec_count - base;
      checks++;
      if (got > 1 || (got == 1 && rec_next != 1))
        fail($sformatf("adc_rst_n %0d cycles from res_valid: %0d records, first one matched model record %0d", offset,
                       got, rec_next - 1));
      checks++;
      if (offset >= 0 && got != 1)
        fail($sformatf("adc_rst_n %0d cycles after res_valid rose: the record in the FIFO was not delivered", offset));
    end
    rec_mode = RecLog;
  endtask

  // adc_clk reset while table reads wait on post-processing
  task automatic resets_sweep_table_read();
    int          base;
    int unsigned at_edge;
    bit          hammer;
    logic [31:0] data;
    logic [1:0]  response;
    bit          done;
    bit          accepted;
    int          epoch;
    int          word;
    for (int step = 1; step <= 6; step++) begin
      rec_mode = RecTolerant;
      case_setup_writes();
      case_launch();
      base = rec_count;
      at_edge = window_end_edge(0) + (cal_latency - 30) * step / 7;
      wait_until_cycle(window_end_edge(0) + 2);
      hammer = 1'b1;
      fork
        begin
          while (hammer) begin
            word = next_random() % case_table_words;
            epoch = adc_reset_epoch;
            axi_read(TableBase + 16'((word / 512) * 16'h0800 + (word % 512) * 4), data, response, done, accepted);
            checks++;
            if (!done) fail("table read during post-processing: no response");
            else if (response === Okay && data !== case_tables[word])
              fail($sformatf("table word %0d read %08h during post-processing, holds %08h", word, data,
                             case_tables[word]));
            else if (response === SlvErr && epoch == adc_reset_epoch)
              fail("table read during post-processing: SLVERR with no reset");
          end
        end
        begin
          pulse_adc_reset(at_edge, 16);
          hammer = 1'b0;
        end
      join
      stop_stream();
      wait_cycles(60);
      checks++;
      if (rec_count != base)
        fail($sformatf("adc_rst_n %0d cycles into post-processing: a record was still produced", at_edge - window_end_edge(0)));
    end
    rec_mode = RecLog;
  endtask

  // cfg_clk reset swept across record hand-overs of one pass
  task automatic resets_sweep_cfg_record();
    logic [31:0] lost;
    int          offset;
    bit          delivered [MaxRecords];
    int          base;
    rec_mode = RecTolerant;
    case_setup_writes();
    case_launch();
    base = rec_count;
    traffic_on = 1'b1;
    fork
      background_traffic();
      case_timed_writes();
    join_none
    for (int index = 1; index < case_records; index++) begin
      offset = -8 + 2 * (index - 1);
      pulse_cfg_reset(window_end_edge(index) + cal_latency + offset, 16);
    end
    while (cycle < case_last_end() + 200 * num_tones) at_sample();
    wait (stream_go == 1'b0);
    stop_traffic();
    for (int index = 0; index < case_records; index++) delivered[index] = 1'b0;
    for (int index = base; index < rec_count && index < MaxLog; index++)
      if (rec_log_index[index] >= 0) delivered[rec_log_index[index]] = 1'b1;
    for (int index = 1; index < case_records; index++) begin
      offset = -8 + 2 * (index - 1);
      checks++;
      if (offset >= 2 && !delivered[index])
        fail($sformatf("cfg_rst_n %0d cycles after res_valid rose: record %0d, already taken, went missing", offset, index));
    end
    reg_read(RegLostCount, lost);
    checks++;
    if (lost > rec_skipped || rec_lost_flags > lost)
      fail($sformatf("cfg_rst_n sweep: LOST_COUNT %0d, %0d records missing, %0d with LOST_BEFORE", lost, rec_skipped,
                     rec_lost_flags));
    $display("cfg_rst_n sweep: %0d of %0d records missing, LOST_COUNT %0d", rec_skipped, case_records, lost);
    rec_mode = RecLog;
  endtask

  // cfg_clk reset while a table read waits on post-processing. The read is
  // cut with no answer, and the transfer presented at the release must
  // complete, so the adc_clk side has to drop the orphaned access. Windows
  // run free at 1,024 samples, so the last tone's table is held at a fixed
  // place in every period; the read is swept across it.
  task automatic resets_cfg_table_wait();
    logic [31:0] data;
    logic [1:0]  response;
    bit          done;
    bit          accepted;
    int          accepts;
    int          base;
    int unsigned first_rise;
    int unsigned present_edge;
    rec_mode = RecLog;
    reg_write(RegWinLen, 1024);
    reg_write(RegCtrl, CtrlRun);
    base = rec_count;
    wait_records(base + 1, 3000, "cfg_rst_n during a table wait: first free-running record");
    first_rise = rec_log_edge[base];
    for (int step = 0; step < 24; step++) begin
      present_edge = first_rise + 1024 * (step + 1) - 66 + 2 * step;
      while (cycle + 1 < present_edge) at_drive();
      accepts = accept_count;
      axi_now = 1'b1;
      fork
        axi_read(TableBase + 16'((num_tones - 1) * 16'h0800 + 4 * step), data, response, done, accepted);
        begin
          wait (accept_count != accepts);
          pulse_cfg_reset(axi_accept_edge, 16);
        end
      join
      checks++;
      if (done) fail($sformatf("cfg_rst_n at step %0d: the table read cut by it was answered", step));
      read_after_reset($sformatf("cfg_rst_n during a table wait, step %0d", step));
    end
    reg_write(RegCtrl, 0);
    wait_cycles(1200 + 200 * num_tones);
  endtask

  task automatic test_resets();
    power_up(1'b0);
    read_id();
    load_case("workload");
    load_tables();
    step_note("resets_minimum");
    resets_minimum();
    step_note("resets_irq");
    resets_irq();
    step_note("resets_ts_sync");
    resets_ts_sync();
    pulse_adc_reset(cycle + 1, 16);
    wait_cycles(4);
    step_note("resets_mid_traffic");
    resets_mid_traffic();
    step_note("resets_sweep_adc_write");
    resets_sweep_adc_write();
    step_note("resets_sweep_cfg_write");
    resets_sweep_cfg_write();
    pulse_adc_reset(cycle + 1, 16);
    wait_cycles(4);
    step_note("resets_sweep_adc_record");
    resets_sweep_adc_record();
    step_note("resets_sweep_table_read");
    resets_sweep_table_read();
    step_note("resets_sweep_cfg_record");
    resets_sweep_cfg_record();
    step_note("resets_cfg_table_wait");
    resets_cfg_table_wait();
  endtask

  // Register map

  typedef struct {
    logic [15:0] address;
    logic [31:0] reset;
    logic [31:0] mask;
    string       name;
  } register_t;

  register_t registers [$];

  function automatic void add_register(logic [15:0] address, logic [31:0] reset, logic [31:0] mask, string name);
    register_t entry;
    entry.address = address;
    entry.reset = reset;
    entry.mask = mask;
    entry.name = name;
    registers.push_back(entry);
  endfunction

  function automatic void list_registers();
    registers.delete();
    add_register(RegCtrl, 0, 32'h1F, "CTRL");
    add_register(RegWinLen, 1024, 32'h3FFF, "WIN_LEN");
    add_register(RegDcShift, 12, 32'h1F, "DC_SHIFT");
    add_register(RegOvrThresh, 2040, 32'h7FF, "OVR_THRESH");
    add_register(RegLmsMu, 4, 32'hF, "LMS_MU");
    add_register(RegRangeThresh, 32'h4000, 32'hFFFF, "RANGE_THRESH");
    add_register(RegResidThresh, 32'h2000, 32'hFFFF, "RESID_THRESH");
    for (int tone = 0; tone < num_tones; tone++)
      add_register(RegFtw0 + 16'(4 * tone), 0, 32'hFFFFFFFF, $sformatf("FTW%0d", tone));
    for (int tone = 1; tone < num_tones; tone++)
      add_register(RegRatio0 + 16'(4 * tone), 32'h100, 32'hFFFF, $sformatf("RATIO%0d", tone));
    add_register(RegIrqEnable, 0, 32'h1F, "IRQ_ENABLE");
  endfunction

  function automatic logic [31:0] clamp_field(logic [15:0] address, logic [31:0] value);
    if (address == RegWinLen) return clamp(int'(value[13:0]), 1024, 8192);
    if (address == RegDcShift) return clamp(int'(value[4:0]), 8, 16);
    return value;
  endfunction

  task automatic axi_reset_values();
    logic [31:0] data;
    list_registers();
    foreach (registers[index])
      reg_check(registers[index].address, registers[index].reset, {registers[index].name, " reset value"});
    reg_check(RegCapture, 0, "CAPTURE reset value");
    reg_check(RegCaptureCount, 0, "CAPTURE_COUNT reset value");
    reg_check(RegStatus, 0, "STATUS reset value");
    reg_check(RegLostCount, 0, "LOST_COUNT reset value");
    reg_check(RegShortCount, 0, "SHORT_COUNT reset value");
    reg_check(RegRecordCount, 0, "RECORD_COUNT reset value");
    for (int tone = 0; tone < num_tones; tone++) begin
      reg_check(RegLeak0 + 16'(8 * tone), 0, $sformatf("LEAK_I%0d reset value", tone));
      reg_check(RegLeak0 + 16'(8 * tone + 4), 0, $sformatf("LEAK_Q%0d reset value", tone));
    end
    checks++;
    if (irq !== 1'b0) fail("irq high after reset");
  endtask

  // A value for register index that differs from the others and needs no clamp
  function automatic logic [31:0] distinct_value(int index, int pass);
    logic [15:0] address;
    address = registers[index].address;
    if (address == RegWinLen) return 1100 + 100 * pass;
    if (address == RegDcShift) return 9 + pass;
    if (address == RegCtrl) return (pass == 0) ? 32'h1A : 32'h16;
    return (32'h9E3779B9 * (index + 3 + 17 * pass)) & registers[index].mask;
  endfunction

  task automatic axi_read_write();
    int          position;
    logic [31:0] patterns [6];
    logic [31:0] wide_lengths [8];
    logic [31:0] wide_shifts [8];
    logic [31:0] value;
    logic [31:0] expected;
    logic [15:0] address;
    patterns = '{32'hFFFFFFFF, 32'h00000000, 32'hA5A5A5A5, 32'h5A5A5A5A, 32'h00001401, 32'h12345678};
    // The clamped registers are written with in-range fields only, below
    foreach (registers[index]) begin
      address = registers[index].address;
      if (address == RegWinLen || address == RegDcShift) continue;
      foreach (patterns[which]) begin
        value = patterns[which];
        if (address == RegCtrl) value[0] = 1'b0;
        reg_write(address, value);
        expected = clamp_field(address, value & registers[index].mask);
        reg_check(address, expected, $sformatf("%s after writing %08h", registers[index].name, value));
      end
      reg_write(address, registers[index].reset);
    end

    // Every register keeps its own value: written in both orders, all read back
    for (int pass = 0; pass < 2; pass++) begin
      for (int step = 0; step < registers.size(); step++) begin
        position = (pass == 0) ? step : registers.size() - 1 - step;
        reg_write(registers[position].address, distinct_value(position, pass));
      end
      foreach (registers[which])
        reg_check(registers[which].address, distinct_value(which, pass),
                  $sformatf("%s after all registers were written (pass %0d)", registers[which].name, pass));
    end
    foreach (registers[which]) reg_write(registers[which].address, registers[which].reset);

    // Clamps at the edges
    reg_write(RegWinLen, 1023);
    reg_check(RegWinLen, 1024, "WIN_LEN written 1023");
    reg_write(RegWinLen, 8193);
    reg_check(RegWinLen, 8192, "WIN_LEN written 8193");
    reg_write(RegWinLen, 8192);
    reg_check(RegWinLen, 8192, "WIN_LEN written 8192");
    reg_write(RegWinLen, 1024);
    reg_check(RegWinLen, 1024, "WIN_LEN written 1024");
    reg_write(RegDcShift, 7);
    reg_check(RegDcShift, 8, "DC_SHIFT written 7");
    reg_write(RegDcShift, 17);
    reg_check(RegDcShift, 16, "DC_SHIFT written 17");
    reg_write(RegDcShift, 16);
    reg_check(RegDcShift, 16, "DC_SHIFT written 16");

    // Wide words: bits above the field are dropped before the clamp
    wide_lengths = '{32'h00000000, 32'h000003FF, 32'h00003FFF, 32'hFFFFFFFF, 32'h00004000, 32'h00015000,
                     32'h80002001, 32'h000104D2};
    wide_shifts = '{32'h00000020, 32'h000000E3, 32'hFFFFFFFF, 32'h0000003B, 32'h0000002C, 32'h12345669,
                    32'h00000100, 32'h7FFFFFF0};
    foreach (wide_lengths[which]) begin
      reg_write(RegWinLen, wide_lengths[which]);
      reg_check(RegWinLen, clamp_field(RegWinLen, wide_lengths[which]),
                $sformatf("WIN_LEN written %08h", wide_lengths[which]));
    end
    foreach (wide_shifts[which]) begin
      reg_write(RegDcShift, wide_shifts[which]);
      reg_check(RegDcShift, clamp_field(RegDcShift, wide_shifts[which]),
                $sformatf("DC_SHIFT written %08h", wide_shifts[which]));
    end
    reg_write(RegWinLen, 1024);
    reg_write(RegDcShift, 12);

  endtask

  task automatic axi_strobes();
    logic [31:0] merged;
    for (int strobe = 0; strobe < 16; strobe++) begin
      reg_write(RegFtw0, 32'h11223344);
      write_expect(RegFtw0, 32'hAABBCCDD, 4'(strobe), Okay);
      for (int lane = 0; lane < 4; lane++)
        merged[lane * 8 +: 8] = strobe[lane] ? 8'(32'hAABBCCDD >> (lane * 8)) : 8'(32'h11223344 >> (lane * 8));
      reg_check(RegFtw0, merged, $sformatf("FTW0 after a write with strobe %04b", 4'(strobe)));
    end
    reg_write(RegWinLen, 32'h1400);
    write_expect(RegWinLen, 32'hFFFFFFFF, 4'b0001, Okay);
    reg_check(RegWinLen, 32'h14FF, "WIN_LEN after a low-byte write");
    write_expect(RegWinLen, 32'h00000000, 4'b0010, Okay);
    reg_check(RegWinLen, 1024, "WIN_LEN after a high-byte write of zero, clamped");
    reg_write(RegFtw0, 0);
  endtask

  task automatic axi_errors();
    logic [15:0] unmapped [$];
    logic [31:0] data;
    unmapped = '{16'h0040, 16'h0068, 16'h006C, 16'h0084, 16'h0088, 16'h009C, 16'h00FC, 16'h0100, 16'h0800,
                 16'h1000, 16'h1FFC, 16'h4800, 16'h7FFC, 16'h8800, 16'hC000, 16'hFFFC};
    // the words above the last tone's FTW, RATIO, LEAK and table
    unmapped.push_back(RegFtw0 + 16'(4 * num_tones));
    unmapped.push_back(RegRatio0 + 16'(4 * num_tones));
    unmapped.push_back(RegLeak0 + 16'(8 * num_tones));
    unmapped.push_back(TableBase + 16'(num_tones * 16'h0800));
    foreach (unmapped[index]) begin
      read_expect(unmapped[index], data, SlvErr);
      checks++;
      if (data !== 0) fail($sformatf("read of unmapped %04h returned %08h", unmapped[index], data));
      write_expect(unmapped[index], 32'hFFFFFFFF, 4'hF, SlvErr);
    end

    // Read-only registers
    write_expect(RegId, 32'hFFFFFFFF, 4'hF, SlvErr);
    reg_check(RegId, {IdUpper, 8'(num_tones)}, "ID after a write");
    write_expect(RegCaptureCount, 32'hFFFFFFFF, 4'hF, SlvErr);
    reg_check(RegCaptureCount, 0, "CAPTURE_COUNT after a write");
    for (int tone = 0; tone < num_tones; tone++) begin
      write_expect(RegLeak0 + 16'(8 * tone), 32'h00123456, 4'hF, SlvErr);
      write_expect(RegLeak0 + 16'(8 * tone + 4), 32'h00123456, 4'hF, SlvErr);
    end
    reg_check(RegLeak0, 0, "LEAK_I0 after a write");

    // Address bits 1:0 are ignored
    reg_write(RegLmsMu + 16'h2, 9);
    reg_check(RegLmsMu, 9, "LMS_MU written at offset 2");
    for (int offset = 1; offset < 4; offset++)
      reg_check(RegLmsMu + 16'(offset), 9, $sformatf("LMS_MU read at offset %0d", offset));
    reg_write(RegLmsMu, 4);
  endtask

  // Both orders of address and data, and slow response takers
  task automatic axi_handshakes();
    int waited;
    bit bad;
    for (int order = 0; order < 2; order++) begin
      axi_acquire();
      at_drive();
      s_axi_awaddr = RegRangeThresh;
      s_axi_wdata = 32'h1111 * (order + 1);
      s_axi_wstrb = 4'hF;
      if (order == 0) s_axi_awvalid = 1'b1;
      else s_axi_wvalid = 1'b1;
      bad = 1'b0;
      repeat (6) begin
        at_sample();
        if (s_axi_awready || s_axi_wready) bad = 1'b1;
      end
      checks++;
      if (bad) fail($sformatf("a ready rose with only %s valid", (order == 0) ? "awvalid" : "wvalid"));
      at_drive();
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
      waited = 0;
      do begin
        at_sample();
        waited++;
      end while (!(s_axi_awready && s_axi_wready) && waited < 100);
      at_drive();
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      waited = 0;
      do begin
        at_sample();
        waited++;
      end while (!(s_axi_bvalid && s_axi_bready) && waited < 100);
      checks++;
      if (waited >= 100 || s_axi_bresp !== Okay) fail("write with valids in turn: no OKAY response");
      axi_release();
      reg_check(RegRangeThresh, 32'h1111 * (order + 1), "RANGE_THRESH after valids in turn");
    end

    bready_delay = 5;
    rready_delay = 7;
    reg_write(RegRangeThresh, 32'h2468);
    reg_check(RegRangeThresh, 32'h2468, "RANGE_THRESH with slow bready and rready");
    bready_delay = 0;
    rready_delay = 0;
    reg_write(RegRangeThresh, 32'h4000);
  endtask

  // A read and a write presented together: the write goes first
  task automatic axi_same_cycle();
    int          write_edge;
    int          read_edge;
    bit          got_write;
    bit          got_read;
    logic [31:0] data;
    int          waited;
    reg_write(RegResidThresh, 32'h0123);
    axi_acquire();
    at_drive();
    s_axi_awaddr = RegResidThresh;
    s_axi_wdata = 32'h0BEE;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_araddr = RegResidThresh;
    s_axi_arvalid = 1'b1;
    write_edge = 0;
    read_edge = 0;
    got_write = 1'b0;
    got_read = 1'b0;
    data = '0;
    waited = 0;
    while (!(got_write && got_read) && waited < 200) begin
      at_sample();
      waited++;
      if (s_axi_awvalid && s_axi_awready) write_edge = cycle + 1;
      if (s_axi_arvalid && s_axi_arready) read_edge = cycle + 1;
      if (s_axi_bvalid && s_axi_bready) begin
        got_write = 1'b1;
        checks++;
        if (s_axi_bresp !== Okay) fail("same-cycle write answered SLVERR");
      end
      if (s_axi_rvalid && s_axi_rready) begin
        got_read = 1'b1;
        data = s_axi_rdata;
      end
      at_drive();
      if (write_edge != 0) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
      end
      if (read_edge != 0) s_axi_arvalid = 1'b0;
    end
    axi_release();
    checks++;
    if (!got_write || !got_read || write_edge == 0 || read_edge <= write_edge || data !== 32'h0BEE)
      fail($sformatf("read and write in one cycle: write taken at %0d, read at %0d, read gave %08h; the write goes first",
                     write_edge, read_edge, data));
    reg_write(RegResidThresh, 32'h2000);
  endtask

  task automatic axi_tables();
    logic [15:0] address;
    logic [31:0] data;
    // Every table word written by load_tables, a spread of them read back
    for (int word = 0; word < case_table_words; word += 37) begin
      address = TableBase + 16'((word / 512) * 16'h0800 + (word % 512) * 4);
      reg_read(address, data);
      checks++;
      if (data !== case_tables[word])
        fail($sformatf("table word %0d at %04h reads %08h, written %08h", word, address, data, case_tables[word]));
    end

    // Byte mask on a table word
    for (int tone = 0; tone < num_tones; tone++) begin
      address = TableBase + 16'(tone * 16'h0800 + 511 * 4);
      reg_write(address, 32'hFFFFFFFF);
      write_expect(address, 32'h00000000, 4'b0101, Okay);
      reg_check(address, 32'hFF00FF00, $sformatf("table %0d word 511 after a masked write", tone));
      write_expect(address, 32'h12345678, 4'b1010, Okay);
      reg_check(address, 32'h12005600, $sformatf("table %0d word 511 after a second masked write", tone));
      reg_write(address, case_tables[tone * 512 + 511]);
    end
  endtask

  // Windows in sync mode: a short one, over-range samples at the first and
  // last sample of a window and at the threshold, for the flags, status bits,
  // counters and the capture buffers
  task automatic axi_status_and_capture();
    logic [31:0] data;
    int          base;
    int unsigned first;
    int unsigned starts [7];
    logic [15:0] flags [5];
    for (int index = 0; index < 1024; index++)
      pattern[index] = {12'($signed(stim[kept_first[1] + index][23:12]) >>> 2),
                        12'($signed(stim[kept_first[1] + index][11:0]) >>> 2)};
    case_setup_writes();
    reg_write(RegOvrThresh, 1004);
    reg_write(RegCtrl, CtrlRun | CtrlSyncMode);
    reg_write(RegCapture, 32'h1 | ((num_tones - 1) << 8));
    reg_check(RegCapture, 32'h1 | ((num_tones - 1) << 8), "CAPTURE reads ARM while running");
    reg_check_masked(RegStatus, 32'h40000, 32'h40000, "STATUS.CAPTURE_BUSY while a capture runs");
    read_expect(Capture0Base, data, SlvErr);
    read_expect(Capture1Base + 16'h3FC, data, SlvErr);
    write_expect(Capture0Base, 32'h0, 4'hF, SlvErr);
    reg_write(RegCapture, 32'h1);
    reg_check(RegCapture, 32'h1 | ((num_tones - 1) << 8), "CAPTURE after ARM written again while running");

    // Window A is cut after 300 samples, B to F follow back to back, F is cut
    // after 100 samples by G while E is post-processed
    base = rec_count;
    at_drive();
    first = cycle + 48;
    starts[0] = first + 100;
    starts[1] = first + 400;
    for (int window = 2; window < 6; window++) starts[window] = starts[window - 1] + 1024;
    starts[6] = starts[5] + 100;
    poke_count = 0;
    add_poke(starts[1] + 1023, 12'd1005, 12'd0);
    add_poke(starts[2] + 500, -12'd1004, 12'd1004);
    add_poke(starts[3], -12'd1005, -12'd1005);
    add_poke(starts[3] + 1023, -12'd1005, 12'd0);
    add_poke(starts[4] + 500, 12'd1004, -12'd1004);
    add_poke(starts[5] + 50, 12'd1005, -12'd1005);
    flags = '{16'h000A, 16'h1000, 16'h2006, 16'h3000, 16'h4008};
    start_stream(first, 0, 1'b1);
    clear_syncs();
    for (int window = 0; window < 7; window++) add_sync(starts[window]);
    wait_records(base + 5, 7000 + 200 * num_tones, "axi: windows");
    reg_write(RegCtrl, 0);
    wait_cycles(200);
    stop_stream();
    poke_count = 0;

    // Unwrap flags depend on the signal and are left out
    checks++;
    if (rec_count != base + 5) fail($sformatf("axi: windows gave %0d records, 5 expected", rec_count - base));
    for (int window = 0; window < 5 && base + window < rec_count; window++) begin
      checks++;
      if ((rec_log[base + window][63:48] & 16'hFE1F) != flags[window] ||
          rec_log[base + window][95:64] != sync_stamp[(window < 4) ? window + 1 : 6])
        fail($sformatf("axi: window %0d gave %s, flags %04h (under FE1F) and timestamp %08h expected", window + 1,
                       record_text(rec_log[base + window]), flags[window], sync_stamp[(window < 4) ? window + 1 : 6]));
    end

    reg_check(RegShortCount, 2, "SHORT_COUNT after two short windows");
    reg_check(RegRecordCount, 5, "RECORD_COUNT after five records");
    reg_check(RegCaptureCount, 5, "CAPTURE_COUNT after five kept windows");
    reg_check_masked(RegStatus, 32'h15, 32'h14, "STATUS after a short window and over-range");
    checks++;
    if (irq !== 1'b0) fail("irq high with IRQ_ENABLE 0");
    reg_write(RegIrqEnable, 32'h3);
    wait_cycles(6);
    checks++;
    if (irq !== 1'b0) fail("irq high with only CAPTURE_DONE and RECORD_LOST enabled, both clear");
    reg_write(RegIrqEnable, 32'h0);
    reg_write(RegOvrThresh, 2040);

    // Stop the capture: no CAPTURE_DONE, the entries become readable
    reg_write(RegCapture, 32'h0);
    reg_check(RegCapture, (num_tones - 1) << 8, "CAPTURE after ARM cleared");
    reg_check_masked(RegStatus, 32'h40001, 32'h0, "STATUS after the capture was stopped");
    reg_check(RegCaptureCount, 5, "CAPTURE_COUNT kept after the stop");
    read_expect(Capture0Base, data, Okay);
    read_expect(Capture1Base + 16'h4, data, Okay);
    write_expect(Capture1Base, 32'h0, 4'hF, SlvErr);

    // Write 1 to clear, irq follows
    reg_write(RegIrqEnable, 32'h4);
    wait_cycles(6);
    checks++;
    if (irq !== 1'b1) fail("irq low with WINDOW_SHORT set and enabled");
    write_expect(RegStatus, 32'hFFFF0000, 4'hF, Okay);
    reg_check_masked(RegStatus, 32'h17, 32'h14, "STATUS after writing 0 to its W1C bits");
    write_expect(RegStatus, 32'h4, 4'hF, Okay);
    wait_cycles(6);
    checks++;
    if (irq !== 1'b0) fail("irq high after WINDOW_SHORT was cleared");
    reg_check_masked(RegStatus, 32'h17, 32'h10, "STATUS after clearing WINDOW_SHORT");
    reg_write(RegIrqEnable, 32'h10);
    wait_cycles(6);
    checks++;
    if (irq !== 1'b1) fail("irq low with OVERRANGE set and enabled");
    write_expect(RegStatus, 32'h10, 4'hF, Okay);
    reg_check_masked(RegStatus, 32'h17, 32'h0, "STATUS after clearing OVERRANGE");
    reg_write(RegIrqEnable, 0);

    // Counters clear on any write
    write_expect(RegShortCount, 32'h1234, 4'hF, Okay);
    reg_check(RegShortCount, 0, "SHORT_COUNT after a write");
    write_expect(RegRecordCount, 32'h0, 4'b0001, Okay);
    reg_check(RegRecordCount, 0, "RECORD_COUNT after a write");
    write_expect(RegLostCount, 32'hFFFF, 4'hF, Okay);
    reg_check(RegLostCount, 0, "LOST_COUNT after a write");
  endtask

  // Table accesses while post-processing reads the tables
  task automatic axi_table_contention();
    int          base;
    int          word;
    int          slowest;
    int          accesses;
    logic [15:0] address;
    logic [31:0] data;
    int unsigned started;
    reg_write(RegWinLen, 1024);
    reg_write(RegCtrl, CtrlRun);
    start_stream(cycle + 8, 0, 1'b1);
    base = rec_count;
    slowest = 0;
    accesses = 0;
    while (rec_count < base + 3) begin
      word = next_random() % case_table_words;
      address = TableBase + 16'((word / 512) * 16'h0800 + (word % 512) * 4);
      started = cycle;
      if (accesses % 3 == 2) reg_write(address, case_tables[word]);
      else begin
        reg_read(address, data);
        checks++;
        if (data !== case_tables[word])
          fail($sformatf("table word %0d read %08h while windows ran, holds %08h", word, data, case_tables[word]));
      end
      if (int'(cycle - started) > slowest) slowest = cycle - started;
      accesses++;
    end
    reg_write(RegCtrl, 0);
    wait_cycles(1100 + 200 * num_tones);
    stop_stream();
    $display("axi: %0d table accesses beside post-processing, slowest %0d adc_clk cycles", accesses, slowest);
  endtask

  task automatic test_axi();
    power_up(1'b0);
    read_id();
    axi_reset_values();
    axi_read_write();
    axi_strobes();
    axi_errors();
    axi_handshakes();
    axi_same_cycle();
    load_case("workload");
    load_tables();
    axi_tables();
    axi_status_and_capture();
    axi_table_contention();
  endtask

  // Record FIFO under back-pressure

  task automatic test_fifo();
    int unsigned deadline;
    int          order [MaxRecords];
    int          count;
    logic [95:0] want;
    logic [31:0] data;
    int          latency;
    int unsigned target;
    power_up(1'b0);
    read_id();
    load_case("fifo");
    load_tables();
    checks++;
    if (case_records < 6) begin
      fail($sformatf("fifo case has %0d records, at least 6 needed", case_records));
      return;
    end

    // Four records fill the FIFO, the fifth is lost
    at_drive();
    res_ready = 1'b0;
    rec_mode = RecLog;
    case_setup_writes();
    case_launch();
    case_timed_writes();
    wait_until_cycle(window_end_edge(4) + 150 * num_tones + 40);
    checks++;
    if (res_valid !== 1'b1 || res_data[63:0] !== case_expect[0][63:0])
      fail($sformatf("fifo: with res_ready low, res_valid=%b and res_data %s, record 0 expected", res_valid,
                     record_text(res_data)));
    reg_check(RegLostCount, 1, "LOST_COUNT with four records waiting and a fifth produced");
    reg_check(RegRecordCount, 5, "RECORD_COUNT with five records produced");
    reg_check_masked(RegStatus, 32'h2, 32'h2, "STATUS.RECORD_LOST after a lost record");
    checks++;
    if (irq !== 1'b0) fail("irq high with RECORD_LOST set and IRQ_ENABLE 0");
    reg_write(RegIrqEnable, 32'h1);
    wait_cycles(6);
    checks++;
    if (irq !== 1'b0) fail("irq high with RECORD_LOST set and only CAPTURE_DONE enabled");
    reg_write(RegIrqEnable, 32'h2);
    wait_cycles(6);
    checks++;
    if (irq !== 1'b1) fail("irq low with RECORD_LOST set and enabled");

    // The sink takes records again, with random back-pressure
    random_ready = 1'b1;
    deadline = case_last_end() + 200 * num_tones + 2000;
    while (rec_count < case_records - 1 && cycle < deadline) at_sample();
    wait (stream_go == 1'b0);
    wait_cycles(400);
    random_ready = 1'b0;
    at_drive();
    res_ready = 1'b1;

    count = 0;
    for (int index = 0; index < case_records; index++)
      if (index != 4) order[count++] = index;
    checks++;
    if (rec_count != count) fail($sformatf("fifo: %0d records delivered, %0d expected", rec_count, count));
    for (int index = 0; index < count && index < rec_count; index++) begin
      want = case_expect[order[index]];
      want[95:64] = sync_stamp[kept_sync[order[index]]];
      if (order[index] == 5) want[FlagLostBefore] = 1'b1;
      checks++;
      if (rec_log[index] !== want)
        fail($sformatf("fifo: delivered record %0d is %s, model record %0d %s", index, record_text(rec_log[index]),
                       order[index], record_text(want)));
    end
    reg_check(RegLostCount, 1, "LOST_COUNT at the end");
    reg_check(RegRecordCount, case_records, "RECORD_COUNT at the end");
    write_expect(RegStatus, 32'h2, 4'hF, Okay);
    wait_cycles(6);
    checks++;
    if (irq !== 1'b0) fail("irq high after RECORD_LOST was cleared");
    reg_read(RegStatus, data);
    checks++;
    if (data[1] !== 1'b0) fail($sformatf("STATUS reads %08h after clearing RECORD_LOST", data));
    write_expect(RegLostCount, 32'h0, 4'hF, Okay);
    reg_check(RegLostCount, 0, "LOST_COUNT after a write");

    // Second pass: the sink takes one record in a single cfg_clk cycle near
    // each hand-over, swept from four cycles before it to four after, so that
    // a take and an arrival meet; no record may be lost or repeated
    latency = int'(rec_log_edge[0]) - int'(window_end_edge(0));
    pulse_adc_reset(cycle + 1, 16);
    wait_cycles(4);
    at_drive();
    res_ready = 1'b0;
    rec_count = 0;
    rec_mode = RecStrict;
    latency_check = 1'b0;
    case_setup_writes();
    case_launch();
    fork
      case_timed_writes();
    join_none
    for (int index = 1; index < case_records; index++) begin
      target = window_end_edge(index) + latency + 2 * (index - 1) - 8;
      while (cycle + 2 < target) at_drive();
      res_ready = 1'b1;
      at_drive();
      res_ready = 1'b0;
    end
    at_drive();
    res_ready = 1'b1;
    case_wait_records();
    rec_mode = RecLog;
    case_final_checks();
  endtask

  // Free-running windows from the model's case, whose WIN_LEN and DC_SHIFT
  // writes are clamped

  task automatic test_freerun_model();
    test_case_run("freerun");
    for (int index = 0; index < case_records; index++) begin
      checks++;
      if (kept_sync[index] >= 0) fail($sformatf("freerun case: window %0d was started by a sync", index));
    end
    checks++;
    if (rec_next != case_records || free_stamp_next != case_records)
      fail($sformatf("freerun case: %0d of %0d records, %0d of %0d starts passed", rec_next, case_records,
                     free_stamp_next, case_records));
  endtask

  // Free-running windows

  task automatic test_freerun();
    int unsigned s0;
    int unsigned starts [20];
    int unsigned stamp_at_run;
    logic [31:0] data;
    logic [95:0] record;
    int          step;
    real         spacing;
    bit          any_leak;
    bit          unwrap;
    power_up(1'b0);
    read_id();
    load_case("workload");
    load_tables();
    for (int index = 0; index < 1024; index++) pattern[index] = stim[kept_first[1] + index];
    case_setup_writes();
    reg_write(RegCtrl, CtrlDcFreeze);
    reg_write(RegWinLen, 1024);
    start_stream(cycle + 8, 0, 1'b1);
    wait_cycles(40);
    rec_count = 0;
    rec_mode = RecLog;
    reg_write(RegCtrl, CtrlRun | CtrlDcFreeze);
    s0 = axi_answer_edge;
    stamp_at_run = ts_count;
    for (int index = 0; index < 20; index++) starts[index] = s0 + 1024 * index + ((index >= 8) ? 1024 : 0);

    wait_until_cycle(starts[2] + 500);
    reg_check_masked(RegStatus, 32'h10000, 32'h10000, "STATUS.RUNNING while windows run");
    wait_until_cycle(starts[3] + 512);
    reg_write(RegCtrl, CtrlRun | CtrlDcFreeze | CtrlDark);
    wait_until_cycle(starts[5] + 512);
    reg_write(RegCtrl, CtrlRun | CtrlDcFreeze);
    wait_until_cycle(starts[6] + 512);
    reg_write(RegWinLen, 2048);
    wait_until_cycle(starts[7] + 1024);
    reg_write(RegWinLen, 1024);
    add_poke(starts[9] + 500, 12'h800, 12'h000);
    wait_until_cycle(starts[9] + 600);
    any_leak = 1'b0;
    for (int tone = 0; tone < num_tones; tone++)
      for (int part = 0; part < 2; part++) begin
        reg_read(RegLeak0 + 16'(8 * tone + 4 * part), data);
        if (data != 0) any_leak = 1'b1;
        checks++;
        if (data[31:24] != {8{data[23]}}) fail($sformatf("LEAK register %0d of tone %0d reads %08h, not sign-extended", part, tone, data));
      end
    checks++;
    if (!any_leak) fail("every leakage estimate is still zero after two dark windows");
    add_poke(starts[10] + 500, 12'h000, 12'h7FF);
    wait_until_cycle(starts[17] + 512);
    reg_write(RegCtrl, CtrlDcFreeze);
    wait_until_cycle(starts[18] + 200 * num_tones + 1500);
    stop_stream();

    checks++;
    if (rec_count != 18) fail($sformatf("freerun: %0d records, 18 windows ran", rec_count));
    for (int index = 0; index < rec_count && index < 18; index++) begin
      record = rec_log[index];
      checks++;
      if (record[63:60] != 4'(index) || record[FlagDark] != (index == 4 || index == 5) ||
          record[FlagOvrMeas] != (index == 9) || record[FlagOvrRef] != (index == 10) || record[FlagShortBefore] ||
          record[FlagLostBefore] || record[59:57] != 0)
        fail($sformatf("freerun record %0d has flags %04h", index, record[63:48]));
      if (index > 0) begin
        // The window before record 8 is 2,048 samples long, the others 1,024. The count
        // advances once per 100 ns ts_clk period, give or take one edge.
        step = record[95:64] - rec_log[index - 1][95:64];
        spacing = real'((index == 8) ? 2048 : 1024) * period_ns / 100.0;
        checks++;
        if (real'(step) < spacing - 1.0 || real'(step) > spacing + 1.0)
          fail($sformatf("freerun record %0d: timestamp %08h is %0d ts_clk edges after the last, %0.1f expected", index,
                         record[95:64], step, spacing));
      end
      if (index > 0 && index < 4) begin
        checks++;
        if (!same_content(record, rec_log[0]))
          fail($sformatf("freerun record %0d differs from record 0 though the windows held the same samples: %s and %s",
                         index, record_text(record), record_text(rec_log[0])));
      end
    end
    checks++;
    if (rec_log[0][95:64] + 2 < stamp_at_run || rec_log[0][95:64] > stamp_at_run + 2)
      fail($sformatf("freerun: first timestamp %08h, the count was %08h when RUN was set", rec_log[0][95:64], stamp_at_run));
    reg_check(RegRecordCount, 18, "RECORD_COUNT after the free-running windows");
    unwrap = 1'b0;
    for (int index = 0; index < rec_count && index < 18; index++)
      if (rec_log[index][56:53] != 0) unwrap = 1'b1;
    reg_check_masked(RegStatus, 32'h7001F, 32'h10 | (32'(unwrap) << 3),
                     "STATUS after RUN was cleared: OVERRANGE, UNWRAP_ERROR as the records show");
  endtask

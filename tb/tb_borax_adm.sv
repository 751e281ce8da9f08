// Borax-ADM top-level testbench
`timescale 1ns/1ps

// ID version of the design under test, 1 unless the build sets it
`ifndef ID_VERSION
`define ID_VERSION 4
`endif

// Top module of the design under test and its tone count, the four-tone block
// unless the build names another
`ifndef DUT
`define DUT borax_adm
`endif
`ifndef NUM_TONES
`define NUM_TONES 4
`endif

module tb_borax_adm;

  localparam int MaxSamples = 65536;
  localparam int MaxStarts  = 1024;
  localparam int MaxWrites  = 1024;
  localparam int MaxRecords = 1024;
  localparam int MaxTable   = 5 * 512;
  localparam int MaxLog     = 1024;
  localparam int MaxErrors  = 10;
  localparam int AxiTimeout = 3000;

  // A timed write of a case has its handshake WriteLead adc_clk edges before
  // the sample of its index is taken, so that a write that sets RUN in
  // free-running mode starts a window at that sample. The bench's master,
  // called at a drive point, is accepted WriteAcceptLead edges later on an
  // idle bus.
  localparam int WriteLead       = 4;
  localparam int WriteAcceptLead = 6;

  // Register map
  localparam logic [15:0] RegId           = 16'h0000;
  localparam logic [15:0] RegCtrl         = 16'h0004;
  localparam logic [15:0] RegWinLen       = 16'h0008;
  localparam logic [15:0] RegDcShift      = 16'h000C;
  localparam logic [15:0] RegOvrThresh    = 16'h0010;
  localparam logic [15:0] RegLmsMu        = 16'h0014;
  localparam logic [15:0] RegRangeThresh  = 16'h0018;
  localparam logic [15:0] RegResidThresh  = 16'h001C;
  localparam logic [15:0] RegFtw0         = 16'h0020;
  localparam logic [15:0] RegRatio0       = 16'h0040;
  localparam logic [15:0] RegCapture      = 16'h0060;
  localparam logic [15:0] RegCaptureCount = 16'h0064;
  localparam logic [15:0] RegStatus       = 16'h0070;
  localparam logic [15:0] RegIrqEnable    = 16'h0074;
  localparam logic [15:0] RegLostCount    = 16'h0078;
  localparam logic [15:0] RegShortCount   = 16'h007C;
  localparam logic [15:0] RegRecordCount  = 16'h0080;
  localparam logic [15:0] RegLeak0        = 16'h00A0;
  localparam logic [15:0] TableBase       = 16'h2000;
  localparam logic [15:0] Capture0Base    = 16'h8000;
  localparam logic [15:0] Capture1Base    = 16'h8400;

  // ID bits 31:8
  localparam logic [23:0] IdUpper = {16'hB0AD, 8'(`ID_VERSION)};

  // Five-tone cases lie beside the four-tone ones, in folders named five_*
  localparam int    Tones      = `NUM_TONES;
  localparam string CasePrefix = (Tones == 4) ? "" : "five_";

  localparam logic [31:0] CtrlRun        = 32'h01;
  localparam logic [31:0] CtrlSyncMode   = 32'h02;
  localparam logic [31:0] CtrlDark       = 32'h04;
  localparam logic [31:0] CtrlDcFreeze   = 32'h08;
  localparam logic [31:0] CtrlLeakClear  = 32'h10;

  localparam logic [1:0] Okay   = 2'b00;
  localparam logic [1:0] SlvErr = 2'b10;

  // Record flag bits, as positions in res_data
  localparam int FlagDark        = 48;
  localparam int FlagOvrMeas     = 49;
  localparam int FlagOvrRef      = 50;
  localparam int FlagShortBefore = 51;
  localparam int FlagLostBefore  = 52;

  // Pins
  logic        adc_clk = 1'b0;
  logic        adc_rst_n = 1'b1;
  logic [11:0] adc_meas = '0;
  logic [11:0] adc_ref = '0;
  logic        cfg_clk = 1'b0;
  logic        cfg_rst_n = 1'b1;
  logic [15:0] s_axi_awaddr = '0;
  logic [2:0]  s_axi_awprot = '0;
  logic        s_axi_awvalid = 1'b0;
  wire         s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  wire         s_axi_wready;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_bvalid;
  logic        s_axi_bready = 1'b1;
  logic [15:0] s_axi_araddr = '0;
  logic [2:0]  s_axi_arprot = '0;
  logic        s_axi_arvalid = 1'b0;
  wire         s_axi_arready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         s_axi_rvalid;
  logic        s_axi_rready = 1'b1;
  wire         res_valid;
  logic        res_ready = 1'b1;
  wire  [95:0] res_data;
  wire         irq;
  logic        ts_clk = 1'b0;
  logic        ts_rst_n = 1'b1;
  logic        ts_sync = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  `DUT dut (
    .adc_clk       (adc_clk),
    .adc_rst_n     (adc_rst_n),
    .adc_meas      (adc_meas),
    .adc_ref       (adc_ref),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .irq           (irq),
    .ts_clk        (ts_clk),
    .ts_rst_n      (ts_rst_n),
    .ts_sync       (ts_sync),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run state
  string       test_name = "workload";
  real         period_ns = 12.5;
  int          checks = 0;
  int          errors = 0;
  int unsigned cycle = 0;
  realtime     last_edge_time = 0.0;
  bit          outputs_live = 1'b0;
  int          num_tones = Tones;
  bit          verbose = 1'b0;
  int          rec_count = 0;
  int          axi_accepted = 0;

  // Results and the end of a run
  function automatic void finish_run();
    $display("SUMMARY test=%s checks=%0d errors=%0d records=%0d transfers=%0d time_ns=%0.1f cycles=%0d",
             test_name, checks, errors, rec_count, axi_accepted, $realtime, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d of %0d checks failed in test %s", errors, checks, test_name);
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL [%s t=%0.1fns cycle=%0d] %s", test_name, $realtime, cycle, message);
    if (errors >= MaxErrors) begin
      $display("too many failures, stopping");
      finish_run();
    end
  endfunction

  // Clocks: cfg_clk is adc_clk divided by two, both set in one step so that
  // their rising edges coincide
  initial begin : adc_clock
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 12.5;
    verbose = $test$plusargs("verbose");
    forever begin
      #(period_ns / 2.0);
      cycle = cycle + 1;
      last_edge_time = $realtime;
      cfg_clk = ~cfg_clk;
      adc_clk = 1'b1;
      #(period_ns / 2.0);
      adc_clk = 1'b0;
    end
  end

  function automatic realtime edge_time(int unsigned edge_number);
    return last_edge_time + (real'(edge_number) - real'(cycle)) * period_ns;
  endfunction

  // Bench activity on cfg_clk happens at adc_clk falling edges: inputs change
  // just after a cfg_clk rise, outputs are sampled just before the next one
  task automatic at_drive();
    do @(negedge adc_clk); while (cfg_clk !== 1'b1);
  endtask

  task automatic at_sample();
    do @(negedge adc_clk); while (cfg_clk !== 1'b0);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge adc_clk);
  endtask

  task automatic wait_until_cycle(int unsigned target);
    while (cycle < target) @(negedge adc_clk);
  endtask

  // Own random numbers, so that every simulator and seed gives the same run
  int unsigned random_state = 32'h2545F491;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // ts_clk and the sync pulses
  //
  // ts_clk runs at 100 ns. A sync target is the time of the ts_clk rising
  // edge that must capture a ts_sync pulse; single periods are stretched or
  // shortened (50 to 200 ns) to put an edge exactly there.
  realtime     sync_time [MaxStarts];
  int unsigned sync_stamp [MaxStarts];
  int          sync_count = 0;
  int          sync_next = 0;
  int unsigned ts_edges = 0;
  int unsigned ts_count = 0;
  bit          ts_model_bypass = 1'b0;
  bit          ts_on_target = 1'b0;
  bit          ts_sync_manual = 1'b0;

  // The last rises of ts_clk, each with the count after it
  localparam int TsRises = 8;
  realtime     ts_rise_time [TsRises];
  int unsigned ts_rise_count [TsRises];
  int unsigned ts_rises = 0;

  initial begin : ts_clock
    realtime last_rise;
    realtime next_rise;
    realtime gap;
    bit      on_target;
    last_rise = 0.0;
    forever begin
      on_target = 1'b0;
      next_rise = last_rise + 100.0;
      if (sync_next < sync_count) begin
        gap = sync_time[sync_next] - last_rise;
        if (gap < 50.0) begin
          fail($sformatf("ts_clk: sync target %0d at %0.2f ns is too close to the last edge", sync_next,
                         sync_time[sync_next]));
          sync_next++;
        end else if (gap <= 200.0) begin
          next_rise = sync_time[sync_next];
          on_target = 1'b1;
        end else if (gap <= 300.0) begin
          next_rise = last_rise + gap / 2.0;
        end
      end
      ts_on_target = on_target;
      #((last_rise + next_rise) / 2.0 - $realtime);
      ts_clk = 1'b0;
      if (!ts_sync_manual) ts_sync = on_target;
      #(next_rise - $realtime);
      ts_clk = 1'b1;
      if (ts_rst_n !== 1'b1) ts_edges = 0;
      else ts_edges++;
      if (ts_model_bypass) ts_count = ts_edges;
      else ts_count = (ts_edges > 2) ? ts_edges - 2 : 0;
      ts_rise_time[ts_rises % TsRises] = $realtime;
      ts_rise_count[ts_rises % TsRises] = ts_count;
      ts_rises++;
      if (on_target) begin
        sync_stamp[sync_next] = ts_count;
        sync_next++;
      end
      last_rise = next_rise;
      ts_on_target = 1'b0;
    end
  end

  // Sync target for a window whose first sample the input register takes at
  // adc_clk edge first_edge: the capturing ts_clk edge falls between edges
  // first_edge - 5 and first_edge - 4
  function automatic void add_sync(int unsigned first_edge);
    if (sync_count >= MaxStarts) begin
      fail("too many sync targets");
      return;
    end
    sync_time[sync_count] = edge_time(first_edge - 5) + 0.3 * period_ns;
    sync_count++;
  endfunction

  // Waits while the generator has committed its next edge to a target
  task automatic clear_syncs();
    while (ts_on_target) @(posedge ts_clk);
    sync_count = 0;
    sync_next = 0;
  endtask

  task automatic at_ts_fall();
    @(negedge ts_clk);
  endtask

  // Sample stream: from the case (stim) or a repeating pattern
  logic [23:0] stim [MaxSamples];
  logic [23:0] pattern [1024];
  int          pattern_length = 1024;
  bit          stream_go = 1'b0;
  bit          stream_cyclic = 1'b0;
  int unsigned stream_t0 = 0;
  int          stream_length = 0;
  int          stream_index = 0;
  int unsigned poke_edges [16];
  logic [23:0] poke_values [16];
  int          poke_count = 0;

  initial begin : stream
    forever begin
      wait (stream_go == 1'b1);
      stream_index = 0;
      while (stream_go && (stream_cyclic || stream_index < stream_length)) begin
        do @(negedge adc_clk); while (cycle + 1 < stream_t0 + stream_index);
        if (!stream_go) break;
        if (cycle + 1 != stream_t0 + stream_index)
          fail($sformatf("stream: sample %0d presented late", stream_index));
        if (stream_cyclic) {adc_meas, adc_ref} = pattern[stream_index % pattern_length];
        else {adc_meas, adc_ref} = stim[stream_index];
        for (int poke = 0; poke < poke_count; poke++)
          if (stream_t0 + stream_index == poke_edges[poke]) {adc_meas, adc_ref} = poke_values[poke];
        stream_index++;
      end
      @(negedge adc_clk);
      adc_meas = '0;
      adc_ref = '0;
      stream_go = 1'b0;
    end
  end

  task automatic start_stream(int unsigned t0, int length, bit cyclic);
    stream_t0 = t0;
    stream_length = length;
    stream_cyclic = cyclic;
    stream_go = 1'b1;
  endtask

  // One sample replaced, both channels, taken at adc_clk edge at_edge
  function automatic void add_poke(int unsigned at_edge, logic [11:0] meas, logic [11:0] reference);
    if (poke_count < 16) begin
      poke_edges[poke_count] = at_edge;
      poke_values[poke_count] = {meas, reference};
      poke_count++;
    end
  endfunction

  task automatic stop_stream();
    stream_go = 1'b0;
    wait_cycles(2);
  endtask

  // Case data
  logic [31:0] case_info [8];
  logic [79:0] case_writes [MaxWrites];
  logic [31:0] case_tables [MaxTable];
  logic [31:0] case_syncs [MaxStarts];
  logic [71:0] case_windows [MaxStarts];
  logic [95:0] case_expect [MaxRecords];
  logic [63:0] case_capture [256];
  string       case_name = "";
  int          case_samples = 0;
  int          case_sync_count = 0;
  int          case_window_count = 0;
  int          case_records = 0;
  int          case_write_count = 0;
  int          case_table_words = 0;
  int          case_tones = 0;
  int          case_entries = 0;
  int          case_capture_tone = -1;
  int          case_shorts = 0;
  int          case_t0 = 0;

  // Kept windows in order: first sample, length, the sync that started it
  // (-1 when free-running) and whether it is the last of a run that another
  // follows
  int          kept_first [MaxRecords];
  int          kept_length [MaxRecords];
  int          kept_sync [MaxRecords];
  bit          kept_run_end [MaxRecords];

  // Timestamp of each free-running window: the count that the first
  // synchronizer stage takes at the third adc_clk edge before the first
  // sample. A ts_clk rise within StampAperture of that edge may be taken on
  // either side, so both counts pass then; elsewhere the count is exact.
  localparam realtime StampAperture = 0.1;
  localparam int      StampEdgesAhead = 3;

  int unsigned free_stamp_low [MaxRecords];
  int unsigned free_stamp_high [MaxRecords];
  int          free_stamp_next = 0;

  function automatic int unsigned ts_count_at(realtime at_time);
    int unsigned value;
    realtime     latest;
    value = 0;
    latest = -1.0;
    for (int rise = 0; rise < TsRises && rise < ts_rises; rise++)
      if (ts_rise_time[rise] < at_time && ts_rise_time[rise] > latest) begin
        latest = ts_rise_time[rise];
        value = ts_rise_count[rise];
      end
    return value;
  endfunction

  always @(negedge adc_clk) begin
    realtime taken;
    while (free_stamp_next < case_records && kept_sync[free_stamp_next] >= 0) free_stamp_next++;
    if (free_stamp_next < case_records && cycle == case_t0 + kept_first[free_stamp_next]) begin
      taken = edge_time(cycle - StampEdgesAhead);
      free_stamp_low[free_stamp_next] = ts_count_at(taken - StampAperture);
      free_stamp_high[free_stamp_next] = ts_count_at(taken + StampAperture);
      free_stamp_next++;
    end
  end

  // Records: each one taken is logged; in strict and tolerant mode it is
  // also compared with the model
  typedef enum int {RecLog, RecStrict, RecTolerant} rec_mode_t;
  rec_mode_t   rec_mode = RecLog;
  int          rec_next = 0;
  int          rec_skipped = 0;
  int          rec_lost_flags = 0;
  logic [95:0] rec_log [MaxLog];
  int unsigned rec_log_edge [MaxLog];
  int          rec_log_index [MaxLog];
  bit          rec_pending = 1'b0;
  logic [95:0] rec_hold = '0;
  int unsigned rec_rise_edge = 0;
  int          worst_latency = 0;
  bit          latency_check = 1'b1;

  function automatic string record_text(logic [95:0] data);
    return $sformatf("ts=%08h flags=%04h level=%04h distance=%08h", data[95:64], data[63:48],
                     data[47:32], data[31:0]);
  endfunction

  function automatic int unsigned window_end_edge(int index);
    return case_t0 + kept_first[index] + kept_length[index];
  endfunction

  // latency from the adc_clk edge that takes the window's last sample
  function automatic void note_latency(int index, int unsigned rise_edge);
    int latency;
    latency = int'(rise_edge) - int'(window_end_edge(index) - 1);
    if (latency > worst_latency) worst_latency = latency;
    checks++;
    if (latency <= 0 || latency > 150 * num_tones)
      fail($sformatf("record %0d: res_valid rose %0d adc_clk cycles after its window's last sample (limit %0d)",
                     index, latency, 150 * num_tones));
  endfunction

  function automatic void compare_record(int index, logic [95:0] got, bit allow_lost);
    logic [95:0] want;
    logic [95:0] mask;
    want = case_expect[index];
    if (kept_sync[index] >= 0) begin
      want[95:64] = sync_stamp[kept_sync[index]];
    end else begin
      checks++;
      if (got[95:64] !== free_stamp_low[index] && got[95:64] !== free_stamp_high[index])
        fail($sformatf("%s record %0d: timestamp %08h, the count at the third adc_clk edge before its first sample is %08h%s",
                       case_name, index, got[95:64], free_stamp_low[index],
                       (free_stamp_high[index] != free_stamp_low[index]) ?
                       $sformatf(" or, with a ts_clk edge on it, %08h", free_stamp_high[index]) : ""));
      want[95:64] = got[95:64];
    end
    mask = {96{1'b1}};
    if (allow_lost) mask[FlagLostBefore] = 1'b0;
    checks++;
    if ((got & mask) !== (want & mask)) begin
      fail($sformatf("%s record %0d: got %s, model %s", case_name, index, record_text(got),
                     record_text(want)));
    end
  endfunction

  function automatic bit matches_model(int index, logic [95:0] got);
    return got[63:0] == {case_expect[index][63:53], got[FlagLostBefore], case_expect[index][51:0]};
  endfunction

  function automatic void take_record(logic [95:0] data, int unsigned rise_edge);
    int found;
    if (verbose) $display("record %0d at edge %0d: %s", rec_count, rise_edge, record_text(data));
    if (rec_count < MaxLog) begin
      rec_log[rec_count] = data;
      rec_log_edge[rec_count] = rise_edge;
      rec_log_index[rec_count] = -1;
    end
    case (rec_mode)
      RecStrict: begin
        if (rec_next >= case_records) begin
          fail($sformatf("%s: record beyond the %0d the model gives: %s", case_name, case_records,
                         record_text(data)));
        end else begin
          compare_record(rec_next, data, 1'b0);
          if (latency_check) note_latency(rec_next, rise_edge);
          if (rec_count < MaxLog) rec_log_index[rec_count] = rec_next;
          rec_next++;
        end
      end
      RecTolerant: begin
        found = -1;
        for (int index = rec_next; index < case_records && found < 0; index++)
          if (matches_model(index, data)) found = index;
        checks++;
        if (found < 0) begin
          fail($sformatf("%s: record %s matches no model record from %0d on (corrupted)", case_name,
                         record_text(data), rec_next));
        end else begin
          compare_record(found, data, found != rec_next);
          if (found == rec_next) begin
            checks++;
            if (data[FlagLostBefore])
              fail($sformatf("%s record %0d: LOST_BEFORE set with no record missing", case_name, found));
          end
          if (data[FlagLostBefore]) rec_lost_flags++;
          rec_skipped += found - rec_next;
          if (rec_count < MaxLog) rec_log_index[rec_count] = found;
          rec_next = found + 1;
        end
      end
      default: ;
    endcase
    rec_count++;
  endfunction

  // Output monitor at each cfg_clk sample point
  int          axi_outstanding = 0;
  bit          last_bvalid = 1'b0;
  bit          last_btaken = 1'b0;
  logic [1:0]  last_bresp = '0;
  bit          last_rvalid = 1'b0;
  bit          last_rtaken = 1'b0;
  logic [1:0]  last_rresp = '0;
  logic [31:0] last_rdata = '0;

  always @(negedge adc_clk) begin
    if (cfg_clk == 1'b0 && outputs_live) monitor_outputs();
  end

  function automatic void monitor_outputs();
    bit write_taken;
    bit read_taken;
    checks++;
    if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid,
                    res_valid, irq})) begin
      fail($sformatf("control output unknown: awready=%b wready=%b bvalid=%b arready=%b rvalid=%b res_valid=%b irq=%b",
                     s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, res_valid, irq));
      return;
    end

    if (cfg_rst_n !== 1'b1) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid || res_valid || irq)
        fail($sformatf("cfg_clk logic in reset: awready=%b wready=%b arready=%b bvalid=%b rvalid=%b res_valid=%b irq=%b",
                       s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, res_valid, irq));
      axi_outstanding = 0;
      last_bvalid = 1'b0;
      last_rvalid = 1'b0;
      rec_pending = 1'b0;
      return;
    end

    // Host bus
    if (adc_rst_n !== 1'b1 &&
        (s_axi_awready || s_axi_wready || s_axi_arready))
      fail("a ready signal is high while adc_rst_n is low");
    if (s_axi_awready != s_axi_wready)
      fail($sformatf("awready=%b and wready=%b differ", s_axi_awready, s_axi_wready));
    if ((s_axi_awvalid && s_axi_awready && !s_axi_wvalid) || (s_axi_wvalid && s_axi_wready && !s_axi_awvalid))
      fail("write address and data taken apart");
    write_taken = s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready;
    read_taken = s_axi_arvalid && s_axi_arready;
    if (write_taken && read_taken) fail("a read and a write accepted in one cycle");
    if ((write_taken || read_taken) && axi_outstanding != 0)
      fail("a transfer accepted while another was still open");
    if (s_axi_bvalid) begin
      if (axi_outstanding != 1 && !last_bvalid) fail("bvalid with no accepted write");
      if (last_bvalid && !last_btaken && s_axi_bresp !== last_bresp) fail("bresp changed while bvalid waited");
      if (s_axi_bresp !== Okay && s_axi_bresp !== SlvErr)
        fail($sformatf("bresp %b is neither OKAY nor SLVERR", s_axi_bresp));
    end else if (last_bvalid && !last_btaken) begin
      fail("bvalid fell before bready");
    end
    if (s_axi_rvalid) begin
      if (axi_outstanding != 2 && !last_rvalid) fail("rvalid with no accepted read");
      if (last_rvalid && !last_rtaken && (s_axi_rresp !== last_rresp || s_axi_rdata !== last_rdata))
        fail("rdata or rresp changed while rvalid waited");
      if (s_axi_rresp === SlvErr && s_axi_rdata !== 32'h0)
        fail($sformatf("read with SLVERR returned %08h, not zero", s_axi_rdata));
      if (s_axi_rresp !== Okay && s_axi_rresp !== SlvErr)
        fail($sformatf("rresp %b is neither OKAY nor SLVERR", s_axi_rresp));
    end else if (last_rvalid && !last_rtaken) begin
      fail("rvalid fell before rready");
    end
    last_bvalid = s_axi_bvalid;
    last_btaken = s_axi_bvalid && s_axi_bready;
    last_bresp = s_axi_bresp;
    last_rvalid = s_axi_rvalid;
    last_rtaken = s_axi_rvalid && s_axi_rready;
    last_rresp = s_axi_rresp;
    last_rdata = s_axi_rdata;
    if (last_btaken || last_rtaken) begin
      axi_outstanding = 0;
    end
    if (write_taken) begin
      axi_outstanding = 1;
      axi_accepted++;
    end
    if (read_taken) begin
      axi_outstanding = 2;
      axi_accepted++;
    end

    // Record port
    if (res_valid) begin
      if ($isunknown(res_data)) fail("res_data unknown while res_valid is high");
      if (!rec_pending) begin
        rec_pending = 1'b1;
        rec_hold = res_data;
        rec_rise_edge = cycle - 1;
      end else if (res_data !== rec_hold) begin
        fail($sformatf("res_data changed while res_valid waited: %s became %s", record_text(rec_hold),
                       record_text(res_data)));
      end
      if (res_ready) begin
        take_record(res_data, rec_rise_edge);
        rec_pending = 1'b0;
      end
    end else if (rec_pending) begin
      fail("res_valid fell before res_ready took the record");
      rec_pending = 1'b0;
    end
  endfunction

  // Host bus master: one process runs every transfer, one at a time, so that
  // the tests call it through small tasks
  bit          axi_busy = 1'b0;
  bit          traffic_on = 1'b0;
  bit          axi_now = 1'b0;
  int          bready_delay = 0;
  int          rready_delay = 0;
  int unsigned axi_accept_edge = 0;
  int unsigned axi_answer_edge = 0;
  int          accept_count = 0;
  bit          request_toggle = 1'b0;
  bit          answer_toggle = 1'b0;
  bit          request_write = 1'b0;
  bit          request_now = 1'b0;
  logic [15:0] request_address = '0;
  logic [31:0] request_data = '0;
  logic [3:0]  request_strobe = '0;
  logic [1:0]  answer_response = '0;
  logic [31:0] answer_data = '0;
  bit          answer_done = 1'b0;
  bit          answer_accepted = 1'b0;

  initial begin : axi_master
    int waited;
    int held;
    bit taken;
    forever begin
      wait (request_toggle != answer_toggle);
      answer_done = 1'b0;
      answer_accepted = 1'b0;
      answer_response = 2'b11;
      answer_data = '0;
      if (!request_now) at_drive();

      // Address phase
      if (request_write) begin
        s_axi_awaddr = request_address;
        s_axi_wdata = request_data;
        s_axi_wstrb = request_strobe;
        s_axi_awvalid = 1'b1;
        s_axi_wvalid = 1'b1;
        s_axi_bready = (bready_delay == 0);
      end else begin
        s_axi_araddr = request_address;
        s_axi_arvalid = 1'b1;
        s_axi_rready = (rready_delay == 0);
      end
      waited = 0;
      forever begin
        at_sample();
        if (cfg_rst_n !== 1'b1) break;
        taken = request_write ? (s_axi_awready === 1'b1 && s_axi_wready === 1'b1) : (s_axi_arready === 1'b1);
        if (taken) begin
          answer_accepted = 1'b1;
          axi_accept_edge = cycle + 1;
          accept_count++;
          break;
        end
        if (++waited > AxiTimeout) begin
          fail($sformatf("%s %04h not accepted in %0d cfg_clk cycles", request_write ? "write to" : "read of",
                         request_address, AxiTimeout));
          break;
        end
      end
      if (cfg_rst_n === 1'b1 && answer_accepted) at_drive();
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_arvalid = 1'b0;

      // Response phase
      waited = 0;
      held = 0;
      while (cfg_rst_n === 1'b1 && answer_accepted) begin
        at_sample();
        if (cfg_rst_n !== 1'b1) break;
        if (request_write ? (s_axi_bvalid === 1'b1) : (s_axi_rvalid === 1'b1)) begin
          if (held == 0) axi_answer_edge = cycle - 1;
          if (request_write ? s_axi_bready : s_axi_rready) begin
            answer_response = request_write ? s_axi_bresp : s_axi_rresp;
            answer_data = s_axi_rdata;
            answer_done = 1'b1;
            break;
          end
          if (++held >= (request_write ? bready_delay : rready_delay)) begin
            at_drive();
            s_axi_bready = 1'b1;
            s_axi_rready = 1'b1;
          end
        end else if (++waited > AxiTimeout) begin
          fail($sformatf("no response from %04h in %0d cfg_clk cycles", request_address, AxiTimeout));
          break;
        end
      end
      if (!s_axi_bready || !s_axi_rready) begin
        at_drive();
        s_axi_bready = 1'b1;
        s_axi_rready = 1'b1;
      end
      answer_toggle = request_toggle;
    end
  end

  // Tickets, so that a process that loops on the bus cannot starve another
  int          ticket_next = 0;
  int          ticket_serving = 0;

  // The simulator copies this task into every caller. A wait on the caller's
  // own ticket would add a trigger for each copy, hundreds in all, that is
  // evaluated at every step; waiting on ticket_serving itself shares one.
  task automatic axi_acquire();
    int ticket;
    ticket = ticket_next;
    ticket_next++;
    while (ticket_serving != ticket) @(ticket_serving);
    axi_busy = 1'b1;
  endtask

  function automatic void axi_release();
    axi_busy = 1'b0;
    ticket_serving++;
  endfunction

  // done is 0 when a cfg_clk reset cut the transfer; accepted tells whether
  // the slave took it first
  task automatic axi_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, output logic [31:0] read_data, output logic [1:0] response,
                              output bit done, output bit accepted);
    axi_acquire();
    request_write = write;
    request_address = address;
    request_data = data;
    request_strobe = strobe;
    request_now = axi_now;
    axi_now = 1'b0;
    request_toggle = ~request_toggle;
    wait (answer_toggle == request_toggle);
    read_data = answer_data;
    response = answer_response;
    done = answer_done;
    accepted = answer_accepted;
    axi_release();
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output bit done, output bit accepted);
    logic [31:0] unused;
    axi_transfer(1'b1, address, data, strobe, unused, response, done, accepted);
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit done, output bit accepted);
    axi_transfer(1'b0, address, '0, '0, data, response, done, accepted);
  endtask

  // Register access with the expected response
  task automatic write_expect(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] expected);
    logic [1:0] response;
    bit done;
    bit accepted;
    axi_write(address, data, strobe, response, done, accepted);
    checks++;
    if (!done) fail($sformatf("write %08h to %04h got no response", data, address));
    else if (response !== expected)
      fail($sformatf("write %08h to %04h: response %b, expected %b", data, address, response, expected));
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    write_expect(address, data, 4'hF, Okay);
  endtask

  task automatic read_expect(input logic [15:0] address, output logic [31:0] data, input logic [1:0] expected);
    logic [1:0] response;
    bit done;
    bit accepted;
    axi_read(address, data, response, done, accepted);
    checks++;
    if (!done) fail($sformatf("read of %04h got no response", address));
    else if (response !== expected)
      fail($sformatf("read of %04h: response %b, expected %b", address, response, expected));
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    read_expect(address, data, Okay);
  endtask

  task automatic reg_check(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    checks++;
    if (data !== expected) fail($sformatf("%s: register %04h reads %08h, expected %08h", what, address, data, expected));
  endtask

  task automatic reg_check_masked(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] expected,
                                  input string what);
    logic [31:0] data;
    reg_read(address, data);
    checks++;
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register %04h reads %08h, expected %08h under mask %08h", what, address, data,
                     expected, mask));
  endtask

  `include "bench_case.svh"
  `include "bench_tests.svh"

  // Watchdog
  real watchdog_us = 20000.0;

  initial begin : watchdog
    #1;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, watchdog_us));
    finish_run();
  end

  // Main sequence: each run in its own process, which keeps the generated
  // code of every process small
  bit test_go = 1'b0;

  initial begin : main
    #0;
    case (test_name)
      "workload": watchdog_us = 3000.0;
      "gates":    watchdog_us = 12000.0;
      default:    watchdog_us = 4000.0;
    endcase
    $display("test %s, adc_clk period %0.3f ns", test_name, period_ns);
    case (test_name)
      "workload", "windows", "leak", "carry", "swing", "align", "gates", "resets", "axi", "fifo", "freerun", "order",
      "modes", "rerun", "dcloop":
        test_go = 1'b1;
      "workload", "windows", "leak", "carry", "align", "gates", "resets", "axi", "fifo", "freerun", "freerun_model":
        test_go = 1'b1;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
  end

  initial begin : run_workload
    wait (test_go);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  // A second case may follow in the same run, after a full reset
  string next_case = "";

  initial begin : run_cases
    wait (test_go);
    if (test_name == "windows" || test_name == "leak" || test_name == "carry" || test_name == "swing" ||
        test_name == "order" || test_name == "modes" || test_name == "rerun" || test_name == "dcloop") begin
      test_case_run(test_name);
      if ($value$plusargs("then=%s", next_case)) test_case_run(next_case);
      finish_run();
    end
  end

  initial begin : run_align
    wait (test_go);
    if (test_name == "align") begin
      test_align();
      finish_run();
    end
  end

  initial begin : run_gates
    wait (test_go);
    if (test_name == "gates") begin
      test_gates();
      finish_run();
    end
  end

  initial begin : run_resets
    wait (test_go);
    if (test_name == "resets") begin
      test_resets();
      finish_run();
    end
  end

  initial begin : run_axi
    wait (test_go);
    if (test_name == "axi") begin
      test_axi();
      finish_run();
    end
  end

  initial begin : run_fifo
    wait (test_go);
    if (test_name == "fifo") begin
      test_fifo();
      finish_run();
    end
  end

  initial begin : run_freerun
    wait (test_go);
    if (test_name == "freerun") begin
      test_freerun();
      finish_run();
    end
  end

  initial begin : run_freerun_model
    wait (test_go);
    if (test_name == "freerun_model") begin
      test_freerun_model();
      finish_run();
    end
  end

endmodule

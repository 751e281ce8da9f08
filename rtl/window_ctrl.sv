// Window control on the ungated adc_clk trunk.
// A window starts when RUN is set in free-running mode, or on a synchronized ts_sync edge
// in sync mode, and ends after WIN_LEN samples or at a sync that starts the next one. Every
// boundary sets the window strobe, one register that clears the oscillator phases; beside
// it window_keep marks the end of a window of 1,024 samples or more, whose sums are dumped.
// Settings are staged at each start, and each kept window's context is copied at its end
// for post-processing.

module window_ctrl #(
  parameter int NUM_TONES = 4
) (
  input  logic                    clk,
  input  logic                    arst_n,
  input  logic                    test_mode,
  input  logic                    set_run,
  input  logic                    set_sync_mode,
  input  logic                    set_dark,
  input  logic                    set_leak_clear,
  input  logic [13:0]             set_win_len,
  input  logic [10:0]             set_ovr_thresh,
  input  logic [3:0]              set_lms_mu,
  input  logic [15:0]             set_range_thresh,
  input  logic [15:0]             set_resid_thresh,
  input  logic [NUM_TONES*32-1:0] set_ftw,
  input  logic [NUM_TONES*16-1:0] set_ratio,
  input  logic                    ts_sync_capture,
  input  logic [31:0]             ts_count_gray,
  input  logic                    ts_srst_n,
  input  logic                    ovr_meas,
  input  logic                    ovr_ref,
  output logic [10:0]             window_ovr_thresh,
  output logic                    window_strobe,
  output logic                    window_keep,
  output logic [NUM_TONES*32-1:0] window_ftw,
  output logic                    demod_gate_en,
  output logic                    post_soon,
  output logic                    post_start,
  output logic                    ctx_dark,
  output logic                    ctx_ovr_meas,
  output logic                    ctx_ovr_ref,
  output logic                    ctx_short_before,
  output logic [13:0]             ctx_count,
  output logic [31:0]             ctx_timestamp,
  output logic [3:0]              ctx_lms_mu,
  output logic [15:0]             ctx_range_thresh,
  output logic [15:0]             ctx_resid_thresh,
  output logic [NUM_TONES*16-1:0] ctx_ratio,
  output logic                    ctx_leak_clear,
  output logic                    ev_short,
  output logic                    running
);

  logic        clk_stage;
  logic        clk_context;
  logic        sync_level;
  logic        sync_previous;
  logic        sync_seen;
  logic        ts_ready;
  logic [31:0] gray_sync;
  logic [31:0] ts_count;
  logic [13:0] count;
  logic [13:0] count_next;
  logic        length_end;
  logic        sync_start;
  logic        start_next;
  logic        end_next;
  logic        keep_next;
  logic        discard_next;
  logic [2:0]  start_delay;
  logic [2:0]  strobe_delay;
  logic [3:0]  keep_delay;
  logic        ovr_meas_window;
  logic        ovr_ref_window;
  logic        short_pending;

  logic [13:0]                win_len;
  logic                       dark;
  logic [3:0]                 lms_mu;
  logic [15:0]                range_thresh;
  logic [15:0]                resid_thresh;
  logic [NUM_TONES*16-1:0]    ratio;
  logic                       leak_clear;
  logic [31:0]                timestamp;

  // sync pulse and time base crossings
  sync_bit #(
    .RESET_VALUE(1'b0)
  ) u_sync_capture (
    .clk(clk),
    .arst_n(arst_n),
    .d(ts_sync_capture),
    .q(sync_level)
  );

  sync_bit #(
    .RESET_VALUE(1'b0)
  ) u_sync_ts_reset (
    .clk(clk),
    .arst_n(arst_n),
    .d(ts_srst_n),
    .q(ts_ready)
  );

  for (genvar i = 0; i < 32; i++) begin : g_gray
    sync_bit #(
      .RESET_VALUE(1'b0)
    ) u_sync (
      .clk(clk),
      .arst_n(arst_n),
      .d(ts_count_gray[i]),
      .q(gray_sync[i])
    );

    assign ts_count[i] = ^gray_sync[31:i];
  end

  // edge detect, third edge after the capturing ts_clk edge
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      sync_previous <= 1'b0;
      sync_seen <= 1'b0;
    end else begin
      sync_previous <= sync_level;
      sync_seen <= sync_level && !sync_previous && ts_ready;
    end
  end

  // strobe decision
  assign count_next = count + 14'd1;

  assign length_end = running && (count_next == win_len);

  assign sync_start = sync_seen && set_run && set_sync_mode;

  assign start_next = sync_start || (set_run && !set_sync_mode && (!running || length_end));

  assign end_next = running && (length_end || sync_start);

  assign keep_next = end_next && (count_next[13:10] != 4'd0);

  assign discard_next = end_next && !keep_next;

  // strobe and window state
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      window_strobe <= 1'b0;
      window_keep <= 1'b0;
      running <= 1'b0;
      count <= '0;
      ev_short <= 1'b0;
      short_pending <= 1'b0;
    end else begin
      window_strobe <= start_next || end_next;
      window_keep <= keep_next;
      running <= start_next || (running && !end_next);
      if (start_next) begin
        count <= '0;
      end else if (running) begin
        count <= count_next;
      end
      ev_short <= discard_next;
      if (discard_next) begin
        short_pending <= 1'b1;
      end else if (keep_next) begin
        short_pending <= 1'b0;
      end
    end
  end

  // marker delays matched to the sample pipeline
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      start_delay <= '0;
      strobe_delay <= '0;
      keep_delay <= '0;
      post_start <= 1'b0;
      post_soon <= 1'b0;
    end else begin
      start_delay <= {start_delay[1:0], start_next};
      strobe_delay <= {strobe_delay[1:0], window_strobe};
      keep_delay <= {keep_delay[2:0], window_keep};
      post_start <= keep_delay[3];
      if (keep_next) begin
        post_soon <= 1'b1;
      end else if (post_start) begin
        post_soon <= 1'b0;
      end
    end
  end

  // Open from the cycle before a start strobe until the last product of an ending window
  // has been added, five edges after its strobe.
  assign demod_gate_en = start_next || running || window_strobe || (strobe_delay != 3'd0);

  // clocks of the staged settings and the context
  // The two banks load only at a strobe, so each gets a fine gate of its own rather than
  // a multiplexer on every bit.
  clock_gate #(
    .REGISTERED(1'b0)
  ) u_cg_stage (
    .clk(clk),
    .arst_n(arst_n),
    .enable_next(start_next),
    .test_en(test_mode),
    .gclk(clk_stage)
  );

  clock_gate #(
    .REGISTERED(1'b0)
  ) u_cg_context (
    .clk(clk),
    .arst_n(arst_n),
    .enable_next(keep_next),
    .test_en(test_mode),
    .gclk(clk_context)
  );

  // staging at the start strobe
  // The timestamp is staged as zero while the ts_clk reset state holds on this side: the time
  // base clears its Gray count only then, when the synchronized word may change by more than
  // one bit between samples.
  always_ff @(posedge clk_stage or negedge arst_n) begin
    if (!arst_n) begin
      window_ftw <= '0;
      win_len <= 14'd1024;
      dark <= 1'b0;
      lms_mu <= '0;
      range_thresh <= '0;
      resid_thresh <= '0;
      ratio <= '0;
      leak_clear <= 1'b0;
      timestamp <= '0;
    end else if (start_next) begin
      window_ftw <= set_ftw;
      win_len <= set_win_len;
      dark <= set_dark;
      lms_mu <= set_lms_mu;
      range_thresh <= set_range_thresh;
      resid_thresh <= set_resid_thresh;
      ratio <= set_ratio;
      leak_clear <= set_leak_clear;
      timestamp <= ts_ready ? ts_count : 32'd0;
    end
  end

  // The last sample of the ending window is still compared in the cycle after the strobe,
  // so the threshold changes one edge later than the other settings.
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      window_ovr_thresh <= '0;
    end else if (start_delay[0]) begin
      window_ovr_thresh <= set_ovr_thresh;
    end
  end

  // sticky overrange, restarted with the flags of the first sample
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      ovr_meas_window <= 1'b0;
      ovr_ref_window <= 1'b0;
    end else begin
      ovr_meas_window <= (ovr_meas_window && !start_delay[2]) || ovr_meas;
      ovr_ref_window <= (ovr_ref_window && !start_delay[2]) || ovr_ref;
    end
  end

  // context of a kept window
  always_ff @(posedge clk_context or negedge arst_n) begin
    if (!arst_n) begin
      ctx_dark <= 1'b0;
      ctx_short_before <= 1'b0;
      ctx_count <= '0;
      ctx_timestamp <= '0;
      ctx_lms_mu <= '0;
      ctx_range_thresh <= '0;
      ctx_resid_thresh <= '0;
      ctx_ratio <= '0;
      ctx_leak_clear <= 1'b0;
    end else if (keep_next) begin
      ctx_dark <= dark;
      ctx_short_before <= short_pending;
      ctx_count <= count_next;
      ctx_timestamp <= timestamp;
      ctx_lms_mu <= lms_mu;
      ctx_range_thresh <= range_thresh;
      ctx_resid_thresh <= resid_thresh;
      ctx_ratio <= ratio;
      ctx_leak_clear <= leak_clear;
    end
  end

  // overrange of the ending window, complete two edges after its strobe
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      ctx_ovr_meas <= 1'b0;
      ctx_ovr_ref <= 1'b0;
    end else if (keep_delay[1]) begin
      ctx_ovr_meas <= ovr_meas_window;
      ctx_ovr_ref <= ovr_ref_window;
    end
  end

endmodule

// Timestamp crossing from ts_clk to adc_clk while ts_rst_n is pulsed near window starts
`timescale 1ns / 1ps
`ifndef ADC_PERIOD
`define ADC_PERIOD 12.5
`endif
`ifndef NUM_TONES
`define NUM_TONES 4
`endif

module tb_ts_crossing;

  // ts_clk runs at 99.7 ns, so its edges drift against adc_clk at either period. Its edges sit
  // 7 ps off the 50 ps grid of the adc_clk edges and of the resets placed against them, and the
  // other resets fall half way between ts_clk edges, so that no reset step lands on an edge.
  localparam real TS_PERIOD = 99.7;
  localparam real TS_START = 3.707;
  localparam real EPSILON = 0.01;
  localparam int WINDOW_SAMPLES = 1024;
  localparam real SETTLE = 31000.0;
  localparam int MIN_COUNT = 300;
  localparam int SEARCH_WINDOWS = 600;

  typedef enum int {NEAR_FALL, NEAR_CLEAR, NEAR_RELEASE, INSIDE} placement_t;
  typedef enum int {LOW_BYTE_LATE, HIGH_BITS_LATE, RANDOM} pattern_t;

  typedef struct {
    placement_t placement;
    real length;
    real offset;
    pattern_t pattern;
  } trial_t;

  typedef struct {
    real at;
    int unsigned value;
    bit known;
  } held_t;

  real adc_period;
  real window_period;

  logic adc_clk = 1'b0;
  logic ts_clk = 1'b0;
  logic adc_rst_n = 1'b1;
  logic ts_rst_n = 1'b1;

  wire adc_arst_n, adc_srst_n;
  wire ts_arst_n, ts_srst_n;
  wire ts_sync_capture;
  wire [31:0] ts_count_gray;
  logic [31:0] gray_late;
  real gray_delay [32];

  wire [10:0] window_ovr_thresh;
  wire window_strobe, window_keep, demod_gate_en, post_soon, post_start;
  wire [`NUM_TONES*32-1:0] window_ftw;
  wire ctx_dark, ctx_ovr_meas, ctx_ovr_ref, ctx_short_before, ctx_leak_clear, ev_short, running;
  wire [13:0] ctx_count;
  wire [31:0] ctx_timestamp;
  wire [3:0] ctx_lms_mu;
  wire [15:0] ctx_range_thresh, ctx_resid_thresh;
  wire [`NUM_TONES*16-1:0] ctx_ratio;

  // design under test, wired as in borax_adm
  reset_sync u_adc_rst (
    .clk(adc_clk),
    .rst_n(adc_rst_n),
    .test_mode(1'b0),
    .arst_n(adc_arst_n),
    .srst_n(adc_srst_n)
  );

  reset_sync u_ts_rst (
    .clk(ts_clk),
    .rst_n(ts_rst_n),
    .test_mode(1'b0),
    .arst_n(ts_arst_n),
    .srst_n(ts_srst_n)
  );

  ts_timebase u_ts_timebase (
    .ts_clk(ts_clk),
    .ts_arst_n(ts_arst_n),
    .ts_srst_n(ts_srst_n),
    .ts_sync(1'b0),
    .sync_capture(ts_sync_capture),
    .count_gray(ts_count_gray)
  );

  window_ctrl #(
    .NUM_TONES(`NUM_TONES)
  ) u_window_ctrl (
    .clk(adc_clk),
    .arst_n(adc_arst_n),
    .test_mode(1'b0),
    .set_run(1'b1),
    .set_sync_mode(1'b0),
    .set_dark(1'b0),
    .set_leak_clear(1'b0),
    .set_win_len(14'd1024),
    .set_ovr_thresh(11'd0),
    .set_lms_mu(4'd0),
    .set_range_thresh(16'd0),
    .set_resid_thresh(16'd0),
    .set_ftw('0),
    .set_ratio('0),
    .ts_sync_capture(ts_sync_capture),
    .ts_count_gray(gray_late),
    .ts_srst_n(ts_srst_n),
    .ovr_meas(1'b0),
    .ovr_ref(1'b0),
    .window_ovr_thresh(window_ovr_thresh),
    .window_strobe(window_strobe),
    .window_keep(window_keep),
    .window_ftw(window_ftw),
    .demod_gate_en(demod_gate_en),
    .post_soon(post_soon),
    .post_start(post_start),
    .ctx_dark(ctx_dark),
    .ctx_ovr_meas(ctx_ovr_meas),
    .ctx_ovr_ref(ctx_ovr_ref),
    .ctx_short_before(ctx_short_before),
    .ctx_count(ctx_count),
    .ctx_timestamp(ctx_timestamp),
    .ctx_lms_mu(ctx_lms_mu),
    .ctx_range_thresh(ctx_range_thresh),
    .ctx_resid_thresh(ctx_resid_thresh),
    .ctx_ratio(ctx_ratio),
    .ctx_leak_clear(ctx_leak_clear),
    .ev_short(ev_short),
    .running(running)
  );

  // wire delay of each Gray bit
  for (genvar i = 0; i < 32; i++) begin : g_wire
    always @(ts_count_gray[i]) gray_late[i] <= #(gray_delay[i]) ts_count_gray[i];
  end

  function automatic logic [31:0] gray_to_binary(input logic [31:0] gray);
    logic [31:0] binary;
    binary[31] = gray[31];
    for (int i = 30; i >= 0; i--) binary[i] = binary[i + 1] ^ gray[i];
    return binary;
  endfunction

  // Reference model of the count held after each ts_clk edge. The time base counts on for
  // two edges after ts_rst_n falls and clears from the third, for as long as the pin is low
  // and through the second edge after it rises. It then counts from 1, at the third edge
  // after the rise. A pulse that spans no ts_clk edge clears the count once, at the third
  // edge after its fall, so that count 1 comes one edge later, at the fourth.
  int unsigned model_count = 0;
  bit model_known = 1'b0;
  bit in_reset = 1'b0;
  bit rise_seen = 1'b0;
  int edges_since_fall = 0;
  int edges_since_rise = 0;
  real last_ts_edge = 0.0;
  held_t history [$];

  // one entry a reset, with the times that the checks place the window starts against
  real reset_fall [$];
  real reset_rise [$];
  real reset_clear [$];
  real reset_release [$];
  int unsigned count_at_fall [$];

  localparam real NEVER = 1.0e15;

  always @(negedge ts_rst_n) begin
    in_reset = 1'b1;
    rise_seen = 1'b0;
    edges_since_fall = 0;
    edges_since_rise = 0;
    reset_fall.push_back($realtime);
    reset_rise.push_back(NEVER);
    reset_clear.push_back(NEVER);
    reset_release.push_back(NEVER);
    if (model_known) count_at_fall.push_back(model_count);
  end

  always @(posedge ts_rst_n) begin
    rise_seen = 1'b1;
    edges_since_rise = 0;
    reset_rise[$] = $realtime;
  end

  always @(posedge ts_clk) begin
    bit clear;
    last_ts_edge = $realtime;
    clear = 1'b0;
    if (in_reset) begin
      edges_since_fall++;
      if (rise_seen) edges_since_rise++;
      clear = edges_since_fall == 3 || (edges_since_fall > 3 && (!rise_seen || edges_since_rise <= 2));
      if (edges_since_fall == 3) reset_clear[$] = $realtime;
      if (edges_since_rise == 4) reset_release[$] = $realtime;
    end
    if (clear) begin
      model_count = 0;
      model_known = 1'b1;
    end else begin
      model_count++;
    end
    history.push_back('{at: $realtime, value: model_count, known: model_known});
    if (history.size() > 64) void'(history.pop_front());
  end

  // time base against the model
  int ts_edges = 0;
  int count_errors = 0;
  int restarts_seen = 0;

  always @(negedge ts_clk) begin
    logic [31:0] held;
    bit ok;
    held = gray_to_binary(u_ts_timebase.count_gray);
    if (model_known) begin
      ts_edges++;

      // The two edges between the fall and the clear may already hold zero, as a time base
      // cleared through its asynchronous reset does.
      if (in_reset && edges_since_fall <= 2) begin
        ok = held === model_count || held === 32'd0;
      end else begin
        ok = held === model_count;
      end

      if (in_reset && rise_seen && edges_since_rise >= 3 && edges_since_rise <= 5) begin
        if (edges_since_rise == 5) restarts_seen++;
        if (!ok) begin
          count_errors++;
          $display("FAIL: %t: the time base holds %0d at ts_clk edge %0d after ts_rst_n rose at %t, expected %0d in its restart",
                   $realtime, held, edges_since_rise, reset_rise[$], model_count);
        end
      end else if (!ok) begin
        count_errors++;
        $display("FAIL: %t: the time base holds %0d after a ts_clk edge, expected %0d%s", $realtime, held, model_count,
                 (in_reset && edges_since_fall <= 2) ? " or 0" : "");
      end

      // One wrong count would make every later edge wrong, so the model takes the count the
      // time base holds and goes on from there.
      if (!ok && !$isunknown(held)) begin
        model_count = held;
        history[$].value = held;
      end

      if (in_reset && rise_seen && edges_since_rise >= 5) in_reset = 1'b0;
    end
  end

  // window starts
  real adc_edge = 0.0;
  real last_start = 0.0;
  bit started = 1'b0;
  event start_seen;
  int starts = 0;
  int wrong_starts = 0;
  int unchecked_starts = 0;
  int inside_starts = 0;
  int across_fall = 0;
  int across_clear = 0;
  int across_release = 0;
  real targets [$];
  int targets_met = 0;

  always @(posedge adc_clk) adc_edge = $realtime;

  // The first synchronizer stage samples the Gray word two edges ahead of the edge that
  // stages the timestamp, and each bit left ts_clk up to one adc_clk period before that.
  // So a start may carry any count held over that period, or zero while a reset is near.
  always @(negedge adc_clk) begin
    if (u_window_ctrl.start_delay[0] === 1'b1) begin
      real sample;
      logic [31:0] staged;
      int unsigned allowed [$];
      bit zero_allowed;
      bit known;
      bit ok;
      string expected;
      real nearest_fall;

      sample = adc_edge - 2.0 * adc_period;
      staged = u_window_ctrl.timestamp;
      starts++;
      last_start = adc_edge;
      started = 1'b1;
      ->start_seen;

      // counts held across the sampling period
      allowed.delete();
      known = 1'b1;
      foreach (history[i]) begin
        bit last_before;
        last_before = history[i].at <= sample - adc_period - EPSILON &&
                      (i == history.size() - 1 || history[i + 1].at > sample - adc_period - EPSILON);
        if (last_before || (history[i].at > sample - adc_period - EPSILON && history[i].at <= sample + EPSILON)) begin
          allowed.push_back(history[i].value);
          known &= history[i].known;
        end
      end
      if (history.size() == 0 || history[0].at > sample - adc_period - EPSILON) known = 1'b0;

      // zero from the fall of a reset until the reset state is released
      zero_allowed = 1'b0;
      nearest_fall = NEVER;
      foreach (reset_fall[i]) begin
        if ((reset_fall[i] - sample) ** 2 < (nearest_fall - sample) ** 2) nearest_fall = reset_fall[i];
        if (reset_fall[i] <= sample + EPSILON && sample <= reset_release[i] + EPSILON) zero_allowed = 1'b1;
        if (reset_fall[i] >= sample - adc_period && reset_fall[i] <= sample) across_fall++;
        if (reset_clear[i] >= sample - adc_period && reset_clear[i] <= sample) across_clear++;
        if (reset_release[i] >= sample - adc_period && reset_release[i] <= sample) across_release++;
        if (reset_clear[i] + adc_period < sample && sample < reset_rise[i]) inside_starts++;
      end
      if (zero_allowed) allowed.push_back(0);
      allowed = allowed.unique();

      foreach (targets[i]) begin
        if (targets[i] > sample - EPSILON && targets[i] < sample + EPSILON) targets_met++;
      end

      if (!known) begin
        unchecked_starts++;
      end else begin
        ok = 1'b0;
        expected = "";
        foreach (allowed[i]) begin
          if (staged === allowed[i]) ok = 1'b1;
          expected = {expected, (i == 0) ? "" : " or ", $sformatf("%0d", allowed[i])};
        end
        if (!ok) begin
          wrong_starts++;
          $display("FAIL: %t: window start sampled at %t, ts_rst_n fell %0.3f ns %s it, staged TIMESTAMP %0d, expected %s",
                   adc_edge, sample, (nearest_fall < sample) ? sample - nearest_fall : nearest_fall - sample,
                   (nearest_fall < sample) ? "before" : "after", staged, expected);
        end
      end
    end
  end

  // trials
  trial_t trials [$];
  real last_rise = 0.0;

  function automatic real ts_edge_near(input real at);
    return last_ts_edge + $rtoi((at - last_ts_edge) / TS_PERIOD + 0.5) * TS_PERIOD;
  endfunction

  function automatic void set_delays(input pattern_t pattern);
    for (int i = 0; i < 32; i++) begin
      case (pattern)
        LOW_BYTE_LATE: gray_delay[i] = (i < 8) ? 6.0 : 0.5;
        HIGH_BITS_LATE: gray_delay[i] = (i < 8) ? 0.5 : 6.0;
        RANDOM: gray_delay[i] = real'($urandom_range(900, 300)) * adc_period / 1000.0;
      endcase
    end
  endfunction

  function automatic void add_trial(input placement_t placement, input real length, input real offset,
                                    input pattern_t pattern);
    trial_t trial;
    trial.placement = placement;
    trial.length = length;
    trial.offset = offset;
    trial.pattern = pattern;
    trials.push_back(trial);
  endfunction

  // A reset is placed against the sampling edge of a start far enough ahead that the count is
  // past MIN_COUNT at the fall. The clear and the release come at ts_clk edges, so for those we
  // look ahead for the start whose sampling edge the drift brings nearest to the wanted
  // distance from a ts_clk edge, and put the fall or the rise half way between two edges.
  task automatic run_trial(input trial_t trial);
    real sample;
    real fall;
    real best_sample;
    real best_fall;
    real best_miss;
    real ts_edge;
    best_miss = NEVER;
    for (int n = 1; n <= SEARCH_WINDOWS; n++) begin
      sample = last_start + n * window_period - 2.0 * adc_period;
      ts_edge = ts_edge_near(sample + trial.offset);
      case (trial.placement)
        NEAR_FALL: fall = sample + trial.offset;
        NEAR_CLEAR: fall = ts_edge - 2.5 * TS_PERIOD;
        NEAR_RELEASE: fall = ts_edge - 3.5 * TS_PERIOD - trial.length;
        INSIDE: fall = sample - trial.length / 2.0 + trial.offset;
      endcase
      if (fall > $realtime + 1000.0 && fall > last_rise + SETTLE) begin
        real miss;
        miss = (trial.placement == NEAR_CLEAR || trial.placement == NEAR_RELEASE) ? ts_edge - sample - trial.offset : 0.0;
        if (miss < 0.0) miss = -miss;
        if (miss < best_miss) begin
          best_miss = miss;
          best_sample = sample;
          best_fall = fall;
        end
        if (best_miss <= 1.0) break;
      end
    end
    sample = best_sample;
    fall = best_fall;
    targets.push_back(sample);

    #(fall - 500.0 - $realtime);
    set_delays(trial.pattern);
    #(fall - $realtime);
    ts_rst_n = 1'b0;
    #(trial.length);
    ts_rst_n = 1'b1;
    last_rise = $realtime;
  endtask

  initial begin
    int low_counts;

    $timeformat(-9, 3, " ns", 14);
    if (!$value$plusargs("adc_period=%f", adc_period)) adc_period = `ADC_PERIOD;
    window_period = WINDOW_SAMPLES * adc_period;
    set_delays(LOW_BYTE_LATE);

    fork
      forever #(adc_period / 2.0) adc_clk = ~adc_clk;
      begin
        #(TS_START);
        forever begin
          ts_clk = ~ts_clk;
          #(TS_PERIOD / 2.0);
        end
      end
    join_none

    // the sweeps
    for (int offset = -15; offset <= 15; offset++) begin
      add_trial(NEAR_FALL, 400.0, offset, LOW_BYTE_LATE);
      add_trial(NEAR_FALL, 400.0, offset, HIGH_BITS_LATE);
      add_trial(NEAR_FALL, 400.0, offset, RANDOM);
    end
    for (int offset = -9; offset <= 9; offset += 3) begin
      add_trial(NEAR_FALL, 60.0, offset, LOW_BYTE_LATE);
      add_trial(NEAR_FALL, 90.0, offset, RANDOM);
      add_trial(NEAR_FALL, 1000.0, offset, HIGH_BITS_LATE);
      add_trial(NEAR_FALL, 3000.0, offset, RANDOM);
    end
    for (int offset = -15; offset <= 15; offset++) begin
      add_trial(NEAR_CLEAR, 400.0, offset, LOW_BYTE_LATE);
      add_trial(NEAR_CLEAR, 400.0, offset, HIGH_BITS_LATE);
      add_trial(NEAR_CLEAR, 400.0, offset, RANDOM);
    end
    for (int offset = -15; offset <= 15; offset += 3) begin
      add_trial(NEAR_RELEASE, 400.0, offset, RANDOM);
      add_trial(NEAR_RELEASE, 40.0, offset, LOW_BYTE_LATE);
    end
    for (int offset = -10; offset <= 10; offset += 10) begin
      add_trial(INSIDE, 1000.0, offset, LOW_BYTE_LATE);
      add_trial(INSIDE, 1000.0, offset, RANDOM);
      add_trial(INSIDE, 3000.0, offset, HIGH_BITS_LATE);
      add_trial(INSIDE, 3000.0, offset, RANDOM);
    end

    // power-up reset
    #1.0;
    ts_rst_n = 1'b0;
    adc_rst_n = 1'b0;
    #(600.0);
    ts_rst_n = 1'b1;
    last_rise = $realtime;
    #(5.5 * adc_period);
    adc_rst_n = 1'b1;

    wait (started);
    foreach (trials[i]) run_trial(trials[i]);
    repeat (3) @(start_seen);

    low_counts = 0;
    foreach (count_at_fall[i]) if (count_at_fall[i] < MIN_COUNT) low_counts++;

    $display("ts_clk %0.1f ns, adc_clk %0.2f ns, %0d ts_clk edges against the model, %0d restarts", TS_PERIOD,
             adc_period, ts_edges, restarts_seen);
    $display("window starts sampled across a fall %0d, a clear %0d, a release %0d, inside a long reset %0d",
             across_fall, across_clear, across_release, inside_starts);
    if (wrong_starts > 0 || count_errors > 0) begin
      $error("FAIL: ts crossing, %0d of %0d window starts staged a wrong timestamp, %0d wrong counts at ts_clk edges, %0d resets",
             wrong_starts, starts, count_errors, reset_fall.size());
    end else if (targets_met != trials.size() || unchecked_starts > 0 || low_counts > 0) begin
      $error("FAIL: ts crossing, the sweep did not run as planned: %0d of %0d planned starts seen, %0d starts unchecked, %0d resets from a count below %0d",
             targets_met, trials.size(), unchecked_starts, low_counts, MIN_COUNT);
    end else if (across_fall == 0 || across_clear == 0 || across_release == 0 || inside_starts == 0 || restarts_seen == 0) begin
      $error("FAIL: ts crossing, a reset event never reached a sampling edge");
    end else begin
      $display("PASS: ts crossing, %0d window starts, %0d resets", starts, reset_fall.size());
    end
    $finish;
  end

endmodule

// Proof harness for the holding registers of every tone, as post-processing may read them

module demod_hold_path #(
  parameter int NUM_TONES = 5
) (
  input  logic                    adc_clk,
  input  logic                    adc_rst_n,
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
  input  logic [11:0]             ym,
  input  logic [11:0]             yr,
  output logic [10:0]             window_ovr_thresh,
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
  output logic                    running,
  output logic [NUM_TONES*40-1:0] hold_mc_seen,
  output logic [NUM_TONES*40-1:0] hold_ms_seen,
  output logic [NUM_TONES*40-1:0] hold_rc_seen,
  output logic [NUM_TONES*40-1:0] hold_rs_seen
);

  logic                    adc_arst_n;
  logic                    adc_srst_n;
  logic                    clk_demod;
  logic                    window_strobe;
  logic                    window_keep;
  logic [NUM_TONES*32-1:0] window_ftw;
  logic                    demod_gate_en;
  logic [NUM_TONES*40-1:0] hold_mc;
  logic [NUM_TONES*40-1:0] hold_ms;
  logic [NUM_TONES*40-1:0] hold_rc;
  logic [NUM_TONES*40-1:0] hold_rs;
  logic                    fresh;

  // adc_clk is the one clock, and clk_demod comes from it through its regional gate, enabled
  // as at the top level. Both blocks take the adc_clk reset synchronizer, and test_mode is
  // held low as in function mode.
  reset_sync u_adc_rst (
    .clk(adc_clk),
    .rst_n(adc_rst_n),
    .test_mode(1'b0),
    .arst_n(adc_arst_n),
    .srst_n(adc_srst_n)
  );

  clock_gate u_cg_demod (
    .clk(adc_clk),
    .arst_n(adc_arst_n),
    .enable_next(demod_gate_en),
    .test_en(1'b0),
    .gclk(clk_demod)
  );

  window_ctrl #(
    .NUM_TONES(NUM_TONES)
  ) u_window_ctrl (
    .clk(adc_clk),
    .arst_n(adc_arst_n),
    .test_mode(1'b0),
    .*
  );

  demod_bank #(
    .NUM_TONES(NUM_TONES)
  ) u_demod_bank (
    .clk(clk_demod),
    .arst_n(adc_arst_n),
    .*
  );

  // from the first edge of an adc_clk reset until the first start of post-processing after it
  always_ff @(posedge adc_clk) begin
    if (!adc_arst_n) begin
      fresh <= 1'b1;
    end else if (post_start) begin
      fresh <= 1'b0;
    end
  end

  // The last tone's sums are compared outside that interval only, and post_hold_path takes
  // them as free inside it. The other tones' are compared in every cycle.
  assign hold_mc_seen = {fresh ? 40'd0 : hold_mc[NUM_TONES*40-1 -: 40], hold_mc[NUM_TONES*40-41:0]};
  assign hold_ms_seen = {fresh ? 40'd0 : hold_ms[NUM_TONES*40-1 -: 40], hold_ms[NUM_TONES*40-41:0]};
  assign hold_rc_seen = {fresh ? 40'd0 : hold_rc[NUM_TONES*40-1 -: 40], hold_rc[NUM_TONES*40-41:0]};
  assign hold_rs_seen = {fresh ? 40'd0 : hold_rs[NUM_TONES*40-1 -: 40], hold_rs[NUM_TONES*40-41:0]};

endmodule

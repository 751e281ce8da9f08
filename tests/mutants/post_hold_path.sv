// Proof harness for post-processing behind its gate, with the last tone's sums free after each reset

module post_hold_path #(
  parameter int NUM_TONES = 5
) (
  input  logic                    adc_clk,
  input  logic                    adc_rst_n,
  input  logic                    cfg_srst_n,
  input  logic                    post_soon,
  input  logic                    post_start,
  input  logic                    ctx_dark,
  input  logic                    ctx_ovr_meas,
  input  logic                    ctx_ovr_ref,
  input  logic                    ctx_short_before,
  input  logic [13:0]             ctx_count,
  input  logic [31:0]             ctx_timestamp,
  input  logic [3:0]              ctx_lms_mu,
  input  logic [15:0]             ctx_range_thresh,
  input  logic [15:0]             ctx_resid_thresh,
  input  logic [NUM_TONES*16-1:0] ctx_ratio,
  input  logic                    ctx_leak_clear,
  input  logic [NUM_TONES*40-1:0] hold_mc,
  input  logic [NUM_TONES*40-1:0] hold_ms,
  input  logic [NUM_TONES*40-1:0] hold_rc,
  input  logic [NUM_TONES*40-1:0] hold_rs,
  input  logic [39:0]             free_mc,
  input  logic [39:0]             free_ms,
  input  logic [39:0]             free_rc,
  input  logic [39:0]             free_rs,
  output logic                    post_busy,
  output logic                    post_gate_en,
  output logic                    table_gate_en,
  output logic [NUM_TONES*24-1:0] leak_i,
  output logic [NUM_TONES*24-1:0] leak_q,
  input  logic                    tbl_req,
  input  logic                    tbl_we,
  input  logic [2:0]              tbl_tone,
  input  logic [8:0]              tbl_addr,
  input  logic [31:0]             tbl_wdata,
  input  logic [3:0]              tbl_wmask,
  output logic                    tbl_ack,
  output logic [31:0]             tbl_rdata,
  output logic [NUM_TONES-1:0]    table_port0_enable,
  output logic [NUM_TONES-1:0]    table_port0_write,
  output logic [NUM_TONES*9-1:0]  table_port0_address,
  output logic [3:0]              table_port0_mask,
  output logic [31:0]             table_port0_wdata,
  input  logic [NUM_TONES*32-1:0] table_port0_rdata,
  output logic [NUM_TONES-1:0]    table_port1_enable,
  output logic [8:0]              table_port1_address,
  input  logic [NUM_TONES*32-1:0] table_port1_rdata,
  input  logic                    cap_armed,
  input  logic [2:0]              cap_tone,
  output logic                    cap_pending,
  output logic                    cap_write,
  output logic [31:0]             cap_mc,
  output logic [31:0]             cap_r,
  output logic                    rec_req,
  input  logic [1:0]              rec_part,
  output logic [31:0]             rec_word,
  input  logic                    rec_ack,
  input  logic                    rec_dropped,
  output logic                    ev_record,
  output logic                    ev_lost,
  output logic                    ev_unwrap_err,
  output logic                    ev_overrange
);

  logic                    adc_arst_n;
  logic                    adc_srst_n;
  logic                    clk_post;
  logic                    fresh;
  logic [NUM_TONES*40-1:0] read_mc;
  logic [NUM_TONES*40-1:0] read_ms;
  logic [NUM_TONES*40-1:0] read_rc;
  logic [NUM_TONES*40-1:0] read_rs;

  // adc_clk is the one clock, and clk_post comes from it through u_cg_post, enabled by
  // post-processing itself, as at the top level. Both resets come from the adc_clk
  // synchronizer, and test_mode is held low as in function mode.
  reset_sync u_adc_rst (
    .clk(adc_clk),
    .rst_n(adc_rst_n),
    .test_mode(1'b0),
    .arst_n(adc_arst_n),
    .srst_n(adc_srst_n)
  );

  clock_gate u_cg_post (
    .clk(adc_clk),
    .arst_n(adc_arst_n),
    .enable_next(post_gate_en),
    .test_en(1'b0),
    .gclk(clk_post)
  );

  // from the first edge of an adc_clk reset until the first start of post-processing after
  // it, as in demod_hold_path
  always_ff @(posedge adc_clk) begin
    if (!adc_arst_n) begin
      fresh <= 1'b1;
    end else if (post_start) begin
      fresh <= 1'b0;
    end
  end

  // sums as read
  assign read_mc = hold_mc;
  assign read_ms = hold_ms;
  assign read_rc = hold_rc;
  assign read_rs = hold_rs;

  postproc #(
    .NUM_TONES(NUM_TONES)
  ) u_postproc (
    .hold_mc(read_mc),
    .hold_ms(read_ms),
    .hold_rc(read_rc),
    .hold_rs(read_rs),
    .*
  );

endmodule

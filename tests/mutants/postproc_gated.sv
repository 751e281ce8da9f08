// Proof harness for post-processing behind its own clock gate, as the top level connects it

module postproc_gated (
  input  logic           adc_clk,
  input  logic           adc_rst_n,
  input  logic           cfg_srst_n,
  input  logic           post_soon,
  input  logic           post_start,
  input  logic           ctx_dark,
  input  logic           ctx_ovr_meas,
  input  logic           ctx_ovr_ref,
  input  logic           ctx_short_before,
  input  logic [13:0]    ctx_count,
  input  logic [31:0]    ctx_timestamp,
  input  logic [3:0]     ctx_lms_mu,
  input  logic [15:0]    ctx_range_thresh,
  input  logic [15:0]    ctx_resid_thresh,
  input  logic [63:0]    ctx_ratio,
  input  logic           ctx_leak_clear,
  input  logic [159:0]   hold_mc,
  input  logic [159:0]   hold_ms,
  input  logic [159:0]   hold_rc,
  input  logic [159:0]   hold_rs,
  output logic           post_busy,
  output logic           post_gate_en,
  output logic           table_gate_en,
  output logic [95:0]    leak_i,
  output logic [95:0]    leak_q,
  input  logic           tbl_req,
  input  logic           tbl_we,
  input  logic [2:0]     tbl_tone,
  input  logic [8:0]     tbl_addr,
  input  logic [31:0]    tbl_wdata,
  input  logic [3:0]     tbl_wmask,
  output logic           tbl_ack,
  output logic [31:0]    tbl_rdata,
  output logic [3:0]     table_port0_enable,
  output logic [3:0]     table_port0_write,
  output logic [35:0]    table_port0_address,
  output logic [3:0]     table_port0_mask,
  output logic [31:0]    table_port0_wdata,
  input  logic [127:0]   table_port0_rdata,
  output logic [3:0]     table_port1_enable,
  output logic [8:0]     table_port1_address,
  input  logic [127:0]   table_port1_rdata,
  input  logic           cap_armed,
  input  logic [2:0]     cap_tone,
  output logic           cap_pending,
  output logic           cap_write,
  output logic [31:0]    cap_mc,
  output logic [31:0]    cap_r,
  output logic           rec_req,
  input  logic [1:0]     rec_part,
  output logic [31:0]    rec_word,
  input  logic           rec_ack,
  input  logic           rec_dropped,
  output logic           ev_record,
  output logic           ev_lost,
  output logic           ev_unwrap_err,
  output logic           ev_overrange
);

  logic adc_arst_n;
  logic adc_srst_n;
  logic clk_post;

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

  postproc #(
    .NUM_TONES(4)
  ) u_postproc (
    .*
  );

endmodule

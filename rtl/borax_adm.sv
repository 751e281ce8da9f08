// Borax-ADM multi-tone phase distance meter, top level

module borax_adm #(
  parameter int NUM_TONES = 4
) (
  input  logic        adc_clk,
  input  logic        adc_rst_n,
  input  logic [11:0] adc_meas,
  input  logic [11:0] adc_ref,

  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        res_valid,
  input  logic        res_ready,
  output logic [95:0] res_data,
  output logic        irq,

  input  logic        ts_clk,
  input  logic        ts_rst_n,
  input  logic        ts_sync,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // resets
  logic adc_arst_n;
  logic adc_srst_n;
  logic cfg_arst_n;
  logic cfg_srst_n;
  logic ts_arst_n;
  logic ts_srst_n;

  // regional clocks
  logic clk_demod;
  logic clk_post;
  logic clk_table;
  logic clk_capture;
  logic clk_host;
  logic demod_gate_en;
  logic post_gate_en;
  logic table_gate_en;
  logic capture_gate_en;
  logic host_gate_en;

  // settings
  logic                     set_run;
  logic                     set_sync_mode;
  logic                     set_dark;
  logic                     set_dc_freeze;
  logic                     set_leak_clear;
  logic [13:0]              set_win_len;
  logic [4:0]               set_dc_shift;
  logic [10:0]              set_ovr_thresh;
  logic [3:0]               set_lms_mu;
  logic [15:0]              set_range_thresh;
  logic [15:0]              set_resid_thresh;
  logic [NUM_TONES*32-1:0]  set_ftw;
  logic [NUM_TONES*16-1:0]  set_ratio;

  // front end and windows
  logic [11:0]              ym;
  logic [11:0]              yr;
  logic                     ovr_meas;
  logic                     ovr_ref;
  logic                     ts_sync_capture;
  logic [31:0]              ts_count_gray;
  logic [10:0]              window_ovr_thresh;
  logic                     window_strobe;
  logic                     window_keep;
  logic [NUM_TONES*32-1:0]  window_ftw;
  logic                     running;
  logic                     ev_short;

  // window context and sums
  logic                     post_soon;
  logic                     post_start;
  logic                     ctx_dark;
  logic                     ctx_ovr_meas;
  logic                     ctx_ovr_ref;
  logic                     ctx_short_before;
  logic [13:0]              ctx_count;
  logic [31:0]              ctx_timestamp;
  logic [3:0]               ctx_lms_mu;
  logic [15:0]              ctx_range_thresh;
  logic [15:0]              ctx_resid_thresh;
  logic [NUM_TONES*16-1:0]  ctx_ratio;
  logic                     ctx_leak_clear;
  logic [NUM_TONES*40-1:0]  hold_mc;
  logic [NUM_TONES*40-1:0]  hold_ms;
  logic [NUM_TONES*40-1:0]  hold_rc;
  logic [NUM_TONES*40-1:0]  hold_rs;

  // post-processing
  logic                     post_busy;
  logic [NUM_TONES*24-1:0]  leak_i;
  logic [NUM_TONES*24-1:0]  leak_q;
  logic                     ev_record;
  logic                     ev_lost;
  logic                     ev_unwrap_err;
  logic                     ev_overrange;
  logic                     rec_req;
  logic [1:0]               rec_part;
  logic [31:0]              rec_word;
  logic                     rec_ack;
  logic                     rec_dropped;

  // firmware table access
  logic                     tbl_req;
  logic                     tbl_we;
  logic [2:0]               tbl_tone;
  logic [8:0]               tbl_addr;
  logic [31:0]              tbl_wdata;
  logic [3:0]               tbl_wmask;
  logic                     tbl_ack;
  logic [31:0]              tbl_rdata;

  // table ports
  logic [NUM_TONES-1:0]     table_port0_enable;
  logic [NUM_TONES-1:0]     table_port0_write;
  logic [3:0]               table_port0_mask;
  logic [NUM_TONES*9-1:0]   table_port0_address;
  logic [31:0]              table_port0_wdata;
  logic [NUM_TONES*32-1:0]  table_port0_rdata;
  logic [NUM_TONES-1:0]     table_port1_enable;
  logic [8:0]               table_port1_address;
  logic [NUM_TONES*32-1:0]  table_port1_rdata;

  // capture
  logic                     cap_armed;
  logic [2:0]               cap_tone;
  logic                     cap_pending;
  logic                     cap_write;
  logic [31:0]              cap_mc;
  logic [31:0]              cap_r;
  logic [8:0]               capture_count;
  logic                     capture_done;
  logic                     capture_control_write;
  logic                     capture_control_arm;
  logic [2:0]               capture_control_tone;
  logic                     capture_read_req;
  logic                     capture_read_buffer;
  logic [7:0]               capture_read_address;
  logic                     capture_read_ack;
  logic [31:0]              capture_read_data;
  logic                     capture_select_n_mc;
  logic                     capture_select_n_r;
  logic                     capture_write_n;
  logic [7:0]               capture_address;
  logic [31:0]              capture_write_mc;
  logic [31:0]              capture_write_r;
  logic [31:0]              capture_data_mc;
  logic [31:0]              capture_data_r;

  // host crossing
  logic                     host_phase;
  logic                     host_req;
  logic                     host_req_write;
  logic [15:2]              host_req_address;
  logic [31:0]              host_req_wdata;
  logic [3:0]               host_req_wstrb;
  logic                     host_busy;
  logic                     host_resp;
  logic                     host_resp_error;
  logic [31:0]              host_resp_rdata;
  logic                     host_resp_ack;

  // status
  logic [31:0]              status;
  logic [15:0]              lost_count;
  logic [15:0]              short_count;
  logic [31:0]              record_count;
  logic [4:0]               status_clear;
  logic                     lost_count_clear;
  logic                     short_count_clear;
  logic                     record_count_clear;
  logic [4:0]               irq_enable;

  // Scan chains are stitched after placement, so the scan pins have no logic here.
  assign scan_out = 8'd0;

  // reset synchronizers
  reset_sync u_adc_rst (
    .clk(adc_clk),
    .rst_n(adc_rst_n),
    .test_mode(test_mode),
    .arst_n(adc_arst_n),
    .srst_n(adc_srst_n)
  );

  reset_sync u_cfg_rst (
    .clk(cfg_clk),
    .rst_n(cfg_rst_n),
    .test_mode(test_mode),
    .arst_n(cfg_arst_n),
    .srst_n(cfg_srst_n)
  );

  reset_sync u_ts_rst (
    .clk(ts_clk),
    .rst_n(ts_rst_n),
    .test_mode(test_mode),
    .arst_n(ts_arst_n),
    .srst_n(ts_srst_n)
  );

  // regional clock gates
  clock_gate u_cg_demod (
    .clk(adc_clk),
    .arst_n(adc_arst_n),
    .enable_next(demod_gate_en),
    .test_en(test_mode),
    .gclk(clk_demod)
  );

  clock_gate u_cg_post (
    .clk(adc_clk),
    .arst_n(adc_arst_n),
    .enable_next(post_gate_en),
    .test_en(test_mode),
    .gclk(clk_post)
  );

  clock_gate u_cg_table (
    .clk(adc_clk),
    .arst_n(adc_arst_n),
    .enable_next(table_gate_en),
    .test_en(test_mode),
    .gclk(clk_table)
  );

  clock_gate u_cg_capture (
    .clk(adc_clk),
    .arst_n(adc_arst_n),
    .enable_next(capture_gate_en),
    .test_en(test_mode),
    .gclk(clk_capture)
  );

  clock_gate u_cg_host (
    .clk(adc_clk),
    .arst_n(adc_arst_n),
    .enable_next(host_gate_en),
    .test_en(test_mode),
    .gclk(clk_host)
  );

  // converter input
  adc_frontend u_adc_frontend (
    .clk(adc_clk),
    .arst_n(adc_arst_n),
    .adc_meas(adc_meas),
    .adc_ref(adc_ref),
    .set_dc_shift(set_dc_shift),
    .set_dc_freeze(set_dc_freeze),
    .ovr_thresh(window_ovr_thresh),
    .ym(ym),
    .yr(yr),
    .ovr_meas(ovr_meas),
    .ovr_ref(ovr_ref)
  );

  // time base
  ts_timebase u_ts_timebase (
    .ts_clk(ts_clk),
    .ts_arst_n(ts_arst_n),
    .ts_srst_n(ts_srst_n),
    .ts_sync(ts_sync),
    .sync_capture(ts_sync_capture),
    .count_gray(ts_count_gray)
  );

  // windows
  window_ctrl #(
    .NUM_TONES(NUM_TONES)
  ) u_window_ctrl (
    .clk(adc_clk),
    .arst_n(adc_arst_n),
    .test_mode(test_mode),
    .set_run(set_run),
    .set_sync_mode(set_sync_mode),
    .set_dark(set_dark),
    .set_leak_clear(set_leak_clear),
    .set_win_len(set_win_len),
    .set_ovr_thresh(set_ovr_thresh),
    .set_lms_mu(set_lms_mu),
    .set_range_thresh(set_range_thresh),
    .set_resid_thresh(set_resid_thresh),
    .set_ftw(set_ftw),
    .set_ratio(set_ratio),
    .ts_sync_capture(ts_sync_capture),
    .ts_count_gray(ts_count_gray),
    .ts_srst_n(ts_srst_n),
    .ovr_meas(ovr_meas),
    .ovr_ref(ovr_ref),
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

  // demodulator bank
  demod_bank #(
    .NUM_TONES(NUM_TONES)
  ) u_demod_bank (
    .clk(clk_demod),
    .arst_n(adc_arst_n),
    .window_strobe(window_strobe),
    .window_keep(window_keep),
    .window_ftw(window_ftw),
    .ym(ym),
    .yr(yr),
    .hold_mc(hold_mc),
    .hold_ms(hold_ms),
    .hold_rc(hold_rc),
    .hold_rs(hold_rs)
  );

  // post-processing
  postproc #(
    .NUM_TONES(NUM_TONES)
  ) u_postproc (
    .adc_clk(adc_clk),
    .clk_post(clk_post),
    .adc_arst_n(adc_arst_n),
    .adc_srst_n(adc_srst_n),
    .cfg_srst_n(cfg_srst_n),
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
    .hold_mc(hold_mc),
    .hold_ms(hold_ms),
    .hold_rc(hold_rc),
    .hold_rs(hold_rs),
    .post_busy(post_busy),
    .post_gate_en(post_gate_en),
    .table_gate_en(table_gate_en),
    .leak_i(leak_i),
    .leak_q(leak_q),
    .tbl_req(tbl_req),
    .tbl_we(tbl_we),
    .tbl_tone(tbl_tone),
    .tbl_addr(tbl_addr),
    .tbl_wdata(tbl_wdata),
    .tbl_wmask(tbl_wmask),
    .tbl_ack(tbl_ack),
    .tbl_rdata(tbl_rdata),
    .table_port0_enable(table_port0_enable),
    .table_port0_write(table_port0_write),
    .table_port0_mask(table_port0_mask),
    .table_port0_address(table_port0_address),
    .table_port0_wdata(table_port0_wdata),
    .table_port0_rdata(table_port0_rdata),
    .table_port1_enable(table_port1_enable),
    .table_port1_address(table_port1_address),
    .table_port1_rdata(table_port1_rdata),
    .cap_armed(cap_armed),
    .cap_tone(cap_tone),
    .cap_pending(cap_pending),
    .cap_write(cap_write),
    .cap_mc(cap_mc),
    .cap_r(cap_r),
    .ev_record(ev_record),
    .ev_lost(ev_lost),
    .ev_unwrap_err(ev_unwrap_err),
    .ev_overrange(ev_overrange),
    .rec_req(rec_req),
    .rec_part(rec_part),
    .rec_word(rec_word),
    .rec_ack(rec_ack),
    .rec_dropped(rec_dropped)
  );

  // correction tables, named for the floorplan
  table_ram u_table_0 (
    .clk(clk_table),
    .arst_n(adc_arst_n),
    .port0_enable(table_port0_enable[0]),
    .port0_write(table_port0_write[0]),
    .port0_mask(table_port0_mask),
    .port0_address(table_port0_address[8:0]),
    .port0_wdata(table_port0_wdata),
    .port0_rdata(table_port0_rdata[31:0]),
    .port1_enable(table_port1_enable[0]),
    .port1_address(table_port1_address),
    .port1_rdata(table_port1_rdata[31:0])
  );

  table_ram u_table_1 (
    .clk(clk_table),
    .arst_n(adc_arst_n),
    .port0_enable(table_port0_enable[1]),
    .port0_write(table_port0_write[1]),
    .port0_mask(table_port0_mask),
    .port0_address(table_port0_address[17:9]),
    .port0_wdata(table_port0_wdata),
    .port0_rdata(table_port0_rdata[63:32]),
    .port1_enable(table_port1_enable[1]),
    .port1_address(table_port1_address),
    .port1_rdata(table_port1_rdata[63:32])
  );

  table_ram u_table_2 (
    .clk(clk_table),
    .arst_n(adc_arst_n),
    .port0_enable(table_port0_enable[2]),
    .port0_write(table_port0_write[2]),
    .port0_mask(table_port0_mask),
    .port0_address(table_port0_address[26:18]),
    .port0_wdata(table_port0_wdata),
    .port0_rdata(table_port0_rdata[95:64]),
    .port1_enable(table_port1_enable[2]),
    .port1_address(table_port1_address),
    .port1_rdata(table_port1_rdata[95:64])
  );

  table_ram u_table_3 (
    .clk(clk_table),
    .arst_n(adc_arst_n),
    .port0_enable(table_port0_enable[3]),
    .port0_write(table_port0_write[3]),
    .port0_mask(table_port0_mask),
    .port0_address(table_port0_address[35:27]),
    .port0_wdata(table_port0_wdata),
    .port0_rdata(table_port0_rdata[127:96]),
    .port1_enable(table_port1_enable[3]),
    .port1_address(table_port1_address),
    .port1_rdata(table_port1_rdata[127:96])
  );

  if (NUM_TONES > 4) begin : g_tone_4
    table_ram u_table_4 (
      .clk(clk_table),
      .arst_n(adc_arst_n),
      .port0_enable(table_port0_enable[4]),
      .port0_write(table_port0_write[4]),
      .port0_mask(table_port0_mask),
      .port0_address(table_port0_address[44:36]),
      .port0_wdata(table_port0_wdata),
      .port0_rdata(table_port0_rdata[159:128]),
      .port1_enable(table_port1_enable[4]),
      .port1_address(table_port1_address),
      .port1_rdata(table_port1_rdata[159:128])
    );
  end

  // capture
  capture_ctrl u_capture_ctrl (
    .clk(adc_clk),
    .clk_capture(clk_capture),
    .arst_n(adc_arst_n),
    .capture_control_write(capture_control_write),
    .capture_control_arm(capture_control_arm),
    .capture_control_tone(capture_control_tone),
    .cap_armed(cap_armed),
    .cap_tone(cap_tone),
    .capture_count(capture_count),
    .capture_done(capture_done),
    .cap_pending(cap_pending),
    .cap_write(cap_write),
    .cap_mc(cap_mc),
    .cap_r(cap_r),
    .capture_read_req(capture_read_req),
    .capture_read_buffer(capture_read_buffer),
    .capture_read_address(capture_read_address),
    .capture_read_ack(capture_read_ack),
    .capture_read_data(capture_read_data),
    .capture_gate_en(capture_gate_en),
    .select_n_mc(capture_select_n_mc),
    .select_n_r(capture_select_n_r),
    .write_n(capture_write_n),
    .address(capture_address),
    .write_data_mc(capture_write_mc),
    .write_data_r(capture_write_r),
    .read_data_mc(capture_data_mc),
    .read_data_r(capture_data_r)
  );

  capture_ram u_capture_0 (
    .clk(clk_capture),
    .arst_n(adc_arst_n),
    .select_n(capture_select_n_mc),
    .write_n(capture_write_n),
    .address(capture_address),
    .write_data(capture_write_mc),
    .read_data(capture_data_mc)
  );

  capture_ram u_capture_1 (
    .clk(clk_capture),
    .arst_n(adc_arst_n),
    .select_n(capture_select_n_r),
    .write_n(capture_write_n),
    .address(capture_address),
    .write_data(capture_write_r),
    .read_data(capture_data_r)
  );

  // host interface
  axil_slave u_axil_slave (
    .clk(cfg_clk),
    .arst_n(cfg_arst_n),
    .srst_n(cfg_srst_n),
    .adc_arst_n(adc_arst_n),
    .adc_srst_n(adc_srst_n),
    .s_axi_awaddr(s_axi_awaddr[15:2]),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr[15:2]),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .host_phase(host_phase),
    .host_req(host_req),
    .host_req_write(host_req_write),
    .host_req_address(host_req_address),
    .host_req_wdata(host_req_wdata),
    .host_req_wstrb(host_req_wstrb),
    .host_busy(host_busy),
    .host_resp(host_resp),
    .host_resp_error(host_resp_error),
    .host_resp_rdata(host_resp_rdata),
    .host_resp_ack(host_resp_ack)
  );

  host_regs #(
    .NUM_TONES(NUM_TONES)
  ) u_host_regs (
    .clk(adc_clk),
    .clk_host(clk_host),
    .arst_n(adc_arst_n),
    .srst_n(adc_srst_n),
    .cfg_srst_n(cfg_srst_n),
    .host_phase(host_phase),
    .host_req(host_req),
    .host_req_write(host_req_write),
    .host_req_address(host_req_address),
    .host_req_wdata(host_req_wdata),
    .host_req_wstrb(host_req_wstrb),
    .host_busy(host_busy),
    .host_resp(host_resp),
    .host_resp_error(host_resp_error),
    .host_resp_rdata(host_resp_rdata),
    .host_resp_ack(host_resp_ack),
    .host_gate_en(host_gate_en),
    .set_run(set_run),
    .set_sync_mode(set_sync_mode),
    .set_dark(set_dark),
    .set_dc_freeze(set_dc_freeze),
    .set_leak_clear(set_leak_clear),
    .set_win_len(set_win_len),
    .set_dc_shift(set_dc_shift),
    .set_ovr_thresh(set_ovr_thresh),
    .set_lms_mu(set_lms_mu),
    .set_range_thresh(set_range_thresh),
    .set_resid_thresh(set_resid_thresh),
    .set_ftw(set_ftw),
    .set_ratio(set_ratio),
    .irq_enable(irq_enable),
    .status(status),
    .lost_count(lost_count),
    .short_count(short_count),
    .record_count(record_count),
    .status_clear(status_clear),
    .lost_count_clear(lost_count_clear),
    .short_count_clear(short_count_clear),
    .record_count_clear(record_count_clear),
    .leak_i(leak_i),
    .leak_q(leak_q),
    .tbl_req(tbl_req),
    .tbl_we(tbl_we),
    .tbl_tone(tbl_tone),
    .tbl_addr(tbl_addr),
    .tbl_wdata(tbl_wdata),
    .tbl_wmask(tbl_wmask),
    .tbl_ack(tbl_ack),
    .tbl_rdata(tbl_rdata),
    .capture_busy(cap_armed),
    .capture_tone(cap_tone),
    .capture_count(capture_count),
    .capture_control_write(capture_control_write),
    .capture_control_arm(capture_control_arm),
    .capture_control_tone(capture_control_tone),
    .capture_read_req(capture_read_req),
    .capture_read_buffer(capture_read_buffer),
    .capture_read_address(capture_read_address),
    .capture_read_ack(capture_read_ack),
    .capture_read_data(capture_read_data)
  );

  status_regs u_status_regs (
    .clk(adc_clk),
    .arst_n(adc_arst_n),
    .capture_done(capture_done),
    .ev_lost(ev_lost),
    .ev_short(ev_short),
    .ev_unwrap_err(ev_unwrap_err),
    .ev_overrange(ev_overrange),
    .ev_record(ev_record),
    .running(running),
    .post_busy(post_busy),
    .capture_busy(cap_armed),
    .status_clear(status_clear),
    .lost_count_clear(lost_count_clear),
    .short_count_clear(short_count_clear),
    .record_count_clear(record_count_clear),
    .status(status),
    .lost_count(lost_count),
    .short_count(short_count),
    .record_count(record_count)
  );

  irq_ctrl u_irq_ctrl (
    .clk(cfg_clk),
    .arst_n(cfg_arst_n),
    .srst_n(cfg_srst_n),
    .status_flags(status[4:0]),
    .irq_enable(irq_enable),
    .irq(irq)
  );

  // record output
  result_port u_result_port (
    .clk(cfg_clk),
    .arst_n(cfg_arst_n),
    .srst_n(cfg_srst_n),
    .test_mode(test_mode),
    .adc_srst_n(adc_srst_n),
    .rec_req(rec_req),
    .rec_part(rec_part),
    .rec_word(rec_word),
    .rec_ack(rec_ack),
    .rec_dropped(rec_dropped),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data)
  );

endmodule

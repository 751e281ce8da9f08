// Post-processing of one window, tone by tone, on one shared datapath. After the
// reciprocal of the window length, each tone normalizes its four sums, vectors R,
// rotates M into the reference frame, cancels the leakage, vectors the result, reads
// and applies its correction table and unwraps; the record follows the last tone.
// Firmware reaches port 0 of the tables through an arbiter on the ungated trunk.

module postproc #(
  parameter int NUM_TONES = 4
) (
  input  logic                    adc_clk,
  input  logic                    clk_post,
  input  logic                    adc_arst_n,
  input  logic                    adc_srst_n,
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

  typedef enum logic [3:0] {
    IDLE,
    RECIP,
    NORM,
    VEC_R,
    ROT_M,
    CANCEL,
    VEC_MC,
    CORRECT,
    UNWRAP,
    RECORD
  } state_t;

  state_t     state;
  logic [2:0] tone;
  logic       last_tone;

  assign last_tone = (tone == 3'(NUM_TONES - 1));

  // unit handshakes
  logic        recip_done;
  logic        sum_valid;
  logic [39:0] sum;
  logic        norm_valid;
  logic [15:0] norm_result;
  logic        cordic_start;
  logic        cordic_rotate;
  logic [15:0] cordic_x;
  logic [15:0] cordic_y;
  logic [15:0] cordic_angle;
  logic        cordic_done;
  logic [15:0] cordic_magnitude;
  logic [15:0] cordic_phase;
  logic [15:0] cordic_x_out;
  logic [15:0] cordic_y_out;
  logic        cancel_done;
  logic [15:0] cancelled_x;
  logic [15:0] cancelled_y;
  logic        correct_read;
  logic [8:0]  correct_address0;
  logic [8:0]  correct_address1;
  logic [31:0] correct_data0;
  logic [31:0] correct_data1;
  logic        correct_done;
  logic [15:0] corrected_magnitude;
  logic [15:0] corrected_phase;
  logic        unwrap_done;
  logic [31:0] distance;
  logic        step_error;
  logic        record_ready;
  logic        record_start;

  logic norm_last;
  logic rotate_start;
  logic cancel_start;
  logic vector_mc_start;
  logic correct_start;
  logic unwrap_start;

  assign rotate_start = (state == VEC_R) && cordic_done;

  assign cancel_start = (state == ROT_M) && cordic_done;

  assign vector_mc_start = (state == CANCEL) && cancel_done;

  assign correct_start = (state == VEC_MC) && cordic_done;

  assign unwrap_start = (state == CORRECT) && correct_done;

  assign record_start = (state == RECORD) && record_ready;

  // sequencer
  always_ff @(posedge clk_post) begin
    if (!adc_srst_n) begin
      state <= IDLE;
      tone <= 3'd0;
    end else begin
      case (state)
        IDLE: begin
          if (post_start) begin
            state <= RECIP;
            tone <= 3'd0;
          end
        end
        RECIP: begin
          if (recip_done) begin
            state <= NORM;
          end
        end
        NORM: begin
          if (norm_last) begin
            state <= VEC_R;
          end
        end
        VEC_R: begin
          if (rotate_start) begin
            state <= ROT_M;
          end
        end
        ROT_M: begin
          if (cancel_start) begin
            state <= CANCEL;
          end
        end
        CANCEL: begin
          if (vector_mc_start) begin
            state <= VEC_MC;
          end
        end
        VEC_MC: begin
          if (correct_start) begin
            state <= CORRECT;
          end
        end
        CORRECT: begin
          if (unwrap_start) begin
            state <= UNWRAP;
          end
        end
        UNWRAP: begin
          if (unwrap_done) begin
            if (last_tone) begin
              state <= RECORD;
            end else begin
              state <= NORM;
              tone <= tone + 3'd1;
            end
          end
        end
        RECORD: begin
          if (record_start) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // sums of the tone, R first
  logic [2:0] issue_count;
  logic [1:0] result_count;

  assign sum_valid = (state == NORM) && !issue_count[2];

  assign norm_last = norm_valid && (result_count == 2'd3);

  always_ff @(posedge clk_post) begin
    if (!adc_srst_n) begin
      issue_count <= 3'd0;
      result_count <= 2'd0;
    end else if (state != NORM) begin
      issue_count <= 3'd0;
      result_count <= 2'd0;
    end else begin
      if (sum_valid) begin
        issue_count <= issue_count + 3'd1;
      end
      if (norm_valid) begin
        result_count <= result_count + 2'd1;
      end
    end
  end

  always_comb begin
    sum = 40'd0;
    for (int t = 0; t < NUM_TONES; t++) begin
      if (tone == 3'(t)) begin
        case (issue_count[1:0])
          2'd0:    sum = hold_rc[t*40 +: 40];
          2'd1:    sum = hold_rs[t*40 +: 40];
          2'd2:    sum = hold_mc[t*40 +: 40];
          default: sum = hold_ms[t*40 +: 40];
        endcase
      end
    end
  end

  // normalized phasors
  logic [15:0] reference_x;
  logic [15:0] reference_y;
  logic [15:0] measurement_x;
  logic [15:0] measurement_y;

  always_ff @(posedge clk_post) begin
    if (norm_valid) begin
      case (result_count)
        2'd0:    reference_x <= norm_result;
        2'd1:    reference_y <= norm_result;
        2'd2:    measurement_x <= norm_result;
        default: measurement_y <= norm_result;
      endcase
    end
  end

  phasor_norm u_phasor_norm (
    .clk(clk_post),
    .srst_n(adc_srst_n),
    .recip_start(post_start && (state == IDLE)),
    .count(ctx_count),
    .recip_done(recip_done),
    .sum_valid(sum_valid),
    .sum(sum),
    .result_valid(norm_valid),
    .result(norm_result)
  );

  // CORDIC operands, registered ahead of each pass
  always_ff @(posedge clk_post) begin
    if (!adc_srst_n) begin
      cordic_start <= 1'b0;
    end else begin
      cordic_start <= norm_last || rotate_start || vector_mc_start;
    end
  end

  always_ff @(posedge clk_post) begin
    if (norm_last) begin
      cordic_rotate <= 1'b0;
      cordic_x <= reference_x;
      cordic_y <= reference_y;
      cordic_angle <= 16'd0;
    end else if (rotate_start) begin
      cordic_rotate <= 1'b1;
      cordic_x <= measurement_x;
      cordic_y <= measurement_y;
      cordic_angle <= -cordic_phase;
    end else if (vector_mc_start) begin
      cordic_rotate <= 1'b0;
      cordic_x <= cancelled_x;
      cordic_y <= cancelled_y;
      cordic_angle <= 16'd0;
    end
  end

  cordic u_cordic (
    .clk(clk_post),
    .srst_n(adc_srst_n),
    .start(cordic_start),
    .rotate(cordic_rotate),
    .x_in(cordic_x),
    .y_in(cordic_y),
    .angle_in(cordic_angle),
    .done(cordic_done),
    .magnitude(cordic_magnitude),
    .phase(cordic_phase),
    .x_out(cordic_x_out),
    .y_out(cordic_y_out)
  );

  xtalk_cancel #(
    .NUM_TONES(NUM_TONES)
  ) u_xtalk_cancel (
    .clk(clk_post),
    .arst_n(adc_arst_n),
    .srst_n(adc_srst_n),
    .start(cancel_start),
    .tone(tone),
    .dark(ctx_dark),
    .leak_clear(ctx_leak_clear),
    .lms_mu(ctx_lms_mu),
    .rotated_x(cordic_x_out),
    .rotated_y(cordic_y_out),
    .done(cancel_done),
    .cancelled_x(cancelled_x),
    .cancelled_y(cancelled_y),
    .leak_i(leak_i),
    .leak_q(leak_q)
  );

  // table data of the tone
  always_comb begin
    correct_data0 = 32'd0;
    correct_data1 = 32'd0;
    for (int t = 0; t < NUM_TONES; t++) begin
      if (tone == 3'(t)) begin
        correct_data0 = table_port0_rdata[t*32 +: 32];
        correct_data1 = table_port1_rdata[t*32 +: 32];
      end
    end
  end

  cyclic_correct u_cyclic_correct (
    .clk(clk_post),
    .srst_n(adc_srst_n),
    .start(correct_start),
    .magnitude(cordic_magnitude),
    .phase(cordic_phase),
    .range_thresh(ctx_range_thresh),
    .read(correct_read),
    .address0(correct_address0),
    .address1(correct_address1),
    .data0(correct_data0),
    .data1(correct_data1),
    .done(correct_done),
    .corrected_magnitude(corrected_magnitude),
    .corrected_phase(corrected_phase)
  );

  // ratio of the tone
  logic [15:0] ratio;

  always_comb begin
    ratio = 16'd0;
    for (int t = 0; t < NUM_TONES; t++) begin
      if (tone == 3'(t)) begin
        ratio = ctx_ratio[t*16 +: 16];
      end
    end
  end

  unwrap u_unwrap (
    .clk(clk_post),
    .srst_n(adc_srst_n),
    .start(unwrap_start),
    .first_tone(tone == 3'd0),
    .phase(corrected_phase),
    .ratio(ratio),
    .resid_thresh(ctx_resid_thresh),
    .done(unwrap_done),
    .distance(distance),
    .step_error(step_error)
  );

  // step errors, tone t in bit t
  logic [NUM_TONES-1:1] step_errors;

  always_ff @(posedge clk_post) begin
    if (!adc_srst_n) begin
      step_errors <= '0;
    end else if (post_start && (state == IDLE)) begin
      step_errors <= '0;
    end else if (unwrap_done) begin
      for (int t = 1; t < NUM_TONES; t++) begin
        if (tone == 3'(t)) begin
          step_errors[t] <= step_error;
        end
      end
    end
  end

  record_build #(
    .NUM_TONES(NUM_TONES)
  ) u_record_build (
    .clk(clk_post),
    .srst_n(adc_srst_n),
    .cfg_srst_n(cfg_srst_n),
    .start(record_start),
    .distance(distance),
    .level(corrected_magnitude),
    .dark(ctx_dark),
    .ovr_meas(ctx_ovr_meas),
    .ovr_ref(ctx_ovr_ref),
    .short_before(ctx_short_before),
    .unwrap_error(step_errors),
    .timestamp(ctx_timestamp),
    .ready(record_ready),
    .rec_req(rec_req),
    .rec_part(rec_part),
    .rec_word(rec_word),
    .rec_ack(rec_ack),
    .rec_dropped(rec_dropped),
    .ev_record(ev_record),
    .ev_lost(ev_lost),
    .ev_unwrap_err(ev_unwrap_err),
    .ev_overrange(ev_overrange)
  );

  // capture of the selected tone, pending from the rotation until after the write
  logic capture_tail;

  always_ff @(posedge clk_post) begin
    if (!adc_srst_n) begin
      cap_pending <= 1'b0;
      cap_write <= 1'b0;
      capture_tail <= 1'b0;
    end else begin
      cap_write <= cap_pending && vector_mc_start && cap_armed;
      capture_tail <= cap_write;
      if (rotate_start) begin
        cap_pending <= cap_armed && (cap_tone == tone);
      end else if (capture_tail || (vector_mc_start && !cap_armed)) begin
        cap_pending <= 1'b0;
      end
    end
  end

  assign cap_mc = {cancelled_y, cancelled_x};

  assign cap_r = {reference_y, reference_x};

  // firmware access to port 0, granted while post-processing leaves the table alone
  logic       table_phase;
  logic       firmware_grant;
  logic       firmware_issue;
  logic       firmware_wait;
  logic       firmware_we;
  logic [2:0] firmware_tone;
  logic [8:0] firmware_addr;

  assign table_phase = (state == VEC_MC) || (state == CORRECT);

  assign firmware_grant = tbl_req && !firmware_issue && !firmware_wait && !tbl_ack && !(table_phase && (tone == tbl_tone));

  always_ff @(posedge adc_clk) begin
    if (!adc_srst_n) begin
      firmware_issue <= 1'b0;
      firmware_wait <= 1'b0;
      tbl_ack <= 1'b0;
    end else begin
      firmware_issue <= firmware_grant;
      firmware_wait <= firmware_issue;
      tbl_ack <= firmware_wait;
    end
  end

  always_ff @(posedge adc_clk) begin
    if (firmware_grant) begin
      firmware_we <= tbl_we;
      firmware_tone <= tbl_tone;
      firmware_addr <= tbl_addr;
      table_port0_wdata <= tbl_wdata;
      table_port0_mask <= tbl_wmask;
    end
  end

  always_comb begin
    tbl_rdata = 32'd0;
    for (int t = 0; t < NUM_TONES; t++) begin
      if (firmware_tone == 3'(t)) begin
        tbl_rdata = table_port0_rdata[t*32 +: 32];
      end
    end
  end

  // table ports
  for (genvar t = 0; t < NUM_TONES; t++) begin : g_port
    logic firmware_here;
    logic post_here;

    assign firmware_here = firmware_issue && (firmware_tone == 3'(t));

    assign post_here = correct_read && (tone == 3'(t));

    assign table_port0_enable[t] = firmware_here || post_here;

    assign table_port0_write[t] = firmware_here && firmware_we;

    assign table_port0_address[t*9 +: 9] = firmware_here ? firmware_addr : correct_address0;

    assign table_port1_enable[t] = post_here;
  end

  assign table_port1_address = correct_address1;

  // gate enables and busy
  assign post_busy = (state != IDLE) || !record_ready;

  assign post_gate_en = post_soon || post_start || post_busy || cap_pending || cap_write || ev_record || ev_lost || ev_unwrap_err || ev_overrange;

  assign table_gate_en = tbl_req || firmware_issue || firmware_wait || table_phase;

endmodule

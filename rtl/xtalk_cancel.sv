// Crosstalk cancellation in the reference frame. Each tone keeps a leakage estimate
// of 24 bits per component with eight fractional bits. The first stage subtracts the
// estimate from the rotated measurement phasor, and the second moves the estimate
// toward that phasor in dark windows, so a record carries the estimate from before
// its own update. LEAK_CLEAR makes the window start from a zero estimate.

module xtalk_cancel #(
  parameter int NUM_TONES = 4
) (
  input  logic                   clk,
  input  logic                   arst_n,
  input  logic                   srst_n,
  input  logic                   start,
  input  logic [2:0]             tone,
  input  logic                   dark,
  input  logic                   leak_clear,
  input  logic [3:0]             lms_mu,
  input  logic [15:0]            rotated_x,
  input  logic [15:0]            rotated_y,
  output logic                   done,
  output logic [15:0]            cancelled_x,
  output logic [15:0]            cancelled_y,
  output logic [NUM_TONES*24-1:0] leak_i,
  output logic [NUM_TONES*24-1:0] leak_q
);

  // estimate of the current tone
  logic signed [23:0] leak_i_tone;
  logic signed [23:0] leak_q_tone;

  always_comb begin
    leak_i_tone = 24'sd0;
    leak_q_tone = 24'sd0;
    for (int t = 0; t < NUM_TONES; t++) begin
      if (tone == 3'(t) && !leak_clear) begin
        leak_i_tone = leak_i[t*24 +: 24];
        leak_q_tone = leak_q[t*24 +: 24];
      end
    end
  end

  // subtraction of the estimate rounded to whole units
  // The 0x7F below the measurement rounds a half of the estimate upward and keeps it to
  // one adder: (256 r + 127 - L) >>> 8 equals r - ((L + 128) >>> 8).
  logic signed [24:0] difference_i_fine;
  logic signed [24:0] difference_q_fine;
  logic signed [16:0] difference_i;
  logic signed [16:0] difference_q;

  assign difference_i_fine = $signed({rotated_x[15], rotated_x, 8'h7F}) - 25'(leak_i_tone);

  assign difference_q_fine = $signed({rotated_y[15], rotated_y, 8'h7F}) - 25'(leak_q_tone);

  assign difference_i = difference_i_fine[24:8];

  assign difference_q = difference_q_fine[24:8];

  logic signed [23:0] base_i;
  logic signed [23:0] base_q;
  logic signed [24:0] error_i;
  logic signed [24:0] error_q;

  always_ff @(posedge clk) begin
    if (start) begin
      if (difference_i[16:15] == 2'b01) begin
        cancelled_x <= 16'h7FFF;
      end else if (difference_i[16:15] == 2'b10) begin
        cancelled_x <= 16'h8000;
      end else begin
        cancelled_x <= difference_i[15:0];
      end
      if (difference_q[16:15] == 2'b01) begin
        cancelled_y <= 16'h7FFF;
      end else if (difference_q[16:15] == 2'b10) begin
        cancelled_y <= 16'h8000;
      end else begin
        cancelled_y <= difference_q[15:0];
      end
      base_i <= leak_i_tone;
      base_q <= leak_q_tone;
      error_i <= $signed({rotated_x[15], rotated_x, 8'd0}) - 25'(leak_i_tone);
      error_q <= $signed({rotated_y[15], rotated_y, 8'd0}) - 25'(leak_q_tone);
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      done <= 1'b0;
    end else begin
      done <= start;
    end
  end

  // estimate update, the step error / 2^LMS_MU rounded to nearest
  // The error is shifted with one more bit and the estimate carries a one in that bit, so
  // one adder rounds halves upward. With LMS_MU at 0 the shifted error is even, so that
  // one is dropped again.
  logic signed [25:0] error_i_scaled;
  logic signed [25:0] error_q_scaled;
  logic signed [26:0] updated_i_fine;
  logic signed [26:0] updated_q_fine;
  logic signed [25:0] updated_i;
  logic signed [25:0] updated_q;
  logic signed [23:0] next_i;
  logic signed [23:0] next_q;

  assign error_i_scaled = $signed({error_i, 1'b0}) >>> lms_mu;

  assign error_q_scaled = $signed({error_q, 1'b0}) >>> lms_mu;

  assign updated_i_fine = $signed({{2{base_i[23]}}, base_i, 1'b1}) + 27'(error_i_scaled);

  assign updated_q_fine = $signed({{2{base_q[23]}}, base_q, 1'b1}) + 27'(error_q_scaled);

  assign updated_i = updated_i_fine[26:1];

  assign updated_q = updated_q_fine[26:1];

  always_comb begin
    next_i = base_i;
    next_q = base_q;
    if (dark) begin
      if (updated_i[25:23] != {3{updated_i[23]}}) begin
        next_i = updated_i[25] ? 24'sh800000 : 24'sh7FFFFF;
      end else begin
        next_i = updated_i[23:0];
      end
      if (updated_q[25:23] != {3{updated_q[23]}}) begin
        next_q = updated_q[25] ? 24'sh800000 : 24'sh7FFFFF;
      end else begin
        next_q = updated_q[23:0];
      end
    end
  end

  // estimates, cleared by the adc_clk reset
  for (genvar t = 0; t < NUM_TONES; t++) begin : g_leak
    always_ff @(posedge clk or negedge arst_n) begin
      if (!arst_n) begin
        leak_i[t*24 +: 24] <= 24'd0;
        leak_q[t*24 +: 24] <= 24'd0;
      end else if (done && tone == 3'(t)) begin
        leak_i[t*24 +: 24] <= next_i;
        leak_q[t*24 +: 24] <= next_q;
      end
    end
  end

endmodule

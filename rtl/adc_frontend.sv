// Converter input registers, DC removal and overrange flags.
// Each channel subtracts its DC estimate from the registered sample and clamps the result
// to 12 bits. The estimate moves toward the sample by (x * 2^16 - dc) >>> DC_SHIFT. We write
// that step as (x * 2^16) >>> DC_SHIFT plus the floor of -dc / 2^DC_SHIFT, which is exact
// because the low bits of x * 2^16 are zero, so the update is one carry-save step and a
// single 28-bit adder. Channel 0 is the measurement, channel 1 the reference.

module adc_frontend (
  input  logic        clk,
  input  logic        arst_n,
  input  logic [11:0] adc_meas,
  input  logic [11:0] adc_ref,
  input  logic [4:0]  set_dc_shift,
  input  logic        set_dc_freeze,
  input  logic [10:0] ovr_thresh,
  output logic [11:0] ym,
  output logic [11:0] yr,
  output logic        ovr_meas,
  output logic        ovr_ref
);

  logic [1:0][11:0] sample;
  logic [1:0][11:0] conditioned;
  logic [1:0]       over;
  logic [1:0]       over_flag;
  logic [3:0]       shift_extra;
  logic [7:0]       low_mask;
  logic signed [12:0] thresh_high;
  logic signed [12:0] thresh_low;

  // input registers at the pins
  always_ff @(posedge clk) begin
    sample[0] <= adc_meas;
    sample[1] <= adc_ref;
  end

  // shift beyond the fixed 8, DC_SHIFT lies in 8 to 16
  assign shift_extra = 4'(set_dc_shift - 5'd8);

  assign low_mask = 8'((9'd1 << shift_extra) - 9'd1);

  assign thresh_high = $signed({2'b00, ovr_thresh});

  assign thresh_low = -thresh_high;

  for (genvar c = 0; c < 2; c++) begin : g_channel
    logic signed [11:0] x;
    logic signed [27:0] dc;
    logic signed [12:0] difference;
    logic signed [27:0] x_term;
    logic signed [27:0] dc_term;
    logic               dc_low_zero;
    logic        [27:0] save_sum;
    logic        [26:0] save_carry;
    logic        [27:0] dc_next;
    logic        [11:0] y;

    assign x = $signed(sample[c]);

    // offset removal and clamp
    assign difference = 13'(x) - 13'($signed(dc[27:16]));

    always_ff @(posedge clk) begin
      if (difference > 13'sd2047) begin
        y <= 12'h7ff;
      end else if (difference < -13'sd2048) begin
        y <= 12'h800;
      end else begin
        y <= difference[11:0];
      end
    end

    assign conditioned[c] = y;

    // update terms: (x << 16) >>> s and floor(-dc / 2^s)
    assign x_term = (28'(x) <<< 8) >>> shift_extra;

    assign dc_term = ~((dc >>> 8) >>> shift_extra);

    assign dc_low_zero = (dc[7:0] == 8'd0) && ((dc[15:8] & low_mask) == 8'd0);

    // carry-save step, the rounding bit enters as carry in
    assign save_sum = dc ^ x_term ^ dc_term;

    assign save_carry = (dc[26:0] & x_term[26:0]) | (dc[26:0] & dc_term[26:0]) | (x_term[26:0] & dc_term[26:0]);

    assign dc_next = save_sum + {save_carry, dc_low_zero};

    always_ff @(posedge clk or negedge arst_n) begin
      if (!arst_n) begin
        dc <= '0;
      end else if (!set_dc_freeze) begin
        dc <= $signed(dc_next);
      end
    end

    // overrange of the raw sample
    assign over[c] = (13'(x) > thresh_high) || (13'(x) < thresh_low);
  end

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      over_flag <= '0;
    end else begin
      over_flag <= over;
    end
  end

  assign ym = conditioned[0];

  assign yr = conditioned[1];

  assign ovr_meas = over_flag[0];

  assign ovr_ref = over_flag[1];

endmodule

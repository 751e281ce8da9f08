// Cyclic-error correction of one tone. The magnitude and phase of the cancelled
// phasor select the table entry {range, bin}; bin k is read on port 0 and bin k + 1
// on port 1 in the same cycle, the phase and gain corrections are interpolated by the
// phase fraction and then applied. The table data arrives two cycles after the read,
// and the corrected pair comes eight cycles after start.

module cyclic_correct (
  input  logic        clk,
  input  logic        srst_n,
  input  logic        start,
  input  logic [15:0] magnitude,
  input  logic [15:0] phase,
  input  logic [15:0] range_thresh,
  output logic        read,
  output logic [8:0]  address0,
  output logic [8:0]  address1,
  input  logic [31:0] data0,
  input  logic [31:0] data1,
  output logic        done,
  output logic [15:0] corrected_magnitude,
  output logic [15:0] corrected_phase
);

  logic fetch;
  logic data_ready;
  logic difference_ready;
  logic product_ready;
  logic correction_ready;
  logic apply_ready;

  // stage control
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      read <= 1'b0;
      fetch <= 1'b0;
      data_ready <= 1'b0;
      difference_ready <= 1'b0;
      product_ready <= 1'b0;
      correction_ready <= 1'b0;
      apply_ready <= 1'b0;
      done <= 1'b0;
    end else begin
      read <= start;
      fetch <= read;
      data_ready <= fetch;
      difference_ready <= data_ready;
      product_ready <= difference_ready;
      correction_ready <= product_ready;
      apply_ready <= correction_ready;
      done <= apply_ready;
    end
  end

  // table addresses
  logic       range;
  logic [7:0] bin;
  logic [7:0] bin_next;
  logic [7:0] fraction;
  logic [15:0] magnitude_held;
  logic [15:0] phase_held;

  always_ff @(posedge clk) begin
    if (start) begin
      range <= (magnitude >= range_thresh);
      bin <= phase[15:8];
      bin_next <= phase[15:8] + 8'd1;
      fraction <= phase[7:0];
      magnitude_held <= magnitude;
      phase_held <= phase;
    end
  end

  assign address0 = {range, bin};

  assign address1 = {range, bin_next};

  // differences between neighbouring bins
  logic signed [15:0] phase0;
  logic signed [15:0] gain0;
  logic signed [16:0] phase_step;
  logic signed [16:0] gain_step;

  always_ff @(posedge clk) begin
    if (data_ready) begin
      phase0 <= data0[15:0];
      gain0 <= data0[31:16];
      phase_step <= 17'($signed(data1[15:0])) - 17'($signed(data0[15:0]));
      gain_step <= 17'($signed(data1[31:16])) - 17'($signed(data0[31:16]));
    end
  end

  // steps times the fraction, in nibbles
  logic signed [21:0] phase_step_high;
  logic signed [21:0] phase_step_low;
  logic signed [21:0] gain_step_high;
  logic signed [21:0] gain_step_low;

  always_ff @(posedge clk) begin
    if (difference_ready) begin
      phase_step_high <= phase_step * $signed({1'b0, fraction[7:4]});
      phase_step_low <= phase_step * $signed({1'b0, fraction[3:0]});
      gain_step_high <= gain_step * $signed({1'b0, fraction[7:4]});
      gain_step_low <= gain_step * $signed({1'b0, fraction[3:0]});
    end
  end

  // interpolated corrections, the phase rounded to nearest and the gain floored
  logic signed [26:0] phase_sum;
  logic signed [26:0] gain_sum;
  logic signed [15:0] phase_correction;
  logic signed [15:0] gain_correction;

  // The half for rounding fills the empty low byte of phase0, so that it costs no adder
  assign phase_sum = $signed({{3{phase0[15]}}, phase0, 8'h80}) + (27'(phase_step_high) <<< 4) + 27'(phase_step_low);

  assign gain_sum = (27'(gain0) <<< 8) + (27'(gain_step_high) <<< 4) + 27'(gain_step_low);

  always_ff @(posedge clk) begin
    if (product_ready) begin
      phase_correction <= 16'(phase_sum >>> 8);
      gain_correction <= 16'(gain_sum >>> 8);
    end
  end

  // phase correction and gain products
  logic signed [24:0] gain_product_high;
  logic [23:0]        gain_product_low;

  always_ff @(posedge clk) begin
    if (correction_ready) begin
      corrected_phase <= phase_held - phase_correction;
      gain_product_high <= $signed({1'b0, magnitude_held}) * $signed(gain_correction[15:8]);
      gain_product_low <= magnitude_held * gain_correction[7:0];
    end
  end

  // gain correction
  logic signed [33:0] gain_total;
  logic signed [18:0] gain_scaled;

  assign gain_total = $signed({3'd0, magnitude_held, 15'd0}) + (34'(gain_product_high) <<< 8) + $signed({10'd0, gain_product_low});

  assign gain_scaled = 19'(gain_total >>> 15);

  always_ff @(posedge clk) begin
    if (apply_ready) begin
      if (gain_scaled[18]) begin
        corrected_magnitude <= 16'h0000;
      end else if (gain_scaled[17:16] != 2'b00) begin
        corrected_magnitude <= 16'hFFFF;
      end else begin
        corrected_magnitude <= gain_scaled[15:0];
      end
    end
  end

endmodule

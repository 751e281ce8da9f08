// Synthetic-wavelength unwrap, one tone a pass. Tone 0 loads its phase as the
// distance; a later tone predicts its own count of turns from the distance and the
// wavelength ratio, takes the nearest integer order that agrees with its phase and
// flags a residual above the threshold. The residual P - D always equals the low
// half of P - phase read as a signed 16-bit value, which saves a subtraction.

module unwrap (
  input  logic        clk,
  input  logic        srst_n,
  input  logic        start,
  input  logic        first_tone,
  input  logic [15:0] phase,
  input  logic [15:0] ratio,
  input  logic [15:0] resid_thresh,
  output logic        done,
  output logic [31:0] distance,
  output logic        step_error
);

  logic multiply;
  logic accumulate;
  logic subtract;
  logic resolve;

  // stage control
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      multiply <= 1'b0;
      accumulate <= 1'b0;
      subtract <= 1'b0;
      resolve <= 1'b0;
      done <= 1'b0;
    end else begin
      multiply <= start && !first_tone;
      accumulate <= multiply;
      subtract <= accumulate;
      resolve <= subtract;
      done <= resolve || (start && first_tone);
    end
  end

  logic [15:0] phase_held;
  logic [15:0] ratio_held;

  always_ff @(posedge clk) begin
    if (start) begin
      phase_held <= phase;
      ratio_held <= ratio;
    end
  end

  // distance times ratio in four partial products
  logic [23:0] product_high_high;
  logic [23:0] product_high_low;
  logic [23:0] product_low_high;
  logic [23:0] product_low_low;

  always_ff @(posedge clk) begin
    if (multiply) begin
      product_high_high <= distance[31:16] * ratio_held[15:8];
      product_high_low <= distance[31:16] * ratio_held[7:0];
      product_low_high <= distance[15:0] * ratio_held[15:8];
      product_low_low <= distance[15:0] * ratio_held[7:0];
    end
  end

  // prediction P, bits 39:8 of the product
  logic [39:0] product;
  logic [31:0] prediction;

  assign product = (40'(product_high_high) << 24) + (40'(product_high_low) << 16) + (40'(product_low_high) << 8) + 40'(product_low_low);

  always_ff @(posedge clk) begin
    if (accumulate) begin
      prediction <= 32'(product >> 8);
    end
  end

  // P - phase
  logic [31:0] offset;

  always_ff @(posedge clk) begin
    if (subtract) begin
      offset <= prediction - 32'(phase_held);
    end
  end

  // order, distance and residual check
  logic signed [16:0] residual;
  logic signed [16:0] limit;

  assign residual = 17'($signed(offset[15:0]));

  assign limit = $signed({1'b0, resid_thresh});

  always_ff @(posedge clk) begin
    if (start && first_tone) begin
      distance <= {16'd0, phase};
      step_error <= 1'b0;
    end else if (resolve) begin
      distance <= {offset[31:16] + 16'(offset[15]), phase_held};
      step_error <= (residual > limit) || (residual < -limit);
    end
  end

endmodule

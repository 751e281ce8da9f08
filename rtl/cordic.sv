// Iterative CORDIC shared by all angle work in post-processing. Vectoring turns
// (x, y) into a magnitude and a phase, rotation turns (x, y) by an angle, both on
// 20-bit X and Y and a 16-bit angle Z (one turn is 2^16). A start loads the scaled
// and pre-rotated operands, sixteen iterations follow at one a cycle, and the
// saturated results are registered one cycle later with done.

module cordic (
  input  logic        clk,
  input  logic        srst_n,
  input  logic        start,
  input  logic        rotate,
  input  logic [15:0] x_in,
  input  logic [15:0] y_in,
  input  logic [15:0] angle_in,
  output logic        done,
  output logic [15:0] magnitude,
  output logic [15:0] phase,
  output logic [15:0] x_out,
  output logic [15:0] y_out
);

  logic               running;
  logic               finishing;
  logic               rotating;
  logic [3:0]         step;
  logic signed [19:0] x;
  logic signed [19:0] y;
  logic [15:0]        z;

  // scaled operands and half-turn pre-rotation
  logic signed [19:0] x_scaled;
  logic signed [19:0] y_scaled;
  logic               flip;
  logic [15:0]        z_load;

  assign x_scaled = {{2{x_in[15]}}, x_in, 2'b00};

  assign y_scaled = {{2{y_in[15]}}, y_in, 2'b00};

  assign flip = rotate ? (angle_in[15] ^ angle_in[14]) : x_in[15];

  always_comb begin
    if (rotate) begin
      z_load = flip ? angle_in + 16'h8000 : angle_in;
    end else begin
      z_load = flip ? 16'h8000 : 16'h0000;
    end
  end

  // arctangent table, one turn is 2^16
  logic [15:0] step_angle;

  always_comb begin
    case (step)
      4'd0:    step_angle = 16'd8192;
      4'd1:    step_angle = 16'd4836;
      4'd2:    step_angle = 16'd2555;
      4'd3:    step_angle = 16'd1297;
      4'd4:    step_angle = 16'd651;
      4'd5:    step_angle = 16'd326;
      4'd6:    step_angle = 16'd163;
      4'd7:    step_angle = 16'd81;
      4'd8:    step_angle = 16'd41;
      4'd9:    step_angle = 16'd20;
      4'd10:   step_angle = 16'd10;
      4'd11:   step_angle = 16'd5;
      4'd12:   step_angle = 16'd3;
      4'd13:   step_angle = 16'd1;
      4'd14:   step_angle = 16'd1;
      default: step_angle = 16'd0;
    endcase
  end

  // one iteration
  logic signed [19:0] x_shifted;
  logic signed [19:0] y_shifted;
  logic               clockwise;

  assign x_shifted = x >>> step;

  assign y_shifted = y >>> step;

  assign clockwise = rotating ? z[15] : ~y[19];

  // control
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      running <= 1'b0;
      finishing <= 1'b0;
      done <= 1'b0;
      step <= 4'd0;
    end else begin
      finishing <= running && (step == 4'd15);
      done <= finishing;
      if (start) begin
        running <= 1'b1;
        step <= 4'd0;
      end else if (running) begin
        running <= (step != 4'd15);
        step <= step + 4'd1;
      end
    end
  end

  // iteration registers
  always_ff @(posedge clk) begin
    if (start) begin
      rotating <= rotate;
      x <= flip ? -x_scaled : x_scaled;
      y <= flip ? -y_scaled : y_scaled;
      z <= z_load;
    end else if (running) begin
      if (clockwise) begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        z <= z + step_angle;
      end else begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        z <= z - step_angle;
      end
    end
  end

  // output scaling
  logic signed [17:0] x_quarter;
  logic signed [17:0] y_quarter;

  assign x_quarter = x[19:2];

  assign y_quarter = y[19:2];

  always_ff @(posedge clk) begin
    if (finishing) begin
      phase <= z;
      if (x_quarter[17]) begin
        magnitude <= 16'h0000;
      end else if (x_quarter[16]) begin
        magnitude <= 16'hFFFF;
      end else begin
        magnitude <= x_quarter[15:0];
      end
      if (x_quarter[17:15] != {3{x_quarter[15]}}) begin
        x_out <= x_quarter[17] ? 16'h8000 : 16'h7FFF;
      end else begin
        x_out <= x_quarter[15:0];
      end
      if (y_quarter[17:15] != {3{y_quarter[15]}}) begin
        y_out <= y_quarter[17] ? 16'h8000 : 16'h7FFF;
      end else begin
        y_out <= y_quarter[15:0];
      end
    end
  end

endmodule

// Iterative CORDIC shared by all angle work in post-processing. Vectoring turns
// (x, y) into a magnitude and a phase, rotation turns (x, y) by an angle. X and Y
// carry six guard bits (24 bits) and the angle Z six more fractional bits (22 bits,
// one turn is 2^22). A start loads the scaled and pre-rotated operands, sixteen
// iterations follow at one a cycle, and the results are rounded back to 16 bits,
// saturated and registered one cycle later with done.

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
  logic signed [23:0] x;
  logic signed [23:0] y;
  logic [21:0]        z;

  // scaled operands and half-turn pre-rotation
  logic signed [23:0] x_scaled;
  logic signed [23:0] y_scaled;
  logic               flip;
  logic [15:0]        angle_flipped;
  logic [21:0]        z_load;

  assign x_scaled = {{2{x_in[15]}}, x_in, 6'd0};

  assign y_scaled = {{2{y_in[15]}}, y_in, 6'd0};

  assign flip = rotate ? (angle_in[15] ^ angle_in[14]) : x_in[15];

  assign angle_flipped = flip ? angle_in + 16'h8000 : angle_in;

  // A vectoring pass starts Z half a phase unit up, so that its top 16 bits at the end
  // are the phase rounded to nearest. Rotation cannot, because Z's sign steers it.
  always_comb begin
    if (rotate) begin
      z_load = {angle_flipped, 6'd0};
    end else begin
      z_load = flip ? 22'h200020 : 22'h000020;
    end
  end

  // arctangent table, one turn is 2^22. The angle of each iteration is registered a
  // cycle ahead, so that the table stays off the path into Z.
  logic [3:0]  next_step;
  logic [21:0] table_angle;
  logic [21:0] step_angle;

  assign next_step = start ? 4'd0 : step + 4'd1;

  always_comb begin
    case (next_step)
      4'd0:    table_angle = 22'd524288;
      4'd1:    table_angle = 22'd309505;
      4'd2:    table_angle = 22'd163534;
      4'd3:    table_angle = 22'd83012;
      4'd4:    table_angle = 22'd41667;
      4'd5:    table_angle = 22'd20854;
      4'd6:    table_angle = 22'd10430;
      4'd7:    table_angle = 22'd5215;
      4'd8:    table_angle = 22'd2608;
      4'd9:    table_angle = 22'd1304;
      4'd10:   table_angle = 22'd652;
      4'd11:   table_angle = 22'd326;
      4'd12:   table_angle = 22'd163;
      4'd13:   table_angle = 22'd81;
      4'd14:   table_angle = 22'd41;
      default: table_angle = 22'd20;
    endcase
  end

  always_ff @(posedge clk) begin
    if (start || running) begin
      step_angle <= table_angle;
    end
  end

  // one iteration
  logic signed [23:0] x_shifted;
  logic signed [23:0] y_shifted;
  logic               clockwise;

  assign x_shifted = x >>> step;

  assign y_shifted = y >>> step;

  assign clockwise = rotating ? z[21] : ~y[23];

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

  // X and Y rounded to 16 bits, halves upward. The limits are tested on the value
  // before rounding, which gives the same saturated result and keeps the comparison
  // off the incrementer.
  logic signed [17:0] x_high;
  logic signed [17:0] y_high;
  logic [15:0]        x_rounded;
  logic [15:0]        y_rounded;

  assign x_high = x[23:6];

  assign y_high = y[23:6];

  assign x_rounded = x[21:6] + 16'(x[5]);

  assign y_rounded = y[21:6] + 16'(y[5]);

  always_ff @(posedge clk) begin
    if (finishing) begin
      phase <= z[21:6];
      if (x_high < 18'sd0) begin
        magnitude <= 16'h0000;
      end else if (x_high >= 18'sd65535) begin
        magnitude <= 16'hFFFF;
      end else begin
        magnitude <= x_rounded;
      end
      if (x_high < -18'sd32768) begin
        x_out <= 16'h8000;
      end else if (x_high >= 18'sd32767) begin
        x_out <= 16'h7FFF;
      end else begin
        x_out <= x_rounded;
      end
      if (y_high < -18'sd32768) begin
        y_out <= 16'h8000;
      end else if (y_high >= 18'sd32767) begin
        y_out <= 16'h7FFF;
      end else begin
        y_out <= y_rounded;
      end
    end
  end

endmodule

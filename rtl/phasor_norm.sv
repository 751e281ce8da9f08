// Scales the window sums by the reciprocal of the counted window length. A restoring
// divider forms recip = floor(2^30 / count) once a window, one quotient bit a cycle,
// and a four-stage pipeline then takes one 40-bit sum a cycle and returns
// sat16((sum * recip + 2^38) >>> 39), the product rounded to nearest, four cycles later.

module phasor_norm (
  input  logic        clk,
  input  logic        srst_n,
  input  logic        recip_start,
  input  logic [13:0] count,
  output logic        recip_done,
  input  logic        sum_valid,
  input  logic [39:0] sum,
  output logic        result_valid,
  output logic [15:0] result
);

  // reciprocal, valid for counts above 512
  logic               dividing;
  logic [4:0]         quotient_bit;
  logic [14:0]        remainder;
  logic [20:0]        recip;
  logic signed [15:0] trial;

  assign trial = $signed({remainder, 1'b0}) - $signed({2'b00, count});

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      dividing <= 1'b0;
      recip_done <= 1'b0;
      quotient_bit <= 5'd0;
    end else begin
      recip_done <= dividing && (quotient_bit == 5'd0);
      if (recip_start) begin
        dividing <= 1'b1;
        quotient_bit <= 5'd20;
      end else if (dividing) begin
        dividing <= (quotient_bit != 5'd0);
        quotient_bit <= quotient_bit - 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (recip_start) begin
      remainder <= 15'd512;
    end else if (dividing) begin
      if (trial[15]) begin
        remainder <= {remainder[13:0], 1'b0};
        recip <= {recip[19:0], 1'b0};
      end else begin
        remainder <= trial[14:0];
        recip <= {recip[19:0], 1'b1};
      end
    end
  end

  // input register
  logic        input_valid;
  logic [39:0] sum_held;

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      sum_held <= sum;
    end
  end

  // partial products; the rounding constant 2^38 of the whole product enters as 2^18
  // in the upper-by-lower product, whose sum has room for it
  logic               product_valid;
  logic signed [30:0] product_high_high;
  logic signed [31:0] product_high_low;
  logic [29:0]        product_low_high;
  logic [30:0]        product_low_low;

  always_ff @(posedge clk) begin
    if (input_valid) begin
      product_high_high <= $signed(sum_held[39:20]) * $signed({1'b0, recip[20:11]});
      product_high_low <= $signed(sum_held[39:20]) * $signed({1'b0, recip[10:0]}) + 32'sd262144;
      product_low_high <= sum_held[19:0] * recip[20:11];
      product_low_low <= sum_held[19:0] * recip[10:0];
    end
  end

  // upper and lower halves of the product
  logic               partial_valid;
  logic signed [41:0] partial_high;
  logic [40:0]        partial_low;

  always_ff @(posedge clk) begin
    if (product_valid) begin
      partial_high <= (42'(product_high_high) <<< 11) + 42'(product_high_low);
      partial_low <= (41'(product_low_high) << 11) + 41'(product_low_low);
    end
  end

  // final sum and saturation
  logic signed [42:0] product_shifted;
  logic signed [23:0] scaled;

  assign product_shifted = 43'(partial_high) + $signed({22'd0, 21'(partial_low >> 20)});

  assign scaled = 24'(product_shifted >>> 19);

  always_ff @(posedge clk) begin
    if (partial_valid) begin
      if (scaled[23:15] != {9{scaled[15]}}) begin
        result <= scaled[23] ? 16'h8000 : 16'h7FFF;
      end else begin
        result <= scaled[15:0];
      end
    end
  end

  // valid pipeline
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      input_valid <= 1'b0;
      product_valid <= 1'b0;
      partial_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      input_valid <= sum_valid;
      product_valid <= input_valid;
      partial_valid <= product_valid;
      result_valid <= partial_valid;
    end
  end

endmodule

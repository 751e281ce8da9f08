// Signed 12 x 14 multiply in two pipeline stages.
// The first stage multiplies the sample by the upper seven bits of the wave (signed) and by
// the lower seven (unsigned). The second stage adds the two partial products.

module mixer (
  input  logic               clk,
  input  logic signed [11:0] sample,
  input  logic signed [13:0] wave,
  output logic signed [25:0] product
);

  logic signed [18:0] partial_high;
  logic signed [19:0] partial_low;

  // partial products
  always_ff @(posedge clk) begin
    partial_high <= sample * $signed(wave[13:7]);
    partial_low <= sample * $signed({1'b0, wave[6:0]});
  end

  // sum of the partials
  always_ff @(posedge clk) begin
    product <= (26'(partial_high) <<< 7) + 26'(partial_low);
  end

endmodule

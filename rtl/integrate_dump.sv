// Window accumulator with one 40-bit adder and a holding register.
// A product marked restart begins a new sum; a product marked dump is the last of a kept
// window, and the adder output, which includes it, goes to the holding register.

module integrate_dump (
  input  logic               clk,
  input  logic signed [25:0] product,
  input  logic               restart,
  input  logic               dump,
  output logic signed [39:0] hold
);

  logic signed [39:0] sum;
  logic signed [39:0] sum_next;

  assign sum_next = (restart ? 40'sd0 : sum) + 40'(product);

  always_ff @(posedge clk) begin
    sum <= sum_next;
  end

  always_ff @(posedge clk) begin
    if (dump) begin
      hold <= sum_next;
    end
  end

endmodule

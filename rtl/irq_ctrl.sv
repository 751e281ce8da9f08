// Level interrupt on cfg_clk

module irq_ctrl (
  input  logic       clk,
  input  logic       arst_n,
  input  logic       srst_n,
  input  logic [4:0] status_flags,
  input  logic [4:0] irq_enable,
  output logic       irq
);

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= srst_n && |(status_flags & irq_enable);
    end
  end

endmodule

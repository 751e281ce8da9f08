// Clock gate wrapper. A regional gate registers its enable one cycle ahead in a flop
// beside the gate; a fine gate takes its enable straight into the cell's latch.

module clock_gate #(
  parameter bit REGISTERED = 1'b1
) (
  input  logic clk,
  input  logic arst_n,
  input  logic enable_next,
  input  logic test_en,
  output logic gclk
);

  logic enable;

  if (REGISTERED) begin : g_registered
    // set in reset so that synchronous clears behind the gate see edges
    always_ff @(posedge clk or negedge arst_n) begin
      if (!arst_n) begin
        enable <= 1'b1;
      end else begin
        enable <= enable_next;
      end
    end
  end else begin : g_direct
    assign enable = enable_next;
  end

  sky130_fd_sc_hd__sdlclkp_4 u_icg (
    .CLK(clk),
    .GATE(enable),
    .SCE(test_en),
    .GCLK(gclk)
  );

endmodule

// Regional clock gate with its enable registered one cycle ahead

module clock_gate (
  input  logic clk,
  input  logic arst_n,
  input  logic enable_next,
  input  logic test_en,
  output logic gclk
);

  logic enable;

  // set in reset so that synchronous clears behind the gate see edges
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      enable <= 1'b1;
    end else begin
      enable <= enable_next;
    end
  end

  sky130_fd_sc_hd__sdlclkp_4 u_icg (
    .CLK(clk),
    .GATE(enable),
    .SCE(test_en),
    .GCLK(gclk)
  );

endmodule

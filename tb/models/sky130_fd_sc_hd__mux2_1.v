// Behavioural two-input multiplexer in place of the kit cell, for simulation of the RTL

module sky130_fd_sc_hd__mux2_1 (
  output wire X,
  input  wire A0,
  input  wire A1,
  input  wire S
);

  assign X = S ? A1 : A0;

endmodule

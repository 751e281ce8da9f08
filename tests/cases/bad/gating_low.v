// Bad input: three of ten flops behind a clock gate, one of them through a clock buffer
module gating_low (clock, enable, d, q);
  input clock, enable;
  input [9:0] d;
  output [9:0] q;
  wire gated_clock, gated_buffered;

  sky130_fd_sc_hd__dlclkp_1 gate (.CLK(clock), .GATE(enable), .GCLK(gated_clock));
  sky130_fd_sc_hd__clkbuf_1 gate_buffer (.A(gated_clock), .X(gated_buffered));

  sky130_fd_sc_hd__dfxtp_1 flop_0 (.CLK(gated_clock), .D(d[0]), .Q(q[0]));
  sky130_fd_sc_hd__dfxtp_1 flop_1 (.CLK(gated_clock), .D(d[1]), .Q(q[1]));
  sky130_fd_sc_hd__dfxtp_1 flop_2 (.CLK(gated_buffered), .D(d[2]), .Q(q[2]));
  sky130_fd_sc_hd__dfxtp_1 flop_3 (.CLK(clock), .D(d[3]), .Q(q[3]));
  sky130_fd_sc_hd__dfxtp_1 flop_4 (.CLK(clock), .D(d[4]), .Q(q[4]));
  sky130_fd_sc_hd__dfxtp_1 flop_5 (.CLK(clock), .D(d[5]), .Q(q[5]));
  sky130_fd_sc_hd__dfxtp_1 flop_6 (.CLK(clock), .D(d[6]), .Q(q[6]));
  sky130_fd_sc_hd__dfxtp_1 flop_7 (.CLK(clock), .D(d[7]), .Q(q[7]));
  sky130_fd_sc_hd__dfxtp_1 flop_8 (.CLK(clock), .D(d[8]), .Q(q[8]));
  sky130_fd_sc_hd__dfxtp_1 flop_9 (.CLK(clock), .D(d[9]), .Q(q[9]));
endmodule

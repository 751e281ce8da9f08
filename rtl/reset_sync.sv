// Reset synchronizer for one clock domain.
// arst_n asserts with the pin and releases two clock edges after it. srst_n follows
// arst_n through a second synchronizer, so it asserts and releases on clock edges only,
// two edges after arst_n, and every assertion of arst_n, however short, reaches it.
// Test mode passes the pin straight to both outputs.

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic arst_n,
  output logic srst_n
);

  logic arst_release;
  logic srst_release;

  // asynchronous assert, synchronous release
  sync_bit #(
    .RESET_VALUE(1'b0)
  ) u_arst_sync (
    .clk(clk),
    .arst_n(rst_n),
    .d(1'b1),
    .q(arst_release)
  );

  // synchronous assert and release
  sync_bit #(
    .RESET_VALUE(1'b0)
  ) u_srst_sync (
    .clk(clk),
    .arst_n(1'b1),
    .d(arst_release),
    .q(srst_release)
  );

  // test bypass
  // Each bypass is one kit multiplexer that synthesis keeps, so that with test_mode at 0 the
  // pin reaches no register but the synchronizers, which the crossing analysis traces.
  sky130_fd_sc_hd__mux2_1 u_arst_bypass (
    .A0(arst_release),
    .A1(rst_n),
    .S(test_mode),
    .X(arst_n)
  );

  sky130_fd_sc_hd__mux2_1 u_srst_bypass (
    .A0(srst_release),
    .A1(rst_n),
    .S(test_mode),
    .X(srst_n)
  );

endmodule

// Capture buffer: the SRAM on port 0 alone, with its read data register at the macro pins

module capture_ram (
  input  logic        clk,
  input  logic        arst_n,
  input  logic        select_n,
  input  logic        write_n,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic        read_pending;
  logic [31:0] sram_dout;

  // Port 1 stays idle, because with the macro turned at the east edge its pins sit in
  // the thin east strip. Its clock pin still takes the port-0 clock: a tied clock pin
  // leaves the port-1 registers unclocked, and timing analysis reports it as a gap.
  sky130_sram_1kbyte_1rw1r_32x256_8 u_sram (
    .clk0(clk),
    .csb0(select_n),
    .web0(write_n),
    .wmask0(4'hF),
    .addr0(address),
    .din0(write_data),
    .dout0(sram_dout),
    .clk1(clk),
    .csb1(1'b1),
    .addr1(8'd0),
    /* verilator lint_off PINCONNECTEMPTY */
    .dout1()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // dout is valid only after a read edge
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= !select_n && write_n;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= sram_dout;
    end
  end

endmodule

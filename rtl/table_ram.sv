// Correction table of one tone: the SRAM macro and its read data registers

module table_ram (
  input  logic        clk,
  input  logic        arst_n,
  input  logic        port0_enable,
  input  logic        port0_write,
  input  logic [3:0]  port0_mask,
  input  logic [8:0]  port0_address,
  input  logic [31:0] port0_wdata,
  output logic [31:0] port0_rdata,
  input  logic        port1_enable,
  input  logic [8:0]  port1_address,
  output logic [31:0] port1_rdata
);

  logic [31:0] dout0;
  logic [31:0] dout1;
  logic        port0_read;
  logic        port1_read;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
    .clk0(clk),
    .csb0(~port0_enable),
    .web0(~port0_write),
    .wmask0(port0_mask),
    .addr0(port0_address),
    .din0(port0_wdata),
    .dout0(dout0),
    .clk1(clk),
    .csb1(~port1_enable),
    .addr1(port1_address),
    .dout1(dout1)
  );

  // reads in flight
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      port0_read <= 1'b0;
      port1_read <= 1'b0;
    end else begin
      port0_read <= port0_enable && !port0_write;
      port1_read <= port1_enable;
    end
  end

  // dout is valid after the falling edge and X after any other edge
  always_ff @(posedge clk) begin
    if (port0_read) begin
      port0_rdata <= dout0;
    end
  end

  always_ff @(posedge clk) begin
    if (port1_read) begin
      port1_rdata <= dout1;
    end
  end

endmodule

// Capture buffer: port 0 writes, port 1 reads into a register at the macro pins

module capture_ram (
  input  logic        clk,
  input  logic        arst_n,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data
);

  logic        read_pending;
  logic [31:0] sram_dout;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_sram (
    .clk0(clk),
    .csb0(!write_enable),
    .web0(1'b0),
    .wmask0(4'hF),
    .addr0(write_address),
    .din0(write_data),
    /* verilator lint_off PINCONNECTEMPTY */
    .dout0(),
    /* verilator lint_on PINCONNECTEMPTY */
    .clk1(clk),
    .csb1(!read_enable),
    .addr1(read_address),
    .dout1(sram_dout)
  );

  // dout is valid only after a read edge
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= sram_dout;
    end
  end

endmodule

// Bad input: a top with the real ports whose irq comes from a register that no reset
// clears and whose s_axi_rvalid is left undriven
module borax_adm (
  input  logic adc_clk, adc_rst_n,
  input  logic [11:0] adc_meas, adc_ref,
  input  logic cfg_clk, cfg_rst_n,
  input  logic [15:0] s_axi_awaddr, input logic [2:0] s_axi_awprot, input logic s_axi_awvalid,
  output logic s_axi_awready,
  input  logic [31:0] s_axi_wdata, input logic [3:0] s_axi_wstrb, input logic s_axi_wvalid,
  output logic s_axi_wready,
  output logic [1:0] s_axi_bresp, output logic s_axi_bvalid, input logic s_axi_bready,
  input  logic [15:0] s_axi_araddr, input logic [2:0] s_axi_arprot, input logic s_axi_arvalid,
  output logic s_axi_arready,
  output logic [31:0] s_axi_rdata, output logic [1:0] s_axi_rresp, output tri s_axi_rvalid,
  input  logic s_axi_rready,
  output logic res_valid, input logic res_ready, output logic [95:0] res_data, output logic irq,
  input  logic ts_clk, ts_rst_n, ts_sync,
  input  logic scan_en, test_mode, input logic [7:0] scan_in, output logic [7:0] scan_out
);

  logic pending;

  always_ff @(posedge cfg_clk) pending <= pending | s_axi_wvalid;

  assign irq = pending;
  assign s_axi_awready = 1'b0;
  assign s_axi_wready = 1'b0;
  assign s_axi_bresp = 2'b00;
  assign s_axi_bvalid = 1'b0;
  assign s_axi_arready = 1'b0;
  assign s_axi_rdata = '0;
  assign s_axi_rresp = 2'b00;
  assign res_valid = 1'b0;
  assign res_data = '0;
  assign scan_out = '0;

endmodule

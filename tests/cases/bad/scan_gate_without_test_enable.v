// Bad input: chain 3 is clocked through a clock gate without a test enable, whose
// enable is tied low, so its flops never shift
module borax_adm (adc_clk, adc_rst_n, adc_meas, adc_ref, cfg_clk, cfg_rst_n,
    s_axi_awaddr, s_axi_awprot, s_axi_awvalid, s_axi_awready, s_axi_wdata, s_axi_wstrb, s_axi_wvalid, s_axi_wready,
    s_axi_bresp, s_axi_bvalid, s_axi_bready, s_axi_araddr, s_axi_arprot, s_axi_arvalid, s_axi_arready,
    s_axi_rdata, s_axi_rresp, s_axi_rvalid, s_axi_rready, res_valid, res_ready, res_data, irq,
    ts_clk, ts_rst_n, ts_sync, scan_en, test_mode, scan_in, scan_out);
  input adc_clk, adc_rst_n;
  input [11:0] adc_meas, adc_ref;
  input cfg_clk, cfg_rst_n;
  input [15:0] s_axi_awaddr;
  input [2:0] s_axi_awprot;
  input s_axi_awvalid;
  output s_axi_awready;
  input [31:0] s_axi_wdata;
  input [3:0] s_axi_wstrb;
  input s_axi_wvalid;
  output s_axi_wready;
  output [1:0] s_axi_bresp;
  output s_axi_bvalid;
  input s_axi_bready;
  input [15:0] s_axi_araddr;
  input [2:0] s_axi_arprot;
  input s_axi_arvalid;
  output s_axi_arready;
  output [31:0] s_axi_rdata;
  output [1:0] s_axi_rresp;
  output s_axi_rvalid;
  input s_axi_rready;
  output res_valid;
  input res_ready;
  output [95:0] res_data;
  output irq;
  input ts_clk, ts_rst_n, ts_sync;
  input scan_en, test_mode;
  input [7:0] scan_in;
  output [7:0] scan_out;

  wire gate_off, gated_clock;
  sky130_fd_sc_hd__conb_1 tie (.HI(), .LO(gate_off));
  sky130_fd_sc_hd__dlclkp_1 gate (.CLK(adc_clk), .GATE(gate_off), .GCLK(gated_clock));
  wire chain0_first, chain0_last;
  sky130_fd_sc_hd__sdfxtp_1 chain0_0 (.CLK(adc_clk), .D(1'b0), .SCD(scan_in[0]), .SCE(scan_en), .Q(chain0_first));
  sky130_fd_sc_hd__sdfxtp_1 chain0_1 (.CLK(adc_clk), .D(1'b0), .SCD(chain0_first), .SCE(scan_en), .Q(chain0_last));
  assign scan_out[0] = chain0_last;
  wire chain1_first, chain1_last;
  sky130_fd_sc_hd__sdfxtp_1 chain1_0 (.CLK(adc_clk), .D(1'b0), .SCD(scan_in[1]), .SCE(scan_en), .Q(chain1_first));
  sky130_fd_sc_hd__sdfxtp_1 chain1_1 (.CLK(adc_clk), .D(1'b0), .SCD(chain1_first), .SCE(scan_en), .Q(chain1_last));
  assign scan_out[1] = chain1_last;
  wire chain2_first, chain2_last;
  sky130_fd_sc_hd__sdfxtp_1 chain2_0 (.CLK(adc_clk), .D(1'b0), .SCD(scan_in[2]), .SCE(scan_en), .Q(chain2_first));
  sky130_fd_sc_hd__sdfxtp_1 chain2_1 (.CLK(adc_clk), .D(1'b0), .SCD(chain2_first), .SCE(scan_en), .Q(chain2_last));
  assign scan_out[2] = chain2_last;
  wire chain3_first, chain3_last;
  sky130_fd_sc_hd__sdfxtp_1 chain3_0 (.CLK(gated_clock), .D(1'b0), .SCD(scan_in[3]), .SCE(scan_en), .Q(chain3_first));
  sky130_fd_sc_hd__sdfxtp_1 chain3_1 (.CLK(gated_clock), .D(1'b0), .SCD(chain3_first), .SCE(scan_en), .Q(chain3_last));
  assign scan_out[3] = chain3_last;
  wire chain4_first, chain4_last;
  sky130_fd_sc_hd__sdfxtp_1 chain4_0 (.CLK(adc_clk), .D(1'b0), .SCD(scan_in[4]), .SCE(scan_en), .Q(chain4_first));
  sky130_fd_sc_hd__sdfxtp_1 chain4_1 (.CLK(adc_clk), .D(1'b0), .SCD(chain4_first), .SCE(scan_en), .Q(chain4_last));
  assign scan_out[4] = chain4_last;
  wire chain5_first, chain5_last;
  sky130_fd_sc_hd__sdfxtp_1 chain5_0 (.CLK(adc_clk), .D(1'b0), .SCD(scan_in[5]), .SCE(scan_en), .Q(chain5_first));
  sky130_fd_sc_hd__sdfxtp_1 chain5_1 (.CLK(adc_clk), .D(1'b0), .SCD(chain5_first), .SCE(scan_en), .Q(chain5_last));
  assign scan_out[5] = chain5_last;
  wire chain6_first, chain6_last;
  sky130_fd_sc_hd__sdfxtp_1 chain6_0 (.CLK(adc_clk), .D(1'b0), .SCD(scan_in[6]), .SCE(scan_en), .Q(chain6_first));
  sky130_fd_sc_hd__sdfxtp_1 chain6_1 (.CLK(adc_clk), .D(1'b0), .SCD(chain6_first), .SCE(scan_en), .Q(chain6_last));
  assign scan_out[6] = chain6_last;
  wire chain7_first, chain7_last;
  sky130_fd_sc_hd__sdfxtp_1 chain7_0 (.CLK(adc_clk), .D(1'b0), .SCD(scan_in[7]), .SCE(scan_en), .Q(chain7_first));
  sky130_fd_sc_hd__sdfxtp_1 chain7_1 (.CLK(adc_clk), .D(1'b0), .SCD(chain7_first), .SCE(scan_en), .Q(chain7_last));
  assign scan_out[7] = chain7_last;
endmodule

// Scan shift through all eight chains of the final netlist
`timescale 1ns / 1ps
`ifndef DUT
`define DUT borax_adm
`endif

module tb_scan;

  `include "scan_chains.svh"

  localparam int CHAINS = 8;
  localparam real HALF_PERIOD = 25.0;
  localparam int EXTRA_SHIFTS = 64;

  logic test_clock = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  wire s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid;
  wire [1:0] s_axi_bresp, s_axi_rresp;
  wire [31:0] s_axi_rdata;
  wire res_valid, irq;
  wire [95:0] res_data;

  // In shift mode one test clock drives all three clock pins, and the resets stay released.
  `DUT dut (
    .adc_clk(test_clock), .adc_rst_n(1'b1), .adc_meas(12'd0), .adc_ref(12'd0),
    .cfg_clk(test_clock), .cfg_rst_n(1'b1),
    .s_axi_awaddr(16'd0), .s_axi_awprot(3'd0), .s_axi_awvalid(1'b0), .s_axi_awready,
    .s_axi_wdata(32'd0), .s_axi_wstrb(4'd0), .s_axi_wvalid(1'b0), .s_axi_wready,
    .s_axi_bresp, .s_axi_bvalid, .s_axi_bready(1'b0),
    .s_axi_araddr(16'd0), .s_axi_arprot(3'd0), .s_axi_arvalid(1'b0), .s_axi_arready,
    .s_axi_rdata, .s_axi_rresp, .s_axi_rvalid, .s_axi_rready(1'b0),
    .res_valid, .res_ready(1'b0), .res_data, .irq,
    .ts_clk(test_clock), .ts_rst_n(1'b1), .ts_sync(1'b0),
    .scan_en, .test_mode, .scan_in, .scan_out
  );

  always #(HALF_PERIOD) test_clock = ~test_clock;

  int longest;
  int shifts;
  // pattern[chain] holds the bits shifted into the scan_in that feeds scan_out[chain]
  bit pattern [CHAINS][$];
  int checked = 0;
  int mismatches = 0;
  int seed = 1;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] < 1) $fatal(1, "chain %0d shifts in no cycle", chain);
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
    end
    shifts = longest + EXTRA_SHIFTS;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // scan_out sampled and scan_in changed a quarter period after each rising edge
    for (int cycle = 0; cycle < shifts; cycle++) begin
      @(posedge test_clock);
      #(HALF_PERIOD / 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int age;
        age = cycle - CHAIN_LENGTH[chain];
        if (age >= 0) begin
          logic expected;
          expected = pattern[chain][age] ^ CHAIN_INVERTED[chain];
          checked++;
          if (scan_out[chain] !== expected) begin
            mismatches++;
            if (mismatches <= 20)
              $display("chain %0d shift %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit value;
        value = $urandom_range(1, 0);
        pattern[chain].push_back(value);
        scan_in[CHAIN_INPUT[chain]] = value;
      end
    end

    $display("scan shift: %0d chains of %0d to %0d cycles, %0d bits checked, %0d mismatches", CHAINS,
             CHAIN_LENGTH.min()[0], longest, checked, mismatches);
    if (mismatches > 0 || checked == 0) begin
      $error("FAIL: scan shift");
    end else begin
      $display("PASS: scan shift");
    end
    $finish;
  end

endmodule

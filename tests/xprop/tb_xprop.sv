// Four-state run from reset: no control output may be X or Z once the resets are released
`timescale 1ns / 1ps
`ifndef DUT
`define DUT borax_adm
`endif
`ifndef NUM_TONES
`define NUM_TONES 4
`endif

module tb_xprop;

  localparam real ADC_HALF = 6.25;
  localparam real TS_HALF = 50.0;
  localparam int RUN_CYCLES = 3000;
  localparam int TABLE_WORDS = `NUM_TONES * 512;

  logic adc_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic ts_clk = 1'b0;
  logic adc_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic ts_rst_n = 1'b0;

  logic [15:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_bready = 1'b0;
  logic [15:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_rready = 1'b0;
  logic res_ready = 1'b0;
  logic ts_sync = 1'b0;
  logic [11:0] adc_meas = '0;
  logic [11:0] adc_ref = '0;

  wire s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid;
  wire [1:0] s_axi_bresp, s_axi_rresp;
  wire [31:0] s_axi_rdata;
  wire res_valid, irq;
  wire [95:0] res_data;
  wire [7:0] scan_out;

  `DUT dut (
    .adc_clk, .adc_rst_n, .adc_meas, .adc_ref,
    .cfg_clk, .cfg_rst_n,
    .s_axi_awaddr, .s_axi_awprot(3'd0), .s_axi_awvalid, .s_axi_awready,
    .s_axi_wdata, .s_axi_wstrb, .s_axi_wvalid, .s_axi_wready,
    .s_axi_bresp, .s_axi_bvalid, .s_axi_bready,
    .s_axi_araddr, .s_axi_arprot(3'd0), .s_axi_arvalid, .s_axi_arready,
    .s_axi_rdata, .s_axi_rresp, .s_axi_rvalid, .s_axi_rready,
    .res_valid, .res_ready, .res_data, .irq,
    .ts_clk, .ts_rst_n, .ts_sync,
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(8'd0), .scan_out
  );

  // cfg_clk is adc_clk divided by two with aligned rising edges; ts_clk runs apart from both
  always #(ADC_HALF) adc_clk = ~adc_clk;
  always @(posedge adc_clk) cfg_clk <= ~cfg_clk;
  initial begin
    #3.7;
    forever #(TS_HALF) ts_clk = ~ts_clk;
  end

  // a small tone on both channels, so that the datapath sees data
  always @(posedge adc_clk) begin
    adc_meas <= 12'($urandom_range(400, 0)) - 12'd200;
    adc_ref <= 12'($urandom_range(400, 0)) - 12'd200;
  end

  // control outputs
  wire [14:0] controls = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, res_valid, irq, scan_out};
  localparam string NAMES [15] = '{"s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid",
                                   "res_valid", "irq", "scan_out[7]", "scan_out[6]", "scan_out[5]", "scan_out[4]",
                                   "scan_out[3]", "scan_out[2]", "scan_out[1]", "scan_out[0]"};
  bit checking = 1'b0;
  int samples = 0;
  int unknowns = 0;
  int records = 0;
  int timeouts = 0;

  always @(negedge adc_clk) begin
    if (checking) begin
      samples++;
      for (int bit_index = 0; bit_index < 15; bit_index++) begin
        if (controls[14 - bit_index] !== 1'b0 && controls[14 - bit_index] !== 1'b1) begin
          unknowns++;
          if (unknowns <= 20) $display("%t: %s is %b", $realtime, NAMES[bit_index], controls[14 - bit_index]);
        end
      end
    end
  end

  always @(posedge cfg_clk) begin
    if (checking && res_valid === 1'b1 && res_ready === 1'b1) records++;
  end

  // A handshake that does not come within 100 cycles is counted, and the run goes on.
  `define wait_for(condition, edge_first) \
    begin \
      bit seen = 1'b0; \
      for (int wait_cycles = 0; wait_cycles < 100 && !seen; wait_cycles++) begin \
        if (edge_first) @(posedge cfg_clk); \
        seen = ((condition) === 1'b1); \
        if (!edge_first && !seen) @(posedge cfg_clk); \
      end \
      if (!seen) timeouts++; \
    end

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    @(posedge cfg_clk);
    #1;
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    `wait_for(s_axi_awready && s_axi_wready, 1);
    #1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    `wait_for(s_axi_bvalid, 0);
    @(posedge cfg_clk);
    #1;
    s_axi_bready = 1'b0;
  endtask

  task automatic read_register(input logic [15:0] address);
    @(posedge cfg_clk);
    #1;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    `wait_for(s_axi_arready, 1);
    #1;
    s_axi_arvalid = 1'b0;
    `wait_for(s_axi_rvalid, 0);
    @(posedge cfg_clk);
    #1;
    s_axi_rready = 1'b0;
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 12);

    // resets held past their minimum lengths, then released one after another
    repeat (20) @(posedge adc_clk);
    ts_rst_n = 1'b1;
    repeat (3) @(posedge adc_clk);
    #1;
    adc_rst_n = 1'b1;
    @(posedge cfg_clk);
    #1;
    cfg_rst_n = 1'b1;
    checking = 1'b1;

    // idle, then a register read, the correction tables cleared as firmware does before the first
    // window, and windows with records and the interrupt enabled
    repeat (100) @(posedge adc_clk);
    read_register(16'h0000);
    for (int word = 0; word < TABLE_WORDS; word++) begin
      write_register(16'h2000 + 16'(4 * word), 32'h0000_0000);
    end
    write_register(16'h0074, 32'h0000_001f);
    write_register(16'h0004, 32'h0000_0001);
    res_ready = 1'b1;
    repeat (RUN_CYCLES) @(posedge adc_clk);
    read_register(16'h0070);

    $display("four-state run: %0d samples of 15 control outputs after reset, %0d records taken, %0d unknown",
             samples, records, unknowns);
    $display("bus handshakes that did not come: %0d", timeouts);
    if (unknowns > 0 || samples == 0) begin
      $error("FAIL: control outputs unknown after reset");
    end else if (timeouts > 0) begin
      $error("FAIL: the bus did not answer, so the run did not reach the windows it was written for");
    end else begin
      $display("PASS: no control output unknown after reset");
    end
    $finish;
  end

endmodule

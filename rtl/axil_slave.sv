// AXI4-Lite slave on cfg_clk.
// The slave takes one transfer at a time and passes it to the adc_clk register block
// as a request held for one cycle, next to a phase toggle that lets the adc_clk side
// take it once. The response comes back held until acknowledged. Every register that the
// adc_clk side reads is cleared synchronously, so it never changes between edges.

module axil_slave (
  input  logic        clk,
  input  logic        arst_n,
  input  logic        srst_n,
  input  logic        adc_arst_n,
  input  logic        adc_srst_n,

  input  logic [15:2] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:2] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  output logic        host_phase,
  output logic        host_req,
  output logic        host_req_write,
  output logic [15:2] host_req_address,
  output logic [31:0] host_req_wdata,
  output logic [3:0]  host_req_wstrb,
  input  logic        host_busy,
  input  logic        host_resp,
  input  logic        host_resp_error,
  input  logic [31:0] host_resp_rdata,
  output logic        host_resp_ack
);

  logic write_ready;
  logic read_ready;
  logic write_valid;
  logic waiting;
  logic write_response;
  logic read_response;
  logic write_error;
  logic read_error;
  logic adc_live;
  logic idle;
  logic can_accept;
  logic write_take;
  logic read_take;
  logic response;
  logic response_error;

  // The adc_clk logic is live from the first cfg_clk edge after its synchronous reset
  // ends until its reset pin falls. This flop takes the adc_clk asynchronous reset, so
  // the ready outputs fall with that pin, and it rises only at a cfg_clk edge.
  always_ff @(posedge clk or negedge adc_arst_n) begin
    if (!adc_arst_n) begin
      adc_live <= 1'b0;
    end else begin
      adc_live <= adc_srst_n;
    end
  end

  // accept decision
  assign idle = !write_ready && !read_ready && !waiting && !write_response && !read_response;

  assign can_accept = idle && adc_live && !host_busy;

  // The ready outputs fall with either reset pin, so a handshake that the master could
  // not see launches no request; the payload alone loads without it and is never cut.
  assign write_valid = s_axi_awvalid && s_axi_wvalid;

  assign write_take = write_ready && write_valid && arst_n && adc_live;

  assign read_take = read_ready && s_axi_arvalid && arst_n && adc_live;

  // answer from the adc_clk side, or SLVERR when its logic is reset
  assign response = waiting && (host_resp || !adc_srst_n);

  assign response_error = host_resp_error || !adc_srst_n;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      host_phase <= 1'b0;
      write_ready <= 1'b0;
      read_ready <= 1'b0;
      host_req <= 1'b0;
      host_req_write <= 1'b0;
      host_req_address <= '0;
      host_req_wdata <= '0;
      host_req_wstrb <= '0;
      waiting <= 1'b0;
      host_resp_ack <= 1'b0;
      write_response <= 1'b0;
      write_error <= 1'b0;
      read_response <= 1'b0;
      read_error <= 1'b0;
      s_axi_rdata <= '0;
    end else begin
      host_phase <= !host_phase;

      // ready for one cycle, write first
      write_ready <= can_accept && write_valid;
      read_ready <= can_accept && s_axi_arvalid && !write_valid;

      // request launch
      host_req <= write_take || read_take;
      if (write_ready && write_valid) begin
        host_req_write <= 1'b1;
        host_req_address <= s_axi_awaddr;
        host_req_wdata <= s_axi_wdata;
        host_req_wstrb <= s_axi_wstrb;
      end else if (read_ready && s_axi_arvalid) begin
        host_req_write <= 1'b0;
        host_req_address <= s_axi_araddr;
      end

      if (write_take || read_take) begin
        waiting <= 1'b1;
      end else if (response) begin
        waiting <= 1'b0;
      end

      host_resp_ack <= waiting && host_resp && adc_srst_n;

      // write response
      if (response && host_req_write) begin
        write_response <= 1'b1;
        write_error <= response_error;
      end else if (s_axi_bready) begin
        write_response <= 1'b0;
      end

      // read response
      if (response && !host_req_write) begin
        read_response <= 1'b1;
        read_error <= response_error;
        s_axi_rdata <= response_error ? 32'd0 : host_resp_rdata;
      end else if (s_axi_rready) begin
        read_response <= 1'b0;
      end
    end
  end

  // handshake outputs, low from the reset pins on
  assign s_axi_awready = write_ready && arst_n && adc_live;

  assign s_axi_wready = write_ready && arst_n && adc_live;

  assign s_axi_arready = read_ready && arst_n && adc_live;

  assign s_axi_bvalid = write_response && arst_n;

  assign s_axi_rvalid = read_response && arst_n;

  assign s_axi_bresp = {write_error, 1'b0};

  assign s_axi_rresp = {read_error, 1'b0};

endmodule

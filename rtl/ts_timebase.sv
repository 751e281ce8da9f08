// Time base on ts_clk: sync capture, timestamp counter and its Gray copy
//
// The Gray copy crosses to adc_clk one synchronizer a bit, so it may change only at a ts_clk
// edge and only by one bit, or at a time when the adc_clk side stages no timestamp. The count
// therefore has no asynchronous reset: it clears at ts_clk edges while the synchronized reset
// state ts_srst_n is low. That state falls at the second edge after ts_rst_n falls and crosses
// to adc_clk ahead of the first clear, at the third edge, so the adc_clk side stages zero before
// the Gray word changes by more than one bit. The count stays zero until ts_arst_n has been
// released for an edge, the third edge after ts_rst_n rises, and then counts from 1, one bit of
// the Gray copy changing a ts_clk edge. A pulse so short that ts_arst_n is already released when
// the reset state falls still clears the count once, at the first edge of that state.

module ts_timebase (
  input  logic        ts_clk,
  input  logic        ts_arst_n,
  input  logic        ts_srst_n,
  input  logic        ts_sync,
  output logic        sync_capture,
  output logic [31:0] count_gray
);

  logic [31:0] count;
  logic [31:0] count_next;
  logic        srst_last;
  logic        count_clear;

  assign count_next = count + 32'd1;

  // ts_arst_n is read only while ts_srst_n is low, which is at least two edges after its fall
  assign count_clear = !ts_srst_n && (!ts_arst_n || srst_last);

  // sync capture
  always_ff @(posedge ts_clk or negedge ts_arst_n) begin
    if (!ts_arst_n) begin
      sync_capture <= 1'b0;
    end else begin
      sync_capture <= ts_sync;
    end
  end

  // count and Gray copy, cleared only at ts_clk edges
  always_ff @(posedge ts_clk) begin
    srst_last <= ts_srst_n;
    if (count_clear) begin
      count <= '0;
      count_gray <= '0;
    end else begin
      count <= count_next;
      count_gray <= count_next ^ (count_next >> 1);
    end
  end

endmodule

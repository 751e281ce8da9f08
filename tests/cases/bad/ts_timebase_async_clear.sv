// Bad input of the timestamp crossing check: the time base as it was before the count cleared
// at ts_clk edges. The count and its Gray copy clear through ts_arst_n, so every set Gray bit
// falls at once when ts_rst_n falls, and ts_srst_n is left unused.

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

  assign count_next = count + 32'd1;

  // capture, count and Gray copy
  always_ff @(posedge ts_clk or negedge ts_arst_n) begin
    if (!ts_arst_n) begin
      sync_capture <= 1'b0;
      count <= '0;
      count_gray <= '0;
    end else begin
      sync_capture <= ts_sync;
      count <= count_next;
      count_gray <= count_next ^ (count_next >> 1);
    end
  end

endmodule

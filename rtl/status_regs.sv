// Status bits and event counters on the ungated trunk

module status_regs (
  input  logic        clk,
  input  logic        arst_n,

  input  logic        capture_done,
  input  logic        ev_lost,
  input  logic        ev_short,
  input  logic        ev_unwrap_err,
  input  logic        ev_overrange,
  input  logic        ev_record,
  input  logic        running,
  input  logic        post_busy,
  input  logic        capture_busy,

  input  logic [4:0]  status_clear,
  input  logic        lost_count_clear,
  input  logic        short_count_clear,
  input  logic        record_count_clear,

  output logic [31:0] status,
  output logic [15:0] lost_count,
  output logic [15:0] short_count,
  output logic [31:0] record_count
);

  logic [4:0] events;
  logic [4:0] flags;

  assign events = {ev_overrange, ev_unwrap_err, ev_short, ev_lost, capture_done};

  // sticky bits, an event wins over a clear
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      flags <= 5'd0;
    end else begin
      flags <= (flags & ~status_clear) | events;
    end
  end

  assign status = {13'd0, capture_busy, post_busy, running, 11'd0, flags};

  // counters, a clear lets the event of the same cycle count
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      lost_count <= 16'd0;
      short_count <= 16'd0;
      record_count <= 32'd0;
    end else begin
      if (lost_count_clear) begin
        lost_count <= {15'd0, ev_lost};
      end else if (ev_lost && (lost_count != 16'hFFFF)) begin
        lost_count <= lost_count + 16'd1;
      end

      if (short_count_clear) begin
        short_count <= {15'd0, ev_short};
      end else if (ev_short && (short_count != 16'hFFFF)) begin
        short_count <= short_count + 16'd1;
      end

      if (record_count_clear) begin
        record_count <= {31'd0, ev_record};
      end else if (ev_record) begin
        record_count <= record_count + 32'd1;
      end
    end
  end

endmodule

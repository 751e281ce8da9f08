// Capture of one tone's Mc and R phasors, one entry a kept window.
// The arm state, tone and entry count sit on the ungated trunk. Capture writes and
// firmware reads share port 0 of both buffers, whose registers run on clk_capture. The
// gate stays open while a write is pending or in flight and through each firmware read,
// whose steps are sequenced on the trunk so that every one of them sees a clock edge.
// A read is admitted only while no capture runs, and the last write of a capture is
// registered in the cycle that ends it, so that write always reaches port 0 first.

module capture_ctrl (
  input  logic        clk,
  input  logic        clk_capture,
  input  logic        arst_n,

  input  logic        capture_control_write,
  input  logic        capture_control_arm,
  input  logic [2:0]  capture_control_tone,
  output logic        cap_armed,
  output logic [2:0]  cap_tone,
  output logic [8:0]  capture_count,
  output logic        capture_done,

  input  logic        cap_pending,
  input  logic        cap_write,
  input  logic [31:0] cap_mc,
  input  logic [31:0] cap_r,

  input  logic        capture_read_req,
  input  logic        capture_read_buffer,
  input  logic [7:0]  capture_read_address,
  output logic        capture_read_ack,
  output logic [31:0] capture_read_data,

  output logic        capture_gate_en,

  output logic        select_n_mc,
  output logic        select_n_r,
  output logic        write_n,
  output logic [7:0]  address,
  output logic [31:0] write_data_mc,
  output logic [31:0] write_data_r,
  input  logic [31:0] read_data_mc,
  input  logic [31:0] read_data_r
);

  typedef enum logic [2:0] {
    READ_IDLE,
    READ_ISSUE,
    READ_LATCH,
    READ_LOAD,
    READ_DONE
  } read_state_t;

  read_state_t read_state;
  logic capture_start;
  logic capture_stop;
  logic write_take;
  logic last_entry;
  logic pending_stale;
  logic read_issue;

  // firmware control, TONE taken only by the write that starts a capture
  assign capture_start = capture_control_write && capture_control_arm && !cap_armed;

  assign capture_stop = capture_control_write && !capture_control_arm && cap_armed;

  // A capture started while a write of the previous one is pending must not take it.
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      pending_stale <= 1'b0;
    end else if (capture_start && cap_pending) begin
      pending_stale <= 1'b1;
    end else if (!cap_pending) begin
      pending_stale <= 1'b0;
    end
  end

  assign write_take = cap_write && cap_armed && !capture_stop && !pending_stale;

  assign last_entry = capture_count == 9'd255;

  // arm state and count
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      cap_armed <= 1'b0;
      cap_tone <= 3'd0;
      capture_count <= 9'd0;
      capture_done <= 1'b0;
    end else begin
      if (capture_start) begin
        cap_tone <= capture_control_tone;
      end

      if (capture_stop) begin
        cap_armed <= 1'b0;
      end else if (capture_start) begin
        cap_armed <= 1'b1;
        capture_count <= 9'd0;
      end else if (write_take) begin
        capture_count <= capture_count + 9'd1;
        if (last_entry) begin
          cap_armed <= 1'b0;
        end
      end

      capture_done <= write_take && last_entry;
    end
  end

  // firmware read steps
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      read_state <= READ_IDLE;
    end else begin
      case (read_state)
        READ_IDLE: begin
          if (capture_read_req) begin
            read_state <= READ_ISSUE;
          end
        end
        READ_ISSUE: read_state <= READ_LATCH;
        READ_LATCH: read_state <= READ_LOAD;
        READ_LOAD: read_state <= READ_DONE;
        default: read_state <= READ_IDLE;
      endcase
    end
  end

  assign capture_read_ack = read_state == READ_DONE;

  assign capture_read_data = capture_read_buffer ? read_data_r : read_data_mc;

  // port 0 registers, straight at the macro pins
  assign read_issue = read_state == READ_ISSUE;

  always_ff @(posedge clk_capture or negedge arst_n) begin
    if (!arst_n) begin
      select_n_mc <= 1'b1;
      select_n_r <= 1'b1;
      write_n <= 1'b1;
    end else begin
      select_n_mc <= !(write_take || (read_issue && !capture_read_buffer));
      select_n_r <= !(write_take || (read_issue && capture_read_buffer));
      write_n <= !write_take;
    end
  end

  always_ff @(posedge clk_capture) begin
    if (write_take) begin
      address <= capture_count[7:0];
      write_data_mc <= cap_mc;
      write_data_r <= cap_r;
    end else if (read_issue) begin
      address <= capture_read_address;
    end
  end

  assign capture_gate_en = cap_pending || !select_n_mc || !select_n_r || capture_read_req
                           || (read_state != READ_IDLE);

endmodule

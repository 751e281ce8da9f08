// Capture of one tone's Mc and R phasors, one entry a kept window.
// The arm state, tone and entry count sit on the ungated trunk. The SRAM port
// registers run on clk_capture, which stays open while a capture write is pending or
// in flight and through each firmware read of a buffer (port 1), whose steps are
// sequenced on the trunk so that every one of them sees a clock edge.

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

  output logic        write_enable,
  output logic [7:0]  write_address,
  output logic [31:0] write_data_mc,
  output logic [31:0] write_data_r,
  output logic        read_enable_mc,
  output logic        read_enable_r,
  output logic [7:0]  read_address,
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

  // firmware control, TONE taken only while no capture runs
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
      if (capture_control_write && !cap_armed) begin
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

  // SRAM port registers
  always_ff @(posedge clk_capture or negedge arst_n) begin
    if (!arst_n) begin
      write_enable <= 1'b0;
      read_enable_mc <= 1'b0;
      read_enable_r <= 1'b0;
    end else begin
      write_enable <= write_take;
      read_enable_mc <= (read_state == READ_ISSUE) && !capture_read_buffer;
      read_enable_r <= (read_state == READ_ISSUE) && capture_read_buffer;
    end
  end

  always_ff @(posedge clk_capture) begin
    if (write_take) begin
      write_address <= capture_count[7:0];
      write_data_mc <= cap_mc;
      write_data_r <= cap_r;
    end

    if (read_state == READ_ISSUE) begin
      read_address <= capture_read_address;
    end
  end

  assign capture_gate_en = cap_pending || write_enable || read_enable_mc || read_enable_r
                           || capture_read_req || (read_state != READ_IDLE);

endmodule

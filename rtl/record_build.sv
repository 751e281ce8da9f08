// Record assembly and the four-phase hand-over to the record FIFO in the cfg_clk
// domain. Every register here launches or feeds rec_req and the record, so all of them
// are cleared synchronously by the adc_clk srst_n, never asynchronously. A record
// that meets the cfg_clk logic in reset is counted as lost. The FIFO reads the held
// record as three 32-bit words, which it selects with rec_part.

module record_build #(
  parameter int NUM_TONES = 4
) (
  input  logic                 clk,
  input  logic                 srst_n,
  input  logic                 cfg_srst_n,
  input  logic                 start,
  input  logic [31:0]          distance,
  input  logic [15:0]          level,
  input  logic                 dark,
  input  logic                 ovr_meas,
  input  logic                 ovr_ref,
  input  logic                 short_before,
  input  logic [NUM_TONES-1:1] unwrap_error,
  input  logic [31:0]          timestamp,
  output logic                 ready,
  output logic                 rec_req,
  input  logic [1:0]           rec_part,
  output logic [31:0]          rec_word,
  input  logic                 rec_ack,
  input  logic                 rec_dropped,
  output logic                 ev_record,
  output logic                 ev_lost,
  output logic                 ev_unwrap_err,
  output logic                 ev_overrange
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    RELEASE
  } state_t;

  state_t               state;
  logic [3:0]           sequence_count;
  logic                 lost_before;
  logic                 lost;
  logic [31:0]          record_timestamp;
  logic [3:0]           record_sequence;
  logic [4:0]           record_flags;
  logic [NUM_TONES-1:1] record_errors;
  logic [15:0]          record_level;
  logic [31:0]          record_distance;
  logic [95:0]          rec_data;

  assign rec_data = {record_timestamp, record_sequence, 3'd0, 4'(record_errors), record_flags, record_level, record_distance};

  // The word mux sits here, beside the held record, so that only one word's wires run
  // to the FIFO in the host pocket.
  always_comb begin
    case (rec_part)
      2'd1:    rec_word = rec_data[63:32];
      2'd2:    rec_word = rec_data[95:64];
      default: rec_word = rec_data[31:0];
    endcase
  end

  assign ready = (state == IDLE);

  assign lost = ((state == REQUEST) && !rec_ack && !cfg_srst_n) || ((state == REQUEST) && rec_ack && rec_dropped) || (start && (state == IDLE) && !cfg_srst_n);

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      state <= IDLE;
      rec_req <= 1'b0;
      record_timestamp <= 32'd0;
      record_sequence <= 4'd0;
      record_flags <= 5'd0;
      record_errors <= '0;
      record_level <= 16'd0;
      record_distance <= 32'd0;
      sequence_count <= 4'd0;
      lost_before <= 1'b0;
      ev_record <= 1'b0;
      ev_lost <= 1'b0;
      ev_unwrap_err <= 1'b0;
      ev_overrange <= 1'b0;
    end else begin
      ev_record <= 1'b0;
      ev_lost <= lost;
      ev_unwrap_err <= 1'b0;
      ev_overrange <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            record_timestamp <= timestamp;
            record_sequence <= sequence_count;
            record_flags <= {lost_before, short_before, ovr_ref, ovr_meas, dark};
            record_errors <= unwrap_error;
            record_level <= level;
            record_distance <= distance;
            sequence_count <= sequence_count + 4'd1;
            lost_before <= !cfg_srst_n;
            ev_record <= 1'b1;
            ev_unwrap_err <= |unwrap_error;
            ev_overrange <= ovr_meas || ovr_ref;
            if (cfg_srst_n) begin
              rec_req <= 1'b1;
              state <= REQUEST;
            end
          end
        end
        REQUEST: begin
          if (rec_ack || !cfg_srst_n) begin
            rec_req <= 1'b0;
            state <= RELEASE;
          end
          if (lost) begin
            lost_before <= 1'b1;
          end
        end
        default: begin
          if (!rec_ack) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule

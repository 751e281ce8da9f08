// Register block on adc_clk behind the AXI slave.
// A request from cfg_clk is copied in the adc_clk cycle after a cfg_clk edge, and the
// next cycle either answers it (registers) or hands it to a table or capture port and
// waits. The response is held until acknowledged, and a request that outlives a cfg_clk
// reset finishes without one. The control runs on the trunk and opens u_cg_host.

module host_regs #(
  parameter int NUM_TONES = 4
) (
  input  logic                      clk,
  input  logic                      clk_host,
  input  logic                      arst_n,
  input  logic                      srst_n,
  input  logic                      cfg_srst_n,

  input  logic                      host_phase,
  input  logic                      host_req,
  input  logic                      host_req_write,
  input  logic [15:2]               host_req_address,
  input  logic [31:0]               host_req_wdata,
  input  logic [3:0]                host_req_wstrb,
  output logic                      host_busy,
  output logic                      host_resp,
  output logic                      host_resp_error,
  output logic [31:0]               host_resp_rdata,
  input  logic                      host_resp_ack,
  output logic                      host_gate_en,

  output logic                      set_run,
  output logic                      set_sync_mode,
  output logic                      set_dark,
  output logic                      set_dc_freeze,
  output logic                      set_leak_clear,
  output logic [13:0]               set_win_len,
  output logic [4:0]                set_dc_shift,
  output logic [10:0]               set_ovr_thresh,
  output logic [3:0]                set_lms_mu,
  output logic [15:0]               set_range_thresh,
  output logic [15:0]               set_resid_thresh,
  output logic [NUM_TONES*32-1:0]   set_ftw,
  output logic [NUM_TONES*16-1:0]   set_ratio,
  output logic [4:0]                irq_enable,

  input  logic [31:0]               status,
  input  logic [15:0]               lost_count,
  input  logic [15:0]               short_count,
  input  logic [31:0]               record_count,
  output logic [4:0]                status_clear,
  output logic                      lost_count_clear,
  output logic                      short_count_clear,
  output logic                      record_count_clear,

  input  logic [NUM_TONES*24-1:0]   leak_i,
  input  logic [NUM_TONES*24-1:0]   leak_q,

  output logic                      tbl_req,
  output logic                      tbl_we,
  output logic [2:0]                tbl_tone,
  output logic [8:0]                tbl_addr,
  output logic [31:0]               tbl_wdata,
  output logic [3:0]                tbl_wmask,
  input  logic                      tbl_ack,
  input  logic [31:0]               tbl_rdata,

  input  logic                      capture_busy,
  input  logic [2:0]                capture_tone,
  input  logic [8:0]                capture_count,
  output logic                      capture_control_write,
  output logic                      capture_control_arm,
  output logic [2:0]                capture_control_tone,
  output logic                      capture_read_req,
  output logic                      capture_read_buffer,
  output logic [7:0]                capture_read_address,
  input  logic                      capture_read_ack,
  input  logic [31:0]               capture_read_data
);

  localparam logic [31:0] ID_VALUE = {16'hB0AD, 8'h04, 8'(NUM_TONES)};

  localparam logic [5:0] WORD_ID = 6'd0;
  localparam logic [5:0] WORD_CTRL = 6'd1;
  localparam logic [5:0] WORD_WIN_LEN = 6'd2;
  localparam logic [5:0] WORD_DC_SHIFT = 6'd3;
  localparam logic [5:0] WORD_OVR_THRESH = 6'd4;
  localparam logic [5:0] WORD_LMS_MU = 6'd5;
  localparam logic [5:0] WORD_RANGE_THRESH = 6'd6;
  localparam logic [5:0] WORD_RESID_THRESH = 6'd7;
  localparam logic [5:0] WORD_FTW = 6'd8;
  localparam logic [5:0] WORD_RATIO = 6'd16;
  localparam logic [5:0] WORD_CAPTURE = 6'd24;
  localparam logic [5:0] WORD_CAPTURE_COUNT = 6'd25;
  localparam logic [5:0] WORD_STATUS = 6'd28;
  localparam logic [5:0] WORD_IRQ_ENABLE = 6'd29;
  localparam logic [5:0] WORD_LOST_COUNT = 6'd30;
  localparam logic [5:0] WORD_SHORT_COUNT = 6'd31;
  localparam logic [5:0] WORD_RECORD_COUNT = 6'd32;
  localparam logic [5:0] WORD_LEAK = 6'd40;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_ACCESS,
    STATE_TABLE,
    STATE_CAPTURE,
    STATE_RESPOND
  } state_t;

  state_t state;
  logic phase_seen;
  logic orphan;
  logic take;

  logic        command_write;
  logic [15:2] command_address;
  logic [31:0] command_wdata;
  logic [3:0]  command_wstrb;

  logic [5:0]  word;
  logic [4:0]  block;
  logic        register_space;
  logic        table_space;
  logic        capture_space;
  logic [31:0] byte_mask;
  logic [31:0] register_rdata;
  logic        register_hit;
  logic        register_writable;
  logic [31:0] merged;
  logic [13:0] win_len_clamped;
  logic [4:0]  dc_shift_clamped;
  logic        access;
  logic        access_error;
  logic        register_write;
  logic        abandon;

  logic [4:0]  control;
  logic [15:0] ratio [1:NUM_TONES-1];

  // cfg_clk phase
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      phase_seen <= 1'b0;
    end else begin
      phase_seen <= host_phase;
    end
  end

  assign take = (state == STATE_IDLE) && host_req && (host_phase != phase_seen) && cfg_srst_n;

  // request copy
  always_ff @(posedge clk) begin
    if (take) begin
      command_write <= host_req_write;
      command_address <= host_req_address;
      command_wdata <= host_req_wdata;
      command_wstrb <= host_req_wstrb;
    end
  end

  // decode
  assign word = command_address[7:2];

  assign block = command_address[15:11];

  assign register_space = command_address[15:8] == 8'h00;

  assign table_space = (block >= 5'd4) && (block < 5'(4 + NUM_TONES));

  assign capture_space = block == 5'b10000;

  assign byte_mask = {{8{command_wstrb[3]}}, {8{command_wstrb[2]}},
                      {8{command_wstrb[1]}}, {8{command_wstrb[0]}}};

  // register read
  always_comb begin
    register_rdata = 32'd0;
    register_hit = 1'b1;
    register_writable = 1'b1;
    case (word)
      WORD_ID: begin
        register_rdata = ID_VALUE;
        register_writable = 1'b0;
      end
      WORD_CTRL: register_rdata[4:0] = control;
      WORD_WIN_LEN: register_rdata[13:0] = set_win_len;
      WORD_DC_SHIFT: register_rdata[4:0] = set_dc_shift;
      WORD_OVR_THRESH: register_rdata[10:0] = set_ovr_thresh;
      WORD_LMS_MU: register_rdata[3:0] = set_lms_mu;
      WORD_RANGE_THRESH: register_rdata[15:0] = set_range_thresh;
      WORD_RESID_THRESH: register_rdata[15:0] = set_resid_thresh;
      WORD_CAPTURE: register_rdata[10:0] = {capture_tone, 7'd0, capture_busy};
      WORD_CAPTURE_COUNT: begin
        register_rdata[8:0] = capture_count;
        register_writable = 1'b0;
      end
      WORD_STATUS: register_rdata = status;
      WORD_IRQ_ENABLE: register_rdata[4:0] = irq_enable;
      WORD_LOST_COUNT: register_rdata[15:0] = lost_count;
      WORD_SHORT_COUNT: register_rdata[15:0] = short_count;
      WORD_RECORD_COUNT: register_rdata = record_count;
      default: begin
        register_hit = 1'b0;
        register_writable = 1'b0;
      end
    endcase
    for (int t = 0; t < NUM_TONES; t++) begin
      if (word == WORD_FTW + 6'(t)) begin
        register_rdata = set_ftw[t*32 +: 32];
        register_hit = 1'b1;
        register_writable = 1'b1;
      end
      if ((t > 0) && (word == WORD_RATIO + 6'(t))) begin
        register_rdata = {16'd0, set_ratio[t*16 +: 16]};
        register_hit = 1'b1;
        register_writable = 1'b1;
      end
      if (word == WORD_LEAK + 6'(2 * t)) begin
        register_rdata = {{8{leak_i[t*24+23]}}, leak_i[t*24 +: 24]};
        register_hit = 1'b1;
        register_writable = 1'b0;
      end
      if (word == WORD_LEAK + 6'(2 * t + 1)) begin
        register_rdata = {{8{leak_q[t*24+23]}}, leak_q[t*24 +: 24]};
        register_hit = 1'b1;
        register_writable = 1'b0;
      end
    end
  end

  assign merged = (register_rdata & ~byte_mask) | (command_wdata & byte_mask);

  // clamps of the written fields
  always_comb begin
    if (merged[13:0] < 14'd1024) begin
      win_len_clamped = 14'd1024;
    end else if (merged[13:0] > 14'd8192) begin
      win_len_clamped = 14'd8192;
    end else begin
      win_len_clamped = merged[13:0];
    end

    if (merged[4:0] < 5'd8) begin
      dc_shift_clamped = 5'd8;
    end else if (merged[4:0] > 5'd16) begin
      dc_shift_clamped = 5'd16;
    end else begin
      dc_shift_clamped = merged[4:0];
    end
  end

  // access outcome
  always_comb begin
    if (register_space) begin
      access_error = !register_hit || (command_write && !register_writable);
    end else if (table_space) begin
      access_error = 1'b0;
    end else if (capture_space) begin
      access_error = command_write || capture_busy;
    end else begin
      access_error = 1'b1;
    end
  end

  assign access = state == STATE_ACCESS;

  assign register_write = access && command_write && register_space && register_writable;

  // control sequence
  assign abandon = orphan || !cfg_srst_n;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      state <= STATE_IDLE;
      orphan <= 1'b0;
      tbl_req <= 1'b0;
      capture_read_req <= 1'b0;
      host_resp <= 1'b0;
      host_resp_error <= 1'b0;
      host_resp_rdata <= 32'd0;
    end else begin
      if (take) begin
        orphan <= 1'b0;
      end else if (!cfg_srst_n && (state != STATE_IDLE)) begin
        orphan <= 1'b1;
      end

      case (state)
        STATE_IDLE: begin
          if (take) begin
            state <= STATE_ACCESS;
          end
        end
        STATE_ACCESS: begin
          if (table_space) begin
            state <= STATE_TABLE;
            tbl_req <= 1'b1;
          end else if (capture_space && !access_error) begin
            state <= STATE_CAPTURE;
            capture_read_req <= 1'b1;
          end else begin
            state <= STATE_RESPOND;
            host_resp <= !abandon;
            host_resp_error <= access_error;
            host_resp_rdata <= (access_error || command_write) ? 32'd0 : register_rdata;
          end
        end
        STATE_TABLE: begin
          if (tbl_ack) begin
            state <= STATE_RESPOND;
            tbl_req <= 1'b0;
            host_resp <= !abandon;
            host_resp_error <= 1'b0;
            host_resp_rdata <= command_write ? 32'd0 : tbl_rdata;
          end
        end
        STATE_CAPTURE: begin
          if (capture_read_ack) begin
            state <= STATE_RESPOND;
            capture_read_req <= 1'b0;
            host_resp <= !abandon;
            host_resp_error <= 1'b0;
            host_resp_rdata <= capture_read_data;
          end
        end
        default: begin
          if (host_resp_ack || !host_resp || !cfg_srst_n) begin
            state <= STATE_IDLE;
            host_resp <= 1'b0;
          end
        end
      endcase
    end
  end

  assign host_busy = state != STATE_IDLE;

  assign host_gate_en = take || (state != STATE_IDLE);

  // configuration registers
  always_ff @(posedge clk_host or negedge arst_n) begin
    if (!arst_n) begin
      control <= 5'd0;
      set_win_len <= 14'd1024;
      set_dc_shift <= 5'd12;
      set_ovr_thresh <= 11'd2040;
      set_lms_mu <= 4'd4;
      set_range_thresh <= 16'h4000;
      set_resid_thresh <= 16'h2000;
      set_ftw <= '0;
      irq_enable <= 5'd0;
    end else if (register_write) begin
      case (word)
        WORD_CTRL: control <= merged[4:0];
        WORD_WIN_LEN: set_win_len <= win_len_clamped;
        WORD_DC_SHIFT: set_dc_shift <= dc_shift_clamped;
        WORD_OVR_THRESH: set_ovr_thresh <= merged[10:0];
        WORD_LMS_MU: set_lms_mu <= merged[3:0];
        WORD_RANGE_THRESH: set_range_thresh <= merged[15:0];
        WORD_RESID_THRESH: set_resid_thresh <= merged[15:0];
        WORD_IRQ_ENABLE: irq_enable <= merged[4:0];
        default: ;
      endcase
      for (int t = 0; t < NUM_TONES; t++) begin
        if (word == WORD_FTW + 6'(t)) begin
          set_ftw[t*32 +: 32] <= merged;
        end
      end
    end
  end

  // ratios, tone 1 upwards
  always_ff @(posedge clk_host or negedge arst_n) begin
    if (!arst_n) begin
      for (int t = 1; t < NUM_TONES; t++) begin
        ratio[t] <= 16'h0100;
      end
    end else if (register_write) begin
      for (int t = 1; t < NUM_TONES; t++) begin
        if (word == WORD_RATIO + 6'(t)) begin
          ratio[t] <= merged[15:0];
        end
      end
    end
  end

  always_comb begin
    set_ratio = '0;
    for (int t = 1; t < NUM_TONES; t++) begin
      set_ratio[t*16 +: 16] = ratio[t];
    end
  end

  assign set_run = control[0];

  assign set_sync_mode = control[1];

  assign set_dark = control[2];

  assign set_dc_freeze = control[3];

  assign set_leak_clear = control[4];

  // status and counter writes
  assign status_clear = (register_write && (word == WORD_STATUS)) ? (command_wdata[4:0] & byte_mask[4:0]) : 5'd0;

  assign lost_count_clear = register_write && (word == WORD_LOST_COUNT);

  assign short_count_clear = register_write && (word == WORD_SHORT_COUNT);

  assign record_count_clear = register_write && (word == WORD_RECORD_COUNT);

  // capture control
  assign capture_control_write = register_write && (word == WORD_CAPTURE);

  assign capture_control_arm = merged[0];

  assign capture_control_tone = merged[10:8];

  assign capture_read_buffer = command_address[10];

  assign capture_read_address = command_address[9:2];

  // table port fields
  assign tbl_we = command_write;

  assign tbl_tone = 3'(block - 5'd4);

  assign tbl_addr = command_address[10:2];

  assign tbl_wdata = command_wdata;

  assign tbl_wmask = command_wstrb;

endmodule

--- a/rtl/capture_ctrl.sv
+++ b/rtl/capture_ctrl.sv
@@ -58,7 +58,7 @@
   logic pending_stale;
   logic read_issue;
 
-  // firmware control, TONE taken only while no capture runs
+  // firmware control, TONE taken only by the write that starts a capture
   assign capture_start = capture_control_write && capture_control_arm && !cap_armed;
 
   assign capture_stop = capture_control_write && !capture_control_arm && cap_armed;
@@ -86,7 +86,7 @@
       capture_count <= 9'd0;
       capture_done <= 1'b0;
     end else begin
-      if (capture_control_write && !cap_armed) begin
+      if (capture_start) begin
         cap_tone <= capture_control_tone;
       end
 
--- a/rtl/host_regs.sv
+++ b/rtl/host_regs.sv
@@ -75,7 +75,7 @@
   input  logic [31:0]               capture_read_data
 );
 
-  localparam logic [31:0] ID_VALUE = {16'hB0AD, 8'h01, 8'(NUM_TONES)};
+  localparam logic [31:0] ID_VALUE = {16'hB0AD, 8'h02, 8'(NUM_TONES)};
 
   localparam logic [5:0] WORD_ID = 6'd0;
   localparam logic [5:0] WORD_CTRL = 6'd1;

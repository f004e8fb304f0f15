--- a/rtl/hmp_config.sv
+++ b/rtl/hmp_config.sv
@@ -5,7 +5,7 @@
   input  logic                                  reset_n,
 
   input  logic                                  request,
-  input  logic [ROWS_CODE_W-1:0]                shadow,
+  input  logic [SHADOW_W-1:0]                   shadow,
   output logic                                  ack,
   output logic [15:0]                           status_frames,
   output logic [QUARTERS-1:0]                   status_sof_err,
@@ -31,6 +31,8 @@
   logic [QUARTERS-1:0] frame_start;
   logic [15:0] frames;
   logic [QUARTERS-1:0] sof_err;
+  logic capture;
+  logic sof_clear;
 
   // the request synchronizer is never cleared, so that a core reset cannot hide a
   // request that is still high
@@ -50,7 +52,7 @@
       rows_code <= ROWS_CODE_RESET;
     end else if (copy) begin
       ack <= 1'b1;
-      rows_code <= shadow;
+      rows_code <= shadow[ROWS_CODE_W-1:0];
     end else if (!request_sync) begin
       ack <= 1'b0;
     end
@@ -60,8 +62,11 @@
   // the capture and its flag have no reset, because a core reset clears the acknowledge
   // and the copy after release must not rewrite a status that the ring may still be
   // loading for the same request
+  assign capture = reset_n & copy & ~status_held;
+  assign sof_clear = capture & shadow[SOF_CLEAR_BIT];
+
   always_ff @(posedge clk) begin
-    if (reset_n && copy && !status_held) begin
+    if (capture) begin
       status_frames <= frames;
       status_sof_err <= sof_err;
     end
@@ -119,7 +124,8 @@
       if (pd_valid && pd_ready && pd_eof) begin
         frames <= frames + 16'd1;
       end
-      sof_err <= sof_err | stat_sof_err;
+      // an error reported in the clearing cycle still sets its flag
+      sof_err <= (sof_err & ~{QUARTERS{sof_clear}}) | stat_sof_err;
     end
   end
 
--- a/rtl/hmp_pkg.sv
+++ b/rtl/hmp_pkg.sv
@@ -38,5 +38,7 @@
   localparam int RING_W = 32;
   localparam int ROWS_CODE_W = 5;
   localparam logic [ROWS_CODE_W-1:0] ROWS_CODE_RESET = 5'd31;
+  localparam int SHADOW_W = ROWS_CODE_W + 1;
+  localparam int SOF_CLEAR_BIT = 5;
 
 endpackage
--- a/rtl/hmp_ring.sv
+++ b/rtl/hmp_ring.sv
@@ -9,7 +9,7 @@
   output logic                   cfg_out,
 
   output logic                   request,
-  output logic [ROWS_CODE_W-1:0] shadow,
+  output logic [SHADOW_W-1:0]    shadow,
   input  logic                   ack,
   input  logic [15:0]            status_frames,
   input  logic [QUARTERS-1:0]    status_sof_err
@@ -65,7 +65,7 @@
   // shadow keeps its value through a ring reset
   always_ff @(posedge ring_clk) begin
     if (update) begin
-      shadow <= ring[ROWS_CODE_W-1:0];
+      shadow <= ring[SHADOW_W-1:0];
     end
   end
 
--- a/rtl/hmp_top.sv
+++ b/rtl/hmp_top.sv
@@ -107,7 +107,7 @@
   logic [QUARTERS-1:0] stat_frame;
   logic [QUARTERS-1:0] stat_sof_err;
   logic ring_request;
-  logic [ROWS_CODE_W-1:0] ring_shadow;
+  logic [SHADOW_W-1:0] ring_shadow;
   logic core_ack;
   logic [15:0] status_frames;
   logic [QUARTERS-1:0] status_sof_err;

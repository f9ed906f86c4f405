--- a/rtl/hog.sv
+++ b/rtl/hog.sv
@@ -65,4 +65,5 @@
   logic [27:0] cfg_thresh0;
   logic [27:0] cfg_thresh1;
+  logic [1:0]  cfg_template_off;
   logic        eng_idle;
   logic        det_empty;
@@ -159,4 +160,5 @@
     .cfg_thresh0     (cfg_thresh0),
     .cfg_thresh1     (cfg_thresh1),
+    .cfg_template_off (cfg_template_off),
     .wcpu_req        (wcpu_req),
     .wcpu_write      (wcpu_write),
@@ -520,4 +522,5 @@
     .thresh0       (cfg_thresh0),
     .thresh1       (cfg_thresh1),
+    .template_off  (cfg_template_off),
     .busy          (det_busy),
     .empty         (det_empty),
--- a/rtl/hog_detect.sv
+++ b/rtl/hog_detect.sv
@@ -22,4 +22,5 @@
   input  logic [27:0]                   thresh0,
   input  logic [27:0]                   thresh1,
+  input  logic [1:0]                    template_off,    // bit t turns off template t's records
   output logic                          busy,            // results not yet taken
   output logic                          empty,
@@ -60,5 +61,5 @@
 
   assign threshold = scan_template ? thresh1 : thresh0;
-  assign hit = (scan_column < scan_columns) && (signed'(score) >= signed'(threshold));
+  assign hit = (scan_column < scan_columns) && (signed'(score) >= signed'(threshold)) && !template_off[scan_template];
   assign scan_step = busy && (!det_valid || det_ready);
   assign scan_end = (scan_column == 3'(NUM_COLUMNS - 1)) && scan_template;
--- a/rtl/hog_regs.sv
+++ b/rtl/hog_regs.sv
@@ -28,4 +28,5 @@
   output logic [27:0] cfg_thresh0,
   output logic [27:0] cfg_thresh1,
+  output logic [1:0]  cfg_template_off,
 
   // WEIGHT MEMORY
@@ -70,4 +71,5 @@
   logic       weight_answer_q;  // that access still has a requester
   logic       enable_q;
+  logic [1:0] template_off_q;
   logic       drain_q;
   logic       busy;
@@ -100,5 +102,8 @@
     case (index)
       ADDR_ID[5:2]: read_data = ID_VALUE;
-      ADDR_CTRL[5:2]: read_data[0] = enable_q;
+      ADDR_CTRL[5:2]: begin
+        read_data[0] = enable_q;
+        read_data[2:1] = template_off_q;
+      end
       ADDR_STATUS[5:2]: begin
         read_data[ST_BUSY] = busy;
@@ -225,4 +230,5 @@
 
   assign enable_next = write_ctrl ? hold_wdata[0] : enable_q;
+  assign cfg_template_off = template_off_q;
 
   // The engine's idle flags are sampled only after ctl_run has been low for two cycles,
@@ -231,4 +237,5 @@
     if (!rst_n) begin
       enable_q <= 1'b0;
+      template_off_q <= 2'b00;
       drain_q <= 1'b0;
       settle_q <= 2'd0;
@@ -237,4 +244,5 @@
     end else begin
       enable_q <= enable_next;
+      if (write_ctrl) template_off_q <= hold_wdata[2:1];
       ctl_clear <= 1'b0;
 

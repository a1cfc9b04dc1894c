diff -ruN a/rtl/pqi.sv b/rtl/pqi.sv
--- a/rtl/pqi.sv	2026-12-26 13:38:14.597750135 +0000
+++ b/rtl/pqi.sv	2026-12-26 13:38:14.606019601 +0000
@@ -73,6 +73,7 @@
   logic [3*WEIGHT_W-1:0]   cfg_weights;
   logic [SCORE_W-1:0]      cfg_thresh_low;
   logic [SCORE_W-1:0]      cfg_thresh_high;
+  logic [7:0]              cfg_min_area;
   logic                    commit_ready;
   logic                    commit_resize;
   logic                    commit_take;
@@ -227,6 +228,7 @@
   logic [SCORE_W-1:0]      sc_score;
   logic                    sc_weak;
   logic                    sc_strong;
+  logic                    sc_new_epoch;
 
   pqi_score u_score (
     .clk             (clk),
@@ -250,7 +252,8 @@
     .sc_frame        (sc_frame),
     .sc_score        (sc_score),
     .sc_weak         (sc_weak),
-    .sc_strong       (sc_strong)
+    .sc_strong       (sc_strong),
+    .sc_new_epoch    (sc_new_epoch)
   );
 
   // Blob extractor
@@ -270,6 +273,8 @@
     .sc_score         (sc_score),
     .sc_weak          (sc_weak),
     .sc_strong        (sc_strong),
+    .sc_new_epoch     (sc_new_epoch),
+    .cfg_min_area     (cfg_min_area),
     .push_valid       (push_valid),
     .push_ready       (push_ready),
     .fifo_full        (fifo_full),
@@ -333,6 +338,7 @@
     .cfg_weights      (cfg_weights),
     .cfg_thresh_low   (cfg_thresh_low),
     .cfg_thresh_high  (cfg_thresh_high),
+    .cfg_min_area     (cfg_min_area),
     .commit_ready     (commit_ready),
     .commit_resize    (commit_resize),
     .commit_take      (commit_take),
diff -ruN a/rtl/pqi_blob.sv b/rtl/pqi_blob.sv
--- a/rtl/pqi_blob.sv	2026-12-26 13:38:14.597868346 +0000
+++ b/rtl/pqi_blob.sv	2026-12-26 13:38:14.606302612 +0000
@@ -1,8 +1,9 @@
 // Blob extractor. Runs of weak pixels are built and labelled in the pixel
 // stream, their features are summed per label in the feature table, and a
-// blob that no run of the next row reaches is closed and, if strong, sent to
-// the record FIFO. Labels that merge are joined in an alias table at once and
-// their table entries are folded later in free table slots.
+// blob that no run of the next row reaches is closed and, if strong and at
+// least MIN_AREA pixels large, sent to the record FIFO. Labels that merge are
+// joined in an alias table at once and their table entries are folded later
+// in free table slots.
 module pqi_blob
   import pqi_pkg::*;
 (
@@ -16,6 +17,8 @@
   input  logic [SCORE_W-1:0]   sc_score,
   input  logic                 sc_weak,
   input  logic                 sc_strong,
+  input  logic                 sc_new_epoch,
+  input  logic [7:0]           cfg_min_area,
   output logic                 push_valid,
   input  logic                 push_ready,
   input  logic                 fifo_full,
@@ -72,6 +75,33 @@
   logic                 free_valid;
   logic [LABEL_W-1:0]   free_label;
 
+  // MIN_AREA of the newest frame and of the one before it. A blob of an
+  // earlier frame can close after the next frame has started, and it must
+  // keep its own frame's value. Choosing by newest frame rather than by a
+  // stored index never depends on an index that has wrapped.
+  logic [7:0]           min_area_current;
+  logic [7:0]           min_area_previous;
+  logic [FRAME_W-1:0]   newest_frame;
+  logic                 frame_start;
+
+  assign frame_start = sc_valid & (sc_frame != newest_frame);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      min_area_current <= '0;
+      min_area_previous <= '0;
+      newest_frame <= '0;
+    end else begin
+      if (frame_start) begin
+        min_area_previous <= min_area_current;
+        newest_frame <= sc_frame;
+      end
+      if (sc_valid & sc_new_epoch) begin
+        min_area_current <= cfg_min_area;
+      end
+    end
+  end
+
   pqi_blob_runs #(.SUM_W(SUM_W)) u_runs (
     .clk             (clk),
     .rst_n           (rst_n),
@@ -177,6 +207,9 @@
     .close_retry      (close_retry),
     .free_valid       (free_valid),
     .free_label       (free_label),
+    .min_area_current (min_area_current),
+    .min_area_previous(min_area_previous),
+    .newest_frame     (newest_frame),
     .push_valid       (push_valid),
     .push_ready       (push_ready),
     .fifo_full        (fifo_full),
diff -ruN a/rtl/pqi_blob_table.sv b/rtl/pqi_blob_table.sv
--- a/rtl/pqi_blob_table.sv	2026-12-26 13:38:14.598304003 +0000
+++ b/rtl/pqi_blob_table.sv	2026-12-26 13:38:14.756129487 +0000
@@ -36,6 +36,9 @@
   output logic                 free_valid,
   output logic [LABEL_W-1:0]   free_label,
 
+  input  logic [7:0]           min_area_current,
+  input  logic [7:0]           min_area_previous,
+  input  logic [FRAME_W-1:0]   newest_frame,
   output logic                 push_valid,
   input  logic                 push_ready,
   input  logic                 fifo_full,
@@ -308,14 +311,27 @@
     );
   end
 
-  // Close: a strong blob's record waits for the FIFO, a weak one is freed
+  // Close: a reported blob's record waits for the FIFO, any other is freed.
+  // The area is compared with both MIN_AREA copies at once and the frame
+  // match only picks a result, so the decision stays short enough to drive
+  // the record register's load enable in the same cycle.
   logic                 close_now;
+  logic                 close_newest;
+  logic                 close_large_current;
+  logic                 close_large_previous;
+  logic                 close_large;
+  logic                 close_report;
   logic                 close_strong;
   logic                 close_keep;
   logic                 close_again;
 
   assign close_now = s3_valid_q & (s3_op_q == OP_CLOSE);
-  assign close_strong = close_now & merged_q[STRONG] & ~fifo_full;
+  assign close_newest = merged_q[FRAME +: FRAME_W] == newest_frame;
+  assign close_large_current = merged_q[AREA +: 8] >= min_area_current;
+  assign close_large_previous = merged_q[AREA +: 8] >= min_area_previous;
+  assign close_large = (|merged_q[AREA+8 +: AREA_W-8]) | (close_newest ? close_large_current : close_large_previous);
+  assign close_report = merged_q[STRONG] & close_large;
+  assign close_strong = close_now & close_report & ~fifo_full;
   assign close_keep = close_strong & (~push_valid | push_ready);
   assign close_again = close_strong & push_valid & ~push_ready;
 
@@ -328,7 +344,7 @@
     end else begin
       free_valid <= close_now & ~close_again;
       close_retry <= close_again;
-      ev_fifo_overflow <= close_now & merged_q[STRONG] & fifo_full;
+      ev_fifo_overflow <= close_now & close_report & fifo_full;
       if (close_keep) begin
         push_valid <= 1'b1;
       end else if (push_ready) begin
diff -ruN a/rtl/pqi_csr.sv b/rtl/pqi_csr.sv
--- a/rtl/pqi_csr.sv	2026-12-26 13:38:14.598670390 +0000
+++ b/rtl/pqi_csr.sv	2026-12-26 13:38:14.606714854 +0000
@@ -38,6 +38,7 @@
   output logic [3*WEIGHT_W-1:0]            cfg_weights,
   output logic [SCORE_W-1:0]               cfg_thresh_low,
   output logic [SCORE_W-1:0]               cfg_thresh_high,
+  output logic [7:0]                       cfg_min_area,
   output logic                             commit_ready,
   output logic                             commit_resize,
   input  logic                             commit_take,
@@ -55,11 +56,12 @@
   localparam logic [11:0] ADDR_THRESH_LOW = 12'h010;
   localparam logic [11:0] ADDR_THRESH_HIGH = 12'h014;
   localparam logic [11:0] ADDR_WEIGHTS = 12'h018;
+  localparam logic [11:0] ADDR_MIN_AREA = 12'h01C;
   localparam logic [11:0] ADDR_KERNEL = 12'h040;
   localparam logic [11:0] ADDR_COUNTERS = 12'h100;
   localparam logic [11:0] ADDR_COUNTER_CLEAR = 12'h180;
 
-  localparam logic [31:0] ID_VALUE = 32'h5051_4901;
+  localparam logic [31:0] ID_VALUE = 32'h5051_4902;
 
   // Reset values of the settings
   localparam logic [WIDTH_W-1:0] ACTIVE_WIDTH_RESET = WIDTH_W'(4096);
@@ -124,6 +126,7 @@
   logic write_thresh_low;
   logic write_thresh_high;
   logic write_weights;
+  logic write_min_area;
   logic [KERNEL_REGS-1:0] write_kernel;
   logic write_ctrl;
   logic write_status;
@@ -135,6 +138,7 @@
   assign write_thresh_low = write_address == ADDR_THRESH_LOW[11:2];
   assign write_thresh_high = write_address == ADDR_THRESH_HIGH[11:2];
   assign write_weights = write_address == ADDR_WEIGHTS[11:2];
+  assign write_min_area = write_address == ADDR_MIN_AREA[11:2];
 
   for (genvar index = 0; index < KERNEL_REGS; index++) begin : g_write_kernel
     assign write_kernel[index] = write_address == ADDR_KERNEL[11:2] + 10'(index);
@@ -143,7 +147,8 @@
   assign write_ctrl = write_address == ADDR_CTRL[11:2];
   assign write_status = write_address == ADDR_STATUS[11:2];
   assign write_counter_clear = write_address == ADDR_COUNTER_CLEAR[11:2];
-  assign write_staging = write_width | write_thresh_low | write_thresh_high | write_weights | (|write_kernel);
+  assign write_staging = write_width | write_thresh_low | write_thresh_high | write_weights | write_min_area
+                       | (|write_kernel);
 
   // PENDING comes from the clk domain over the synchronous crossing
   assign write_error = !(write_staging || write_ctrl || write_status || write_counter_clear) || (write_staging && pending);
@@ -154,6 +159,7 @@
   logic [SCORE_W-1:0]                   stage_thresh_low;
   logic [SCORE_W-1:0]                   stage_thresh_high;
   logic [3*WEIGHT_W-1:0]                stage_weights;
+  logic [7:0]                           stage_min_area;
   logic [KERNEL_REGS-1:0][COEF_W-1:0]   stage_kernel;
 
   pqi_stage_reg #(
@@ -208,6 +214,19 @@
     .value     (stage_weights)
   );
 
+  pqi_stage_reg #(
+    .WIDTH       (8),
+    .RESET_VALUE ('0)
+  ) u_stage_min_area (
+    .clk       (axil_clk),
+    .rst_n     (rst_axil_n),
+    .test_mode (test_mode),
+    .write     (stage_enable & write_min_area),
+    .strobe    (write_strobe[0]),
+    .data      (write_data[7:0]),
+    .value     (stage_min_area)
+  );
+
   for (genvar index = 0; index < KERNEL_REGS; index++) begin : g_stage_kernel
     pqi_stage_reg #(
       .WIDTH       (COEF_W),
@@ -313,12 +332,14 @@
       cfg_thresh_low <= THRESH_RESET;
       cfg_thresh_high <= THRESH_RESET;
       cfg_weights <= WEIGHTS_RESET;
+      cfg_min_area <= '0;
       cfg_kernel <= KERNEL_RESET;
     end else begin
       cfg_active_width <= stage_active_width;
       cfg_thresh_low <= stage_thresh_low;
       cfg_thresh_high <= stage_thresh_high;
       cfg_weights <= stage_weights;
+      cfg_min_area <= stage_min_area;
       cfg_kernel <= stage_kernel;
     end
   end
@@ -363,6 +384,9 @@
       ADDR_WEIGHTS[11:2]: begin
         read_data[3*WEIGHT_W-1:0] = stage_weights;
       end
+      ADDR_MIN_AREA[11:2]: begin
+        read_data[7:0] = stage_min_area;
+      end
       default: begin
         read_error = 1'b1;
         for (int index = 0; index < KERNEL_REGS; index++) begin
diff -ruN a/rtl/pqi_score.sv b/rtl/pqi_score.sv
--- a/rtl/pqi_score.sv	2026-12-26 13:38:14.599263262 +0000
+++ b/rtl/pqi_score.sv	2026-12-26 13:38:14.606950156 +0000
@@ -28,7 +28,8 @@
   output logic [FRAME_W-1:0]      sc_frame,
   output logic [SCORE_W-1:0]      sc_score,
   output logic                    sc_weak,
-  output logic                    sc_strong
+  output logic                    sc_strong,
+  output logic                    sc_new_epoch
 );
 
   localparam int SQUARE_W = 2 * FILT_W;
@@ -193,8 +194,10 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       sc_valid <= 1'b0;
+      sc_new_epoch <= 1'b0;
     end else begin
       sc_valid <= valid_pipe[DEPTH-1];
+      sc_new_epoch <= reload_pipe[DEPTH-1];
     end
   end
 

diff -ruN a/rtl/pqi_csr.sv b/rtl/pqi_csr.sv
--- a/rtl/pqi_csr.sv	2026-12-26 22:14:01.000000000 +0000
+++ b/rtl/pqi_csr.sv	2026-12-26 22:26:40.138333844 +0000
@@ -5,7 +5,8 @@
 // at a frame start, and in that cycle we copy every staging register into the
 // active bank. The score stage answers with cfg_loaded once it has reloaded,
 // which ends the request and sets STATUS.APPLIED. The seven loss counters also
-// run on clk and are read over the synchronous crossing.
+// run on clk and are read over the synchronous crossing, and FRAME_MARK.MATCH
+// compares the low byte of FRAMES with a mark that software writes.
 module pqi_csr
   import pqi_pkg::*;
 (
@@ -57,6 +58,7 @@
   localparam logic [11:0] ADDR_THRESH_HIGH = 12'h014;
   localparam logic [11:0] ADDR_WEIGHTS = 12'h018;
   localparam logic [11:0] ADDR_MIN_AREA = 12'h01C;
+  localparam logic [11:0] ADDR_FRAME_MARK = 12'h020;
   localparam logic [11:0] ADDR_KERNEL = 12'h040;
   localparam logic [11:0] ADDR_COUNTERS = 12'h100;
   localparam logic [11:0] ADDR_COUNTER_CLEAR = 12'h180;
@@ -64,7 +66,7 @@
   // The ID's upper three bytes; the low byte is the revision, from kept
   // tie cells (pqi_revision)
   localparam logic [23:0] ID_BASE = 24'h5051_49;
-  localparam logic [7:0] REVISION = 8'h02;
+  localparam logic [7:0] REVISION = 8'h03;
 
   // Reset values of the settings
   localparam logic [WIDTH_W-1:0] ACTIVE_WIDTH_RESET = WIDTH_W'(4096);
@@ -137,6 +139,7 @@
   logic write_thresh_high;
   logic write_weights;
   logic write_min_area;
+  logic write_frame_mark;
   logic [KERNEL_REGS-1:0] write_kernel;
   logic write_ctrl;
   logic write_status;
@@ -149,6 +152,7 @@
   assign write_thresh_high = write_address == ADDR_THRESH_HIGH[11:2];
   assign write_weights = write_address == ADDR_WEIGHTS[11:2];
   assign write_min_area = write_address == ADDR_MIN_AREA[11:2];
+  assign write_frame_mark = write_address == ADDR_FRAME_MARK[11:2];
 
   for (genvar index = 0; index < KERNEL_REGS; index++) begin : g_write_kernel
     assign write_kernel[index] = write_address == ADDR_KERNEL[11:2] + 10'(index);
@@ -161,7 +165,8 @@
                        | (|write_kernel);
 
   // PENDING comes from the clk domain over the synchronous crossing
-  assign write_error = !(write_staging || write_ctrl || write_status || write_counter_clear) || (write_staging && pending);
+  assign write_error = !(write_staging || write_ctrl || write_status || write_counter_clear || write_frame_mark)
+                     || (write_staging && pending);
   assign stage_enable = write_fire & ~pending;
 
   // Staging registers
@@ -367,6 +372,24 @@
     );
   end
 
+  // Frame mark
+  // The mark is not a setting of the active bank, so it needs no staging and
+  // takes its byte at once
+  localparam int FRAMES_INDEX = 6;
+
+  logic [7:0] frame_mark;
+  logic       frame_match;
+
+  always_ff @(posedge axil_clk) begin
+    if (!rst_axil_n) begin
+      frame_mark <= '0;
+    end else if (write_fire && write_frame_mark && write_strobe[0]) begin
+      frame_mark <= write_data[7:0];
+    end
+  end
+
+  assign frame_match = counts[FRAMES_INDEX][7:0] == frame_mark;
+
   // Read data
   // Counters and STATUS are clk registers read over the synchronous crossing
   always_comb begin
@@ -397,6 +420,9 @@
       ADDR_MIN_AREA[11:2]: begin
         read_data[7:0] = stage_min_area;
       end
+      ADDR_FRAME_MARK[11:2]: begin
+        read_data[8:0] = {frame_match, frame_mark};
+      end
       default: begin
         read_error = 1'b1;
         for (int index = 0; index < KERNEL_REGS; index++) begin

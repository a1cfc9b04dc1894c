diff -ruN a/rtl/pqi.sv b/rtl/pqi.sv
--- a/rtl/pqi.sv	2026-12-27 04:10:32.836994843 +0000
+++ b/rtl/pqi.sv	2026-12-27 04:10:39.442681969 +0000
@@ -288,17 +288,18 @@
   logic rec_tvalid_q;
 
   pqi_recout u_recout (
-    .clk          (clk),
-    .rst_n        (rst_core_n),
-    .push_valid   (push_valid),
-    .push_ready   (push_ready),
-    .fifo_full    (fifo_full),
-    .push_record  (push_record),
-    .rec_tvalid_q (rec_tvalid_q),
-    .rec_tready   (rec_tready),
-    .rec_tdata    (rec_tdata),
-    .rec_tlast    (rec_tlast),
-    .ev_record    (events[EV_RECORDS])
+    .clk              (clk),
+    .rst_n            (rst_core_n),
+    .push_valid       (push_valid),
+    .push_ready       (push_ready),
+    .fifo_full        (fifo_full),
+    .push_record      (push_record),
+    .ev_fifo_overflow (events[EV_FIFO_OVERFLOW]),
+    .rec_tvalid_q     (rec_tvalid_q),
+    .rec_tready       (rec_tready),
+    .rec_tdata        (rec_tdata),
+    .rec_tlast        (rec_tlast),
+    .ev_record        (events[EV_RECORDS])
   );
 
   assign rec_tvalid = rec_tvalid_q & rst_core_n;
diff -ruN a/rtl/pqi_csr.sv b/rtl/pqi_csr.sv
--- a/rtl/pqi_csr.sv	2026-12-27 04:10:32.837596120 +0000
+++ b/rtl/pqi_csr.sv	2026-12-27 04:10:37.480147267 +0000
@@ -64,7 +64,7 @@
   // The ID's upper three bytes; the low byte is the revision, from kept
   // tie cells (pqi_revision)
   localparam logic [23:0] ID_BASE = 24'h5051_49;
-  localparam logic [7:0] REVISION = 8'h02;
+  localparam logic [7:0] REVISION = 8'h03;
 
   // Reset values of the settings
   localparam logic [WIDTH_W-1:0] ACTIVE_WIDTH_RESET = WIDTH_W'(4096);
diff -ruN a/rtl/pqi_recout.sv b/rtl/pqi_recout.sv
--- a/rtl/pqi_recout.sv	2026-12-27 04:10:32.838032458 +0000
+++ b/rtl/pqi_recout.sv	2026-12-27 04:15:26.102536492 +0000
@@ -2,7 +2,10 @@
 // two words. A four-cycle frame writes one record (beat 0 from the push
 // register at once, beat 1 from a holding register in the next cycle) and
 // reads one record into a two-beat buffer, from which the pin registers load
-// whenever rec_tready (or an empty pin register) allows.
+// whenever rec_tready (or an empty pin register) allows. Beat 1 takes the
+// sequence number and the loss flag on its way into the macro: we count every
+// beat-1 write and every drop of a full FIFO, and a drop sets the flag until
+// the next write.
 module pqi_recout (
   input  logic         clk,
   input  logic         rst_n,
@@ -10,6 +13,7 @@
   output logic         push_ready,
   output logic         fifo_full,
   input  logic [127:0] push_record,
+  input  logic         ev_fifo_overflow,
   output logic         rec_tvalid_q,
   input  logic         rec_tready,
   output logic [63:0]  rec_tdata,
@@ -87,6 +91,20 @@
     end
   end
 
+  // Sequence and loss
+  logic [6:0]           sequence_q;
+  logic                 loss_q;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      sequence_q <= '0;
+      loss_q <= 1'b0;
+    end else if (write_high_q || ev_fifo_overflow) begin
+      sequence_q <= sequence_q + 1'b1;
+      loss_q <= ev_fifo_overflow;
+    end
+  end
+
   // Macro port
   logic                 mem_read;
   logic                 mem_write;
@@ -96,7 +114,7 @@
   assign mem_read = read_start | read_done;
   assign mem_write = accept | write_high_q;
   assign mem_addr = mem_write ? {write_ptr_q, write_high_q} : {read_ptr_q, read_done};
-  assign mem_data = write_high_q ? high_word_q : push_record[63:0];
+  assign mem_data = write_high_q ? {loss_q, sequence_q, high_word_q[55:0]} : push_record[63:0];
 
   pqi_sram_128x64 u_fifo (
     .clk        (clk),
@@ -160,4 +178,9 @@
 
   assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !accept || count_q < (POINTER_W+1)'(RECORDS));
 
+  // A write and a drop in one cycle would count once. They cannot meet, since
+  // both follow from one FIFO count two cycles earlier, a drop needing it full.
+  write_and_drop_apart:
+    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(write_high_q && ev_fifo_overflow));
+
 endmodule

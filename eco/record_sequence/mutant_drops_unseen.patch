diff -ruN a/rtl/pqi.sv b/rtl/pqi.sv
--- a/rtl/pqi.sv	2026-12-27 04:16:43.768988239 +0000
+++ b/rtl/pqi.sv	2026-12-27 04:16:43.771905309 +0000
@@ -294,7 +294,7 @@
     .push_ready       (push_ready),
     .fifo_full        (fifo_full),
     .push_record      (push_record),
-    .ev_fifo_overflow (events[EV_FIFO_OVERFLOW]),
+    .ev_fifo_overflow (1'b0),
     .rec_tvalid_q     (rec_tvalid_q),
     .rec_tready       (rec_tready),
     .rec_tdata        (rec_tdata),

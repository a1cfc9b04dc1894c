diff -ruN a/rtl/pqi_blob_table.sv b/rtl/pqi_blob_table.sv
--- a/rtl/pqi_blob_table.sv	2026-12-27 04:16:43.774851473 +0000
+++ b/rtl/pqi_blob_table.sv	2026-12-27 04:16:43.777868400 +0000
@@ -334,17 +334,16 @@
   assign close_strong = close_now & close_report & ~fifo_full;
   assign close_keep = close_strong & (~push_valid | push_ready);
   assign close_again = close_strong & push_valid & ~push_ready;
+  assign ev_fifo_overflow = close_now & close_report & fifo_full;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       push_valid <= 1'b0;
       free_valid <= 1'b0;
       close_retry <= 1'b0;
-      ev_fifo_overflow <= 1'b0;
     end else begin
       free_valid <= close_now & ~close_again;
       close_retry <= close_again;
-      ev_fifo_overflow <= close_now & close_report & fifo_full;
       if (close_keep) begin
         push_valid <= 1'b1;
       end else if (push_ready) begin

diff -ruN a/tb/pqi_tb.sv b/tb/pqi_tb.sv
--- a/tb/pqi_tb.sv	2026-12-26 22:14:01.000000000 +0000
+++ b/tb/pqi_tb.sv	2026-12-26 23:21:59.349407548 +0000
@@ -1517,10 +1517,11 @@
   //   close128   128 blobs closing on one row, scattered label reuse, 127
   //              merges in one row, the high label picker
   //   commit     frame start at every offset of a register update, strobes,
-  //              APPLIED cleared as a commit completes, MIN_AREA strobes
+  //              APPLIED cleared as a commit completes, MIN_AREA and
+  //              FRAME_MARK strobes, FRAME_MARK written while pending
   //   resets     each reset alone and together, in every handshake cycle,
-  //              commands around the release, test mode, MIN_AREA through
-  //              each reset
+  //              commands around the release, test mode, MIN_AREA and
+  //              FRAME_MARK through each reset
   //   overflow   every counted loss, counter clear, clear meeting an event,
   //              a full record FIFO with blobs below and at MIN_AREA
   //   frames     row 98 of 100, frame edges, frame index wrap, the MIN_AREA
@@ -1536,6 +1537,8 @@
   //   area       blob areas past 2^24 after a preload, also at MIN_AREA 255,
   //              simulator only
   //
+  // Every run ends with FRAME_MARK on the last FRAMES count, then with each
+  // of its bits flipped.
   // The cases are those that the patched model writes beside this copy, or
   // those in the folder that +cases=DIR names.
   initial begin
@@ -1545,7 +1548,7 @@
       test_name = "workload";
     end
     if (!$value$plusargs("cases=%s", case_dir)) begin
-      case_dir = "tests/cases";
+      case_dir = "build/eco/frame_mark/src/tests/cases";
     end
     if ($value$plusargs("seed=%d", seed_arg)) begin
       case_path = $sformatf("%s/%s_%0d.hex", case_dir, test_name, seed_arg);

diff -ruN a/tb/pqi_tb.sv b/tb/pqi_tb.sv
--- a/tb/pqi_tb.sv	2026-12-26 12:24:13.155921553 +0000
+++ b/tb/pqi_tb.sv	2026-12-26 12:58:17.876997594 +0000
@@ -147,6 +147,7 @@
 
   logic [127:0] mem [0:MEM_WORDS-1];
   string  test_name;
+  string  case_dir;
   string  case_path;
   int     seed_arg;
   longint max_cycles;
@@ -1511,33 +1512,45 @@
   //   workload   full 4,096-column lines at 4,500 cycles a line, a few defects
   //   gaps       camera gaps at every offset, reference stalls, ready 0,1,1
   //   blobs      merges, U shapes, label reuse, runs on every other pixel,
-  //              runs reported across a frame change
+  //              runs reported across a frame change, blob areas either side
+  //              of MIN_AREA
   //   close128   128 blobs closing on one row, scattered label reuse, 127
   //              merges in one row, the high label picker
   //   commit     frame start at every offset of a register update, strobes,
-  //              APPLIED cleared as a commit completes
+  //              APPLIED cleared as a commit completes, MIN_AREA strobes
   //   resets     each reset alone and together, in every handshake cycle,
-  //              commands around the release, test mode
-  //   overflow   every counted loss, counter clear, clear meeting an event
-  //   frames     row 98 of 100, frame edges, frame index wrap
+  //              commands around the release, test mode, MIN_AREA through
+  //              each reset
+  //   overflow   every counted loss, counter clear, clear meeting an event,
+  //              a full record FIFO with blobs below and at MIN_AREA
+  //   frames     row 98 of 100, frame edges, frame index wrap, the MIN_AREA
+  //              copies over two-row and one-row frames
   //   refalign   late, missing and same-cycle reference pixels, reference
   //              frames shorter and longer than the camera's
   //   shortline  short and long lines, a short first line after reset
-  //   random     random images and settings (+seed=1, +seed=2)
+  //   random     random images and settings (+seed=1, +seed=2), MIN_AREA
+  //              per frame with seed 2
   //   scoresum   blob score sums past 2^32, by run updates and by a fold
   //   rowcount   rows past 65,535 after 65,526 one-pixel lines
   //   clears     a counter clear swept against reads while the counter runs
-  //   area       blob areas past 2^24 after a preload, simulator only
+  //   area       blob areas past 2^24 after a preload, also at MIN_AREA 255,
+  //              simulator only
+  //
+  // The cases are those that the patched model writes beside this copy, or
+  // those in the folder that +cases=DIR names.
   initial begin
     logic [127:0] h;
     verbose = $test$plusargs("verbose");
     if (!$value$plusargs("test=%s", test_name)) begin
       test_name = "workload";
     end
+    if (!$value$plusargs("cases=%s", case_dir)) begin
+      case_dir = "build/eco/min_area/src/tests/cases";
+    end
     if ($value$plusargs("seed=%d", seed_arg)) begin
-      case_path = $sformatf("tests/cases/%s_%0d.hex", test_name, seed_arg);
+      case_path = $sformatf("%s/%s_%0d.hex", case_dir, test_name, seed_arg);
     end else begin
-      case_path = $sformatf("tests/cases/%s.hex", test_name);
+      case_path = $sformatf("%s/%s.hex", case_dir, test_name);
     end
     for (int i = 0; i < MEM_WORDS; i++) begin
       mem[i] = '0;

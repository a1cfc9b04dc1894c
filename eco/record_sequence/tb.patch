diff -ruN a/tb/pqi_tb.sv b/tb/pqi_tb.sv
--- a/tb/pqi_tb.sv	2026-12-27 04:10:32.839098968 +0000
+++ b/tb/pqi_tb.sv	2026-12-27 04:13:34.392227651 +0000
@@ -3,7 +3,8 @@
 // Each run plays three programs from its case file against the block: the
 // camera stream, the reference stream and a control thread for AXI4-Lite,
 // resets and the record ready. The records are compared at the end with the
-// model's as a multiset, and checkers watch every port throughout.
+// model's as a multiset, their SEQUENCE and LOSS along the stream, and
+// checkers watch every port throughout.
 `timescale 1ns / 1ps
 
 module pqi_tb;
@@ -620,6 +621,13 @@
   logic [63:0]  first_beat;
   longint       last_tvalid_cycle;
 
+  // SEQUENCE and LOSS since the last core reset. The end check needs RECORDS
+  // and FIFO_OVERFLOW to have counted from that reset without a clear.
+  bit           sequence_started;
+  int           sequence_last;
+  int           loss_records;
+  bit           sequence_counted = 1'b1;
+
   int           probe_state;
   logic [15:0]  probe_pattern;
   int           probe_length;
@@ -637,10 +645,30 @@
     cycle <= cycle + 1;
   end
 
+  // The first record after a core reset carries 0 without LOSS, and a
+  // record without LOSS follows its predecessor by one
+  function automatic void sequence_record(logic [7:0] field);
+    int number;
+    number = int'(field[6:0]);
+    if ($isunknown(field)) begin
+      fail($sformatf("record with unknown SEQUENCE and LOSS: %b", field));
+    end else if (!sequence_started && field != 8'h00) begin
+      fail($sformatf("first record after the core reset carries SEQUENCE %0d, LOSS %b", number, field[7]));
+    end else if (sequence_started && !field[7] && number != (sequence_last + 1) % 128) begin
+      fail($sformatf("record without LOSS carries SEQUENCE %0d after %0d", number, sequence_last));
+    end
+    loss_records += int'(field[7] === 1'b1);
+    sequence_last = number;
+    sequence_started = 1'b1;
+  endfunction
+
   function automatic void sink_step();
     if (test_mode ? !rst_n : !core_sync_out) begin
       have_first_beat = 1'b0;
       got_since_clear = 0;
+      sequence_started = 1'b0;
+      loss_records = 0;
+      sequence_counted = 1'b1;
     end
     if (rec_tvalid) begin
       last_tvalid_cycle = cycle;
@@ -685,6 +713,7 @@
         if (got_count < MAX_RECORDS) begin
           got[got_count] = {rec_tdata, first_beat};
         end
+        sequence_record(rec_tdata[63:56]);
         got_count++;
         got_since_clear++;
         have_first_beat = 1'b0;
@@ -1145,6 +1174,45 @@
     end
   endtask
 
+  // A clear of RECORDS or FIFO_OVERFLOW ends the sequence check until the
+  // next core reset
+  function automatic void note_clear(logic [11:0] addr, logic [31:0] data, logic [3:0] strb);
+    if (addr == 12'h180 && strb[0] && (data[4] || data[5])) begin
+      sequence_counted = 1'b0;
+    end
+  endfunction
+
+  // The next SEQUENCE equals RECORDS + FIFO_OVERFLOW modulo 128 once the
+  // FIFO has drained. The check takes the last record's SEQUENCE plus one
+  // as the next, which holds only if no reported blob was dropped after it,
+  // so a case places it behind a written record or with no drop since the
+  // reset. With loss_wanted at 0 or above, exactly that many records since
+  // the core reset must carry LOSS.
+  task automatic sequence_check(input int loss_wanted);
+    logic [31:0] overflow_count;
+    logic [31:0] record_count;
+    logic [1:0] resp;
+    bit aborted_overflow;
+    bit aborted_records;
+    int next_sequence;
+    axil_read(12'h110, 0, 0, overflow_count, resp, aborted_overflow);
+    axil_read(12'h114, 0, 0, record_count, resp, aborted_records);
+    next_sequence = sequence_started ? (sequence_last + 1) % 128 : 0;
+    if (aborted_overflow || aborted_records) begin
+      fail("the counter reads of the sequence check were cut by a reset");
+    end else if (sequence_counted && next_sequence != int'((record_count + overflow_count) % 128)) begin
+      fail($sformatf("next SEQUENCE %0d, but RECORDS %0d and FIFO_OVERFLOW %0d give %0d", next_sequence,
+                     record_count, overflow_count, (record_count + overflow_count) % 128));
+    end
+    if (loss_wanted >= 0 && loss_records != loss_wanted) begin
+      fail($sformatf("%0d records with LOSS since the core reset, expected %0d", loss_records, loss_wanted));
+    end
+    if (verbose) begin
+      $display("sequence check: next %0d, RECORDS %0d, FIFO_OVERFLOW %0d, %0d with LOSS%s", next_sequence,
+               record_count, overflow_count, loss_records, sequence_counted ? "" : ", counters cleared");
+    end
+  endtask
+
   function automatic string register_name(logic [11:0] addr);
     return $sformatf("register 0x%03h", addr);
   endfunction
@@ -1184,6 +1252,9 @@
           if (!aborted && addr == 12'h180 && strb[0] && wdata[5] && resp == 2'b00) begin
             got_since_clear = 0;
           end
+          if (!aborted && resp == 2'b00) begin
+            note_clear(addr, wdata, strb);
+          end
         end
         8'h22: begin
           logic [11:0] addr;
@@ -1297,6 +1368,7 @@
         8'h2d: begin
           logic [1:0] read_resp;
           axil_write_and_read(w[119:108], w[107:76], data, resp, read_resp);
+          note_clear(w[119:108], w[107:76], 4'hf);
           if (resp !== 2'b00 || read_resp !== 2'b00) begin
             fail("a write and a read offered together were not both answered OKAY");
           end
@@ -1319,9 +1391,14 @@
         8'h30: begin
           command_around_reset(w[119:108], w[107:76], int'(w[75:60]), int'(w[59:44]),
                                int'(w[43:28]), w[26]);
+          note_clear(w[119:108], w[107:76], 4'hf);
         end
         8'h32: begin
           clear_against_reads(w[6:0], w[19:8], int'(w[27:20]));
+          note_clear(12'h180, 32'(w[6:0]), 4'h1);
+        end
+        8'h33: begin
+          sequence_check(int'(w[15:0]));
         end
         8'h31: begin
           if (w[1]) begin
@@ -1363,7 +1440,9 @@
     end
   endtask
 
-  // Final comparison of the records with the model's multiset
+  // Final comparison of the records with the model's multiset. Bits 63:56
+  // of beat 1 (SEQUENCE and LOSS) are left out: the model does not fix the
+  // order of records, and they are checked along the stream instead.
   function automatic string record_text(logic [127:0] r);
     return $sformatf("frame %0d cols %0d-%0d rows %0d-%0d score %0d area %0d",
                      r[63:56], r[11:0], r[23:12], r[39:24], r[55:40], r[95:64], r[119:96]);
@@ -1424,9 +1503,6 @@
     for (int k = 0; k < got_count && k < MAX_RECORDS; k++) begin
       bit matched;
       matched = 1'b0;
-      if (got[k][127:120] != 0) begin
-        fail($sformatf("record with nonzero bits 63:56 in beat 1: %h", got[k]));
-      end
       for (int i = 0; i < exp_count && !matched; i++) begin
         logic [127:0] e;
         int tag;
@@ -1535,7 +1611,11 @@
   //   clears     a counter clear swept against reads while the counter runs
   //   area       blob areas past 2^24 after a preload, also at MIN_AREA 255,
   //              simulator only
+  //   sequence   128 records dropped in one stop of the stream, then LOSS
+  //              with no gap in SEQUENCE; 5 dropped, then LOSS and a gap;
+  //              a core reset while records wait and LOSS is pending
   //
+  // Every run ends with the sequence check against the counters.
   // The cases are those that the patched model writes beside this copy, or
   // those in the folder that +cases=DIR names.
   initial begin
@@ -1545,7 +1625,7 @@
       test_name = "workload";
     end
     if (!$value$plusargs("cases=%s", case_dir)) begin
-      case_dir = "tests/cases";
+      case_dir = "build/eco/record_sequence/src/tests/cases";
     end
     if ($value$plusargs("seed=%d", seed_arg)) begin
       case_path = $sformatf("%s/%s_%0d.hex", case_dir, test_name, seed_arg);
@@ -1587,6 +1667,7 @@
     repeat (4) @(negedge clk);
     started = 1'b1;
     control_program();
+    sequence_check(-1);
     finished = 1'b1;
     finish_run();
     $finish;

diff -ruN a/model/cases.py b/model/cases.py
--- a/model/cases.py	2026-12-27 04:10:32.839314642 +0000
+++ b/model/cases.py	2026-12-27 04:11:47.551091092 +0000
@@ -24,7 +24,7 @@
 CTL_WRITE, CTL_READ, CTL_POLL, CTL_WAITCAM, CTL_MARK, CTL_DELAY = 0x21, 0x22, 0x23, 0x24, 0x25, 0x26
 CTL_RESET, CTL_TREADY, CTL_WAITREC, CTL_WAITRST, CTL_PROBE, CTL_WAITIDLE = 0x27, 0x28, 0x29, 0x2A, 0x2B, 0x2C
 CTL_SIMUL, CTL_FIGURE, CTL_TESTMODE, CTL_COMMAND, CTL_SWEEPEND = 0x2D, 0x2E, 0x2F, 0x30, 0x31
-CTL_CLEARREAD = 0x32
+CTL_CLEARREAD, CTL_SEQUENCE = 0x32, 0x33
 
 # Test-mode steps
 TEST_ENTER, TEST_CORE_PULSE, TEST_AXIL_PULSE, TEST_LEAVE = 0, 1, 2, 3
@@ -248,6 +248,10 @@
         self.ctl_ops.append(dict(op=CTL_CLEARREAD, mask=1 << pm.COUNTER_NAMES.index(counter),
                                  addr=pm.counter_address(counter), read_delay=read_delay))
 
+    def sequence_check(self, loss_records):
+        """The next SEQUENCE against RECORDS + FIFO_OVERFLOW, and the records with LOSS since the core reset."""
+        self.ctl_ops.append(dict(op=CTL_SEQUENCE, loss=loss_records))
+
     def poll(self, addr, value, mask, tries=20000):
         self.ctl_ops.append(dict(op=CTL_POLL, addr=addr, value=value, mask=mask, tries=tries))
 
@@ -515,6 +519,8 @@
         if code == CTL_CLEARREAD:
             return pack((code, 120, 8), (op["mask"], 0, 7), (op["addr"], 8, 12),
                         (op["read_delay"], 20, 8))
+        if code == CTL_SEQUENCE:
+            return pack((code, 120, 8), (op["loss"], 0, 16))
         if code == CTL_POLL:
             return pack((code, 120, 8), (op["addr"], 108, 12), (op["value"], 76, 32),
                         (op["mask"], 44, 32), (op["tries"], 28, 16))
diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py	2026-12-27 04:10:32.839405002 +0000
+++ b/model/make_cases.py	2026-12-27 04:18:11.961819930 +0000
@@ -1048,6 +1048,77 @@
     return c
 
 
+def sequence():
+    c = Case("sequence")
+    width = 256
+    idle = 300
+    c.label_limit = 128
+    c.commit(blob_settings(width))
+    c.applied()
+    # A clean frame takes the commit
+    c.frame(8, width=width)
+    overflow = pm.counter_address("FIFO_OVERFLOW")
+
+    # 193 blobs close while the stream is stopped. The FIFO keeps 64 records
+    # and the output stage one more, so 128 are dropped, and the next record
+    # written carries the last kept SEQUENCE plus one: only LOSS shows the gap.
+    record_stop(c, width, idle, {2: [span(0, 254, STRONG, step=2)], 6: [span(0, 128, STRONG, step=2)]})
+    c.read(overflow, 128)
+    c.set_tready(TREADY_HIGH)
+    c.cam_waits_for_ctl(hold_ref=False)
+    few_records(c, width, idle)
+    sequence_settled(c, 1)
+
+    # 70 blobs: 5 dropped, so the next record has LOSS and skips 5 numbers
+    record_stop(c, width, idle, {3: [span(0, 138, STRONG, step=2)]})
+    c.read(overflow, 133)
+    c.set_tready(TREADY_HIGH)
+    c.cam_waits_for_ctl(hold_ref=False)
+    few_records(c, width, idle)
+    sequence_settled(c, 2)
+
+    # Again 5 dropped, and then a core reset alone while 65 records wait and
+    # LOSS is pending: the first record after it carries 0 without LOSS
+    record_stop(c, width, idle, {3: [span(0, 138, STRONG, step=2)]})
+    c.read(overflow, 138)
+    c.core_reset()
+    c.set_tready(TREADY_HIGH)
+    c.commit()
+    c.applied()
+    few_records(c, width, idle)
+    sequence_settled(c, 0)
+    c.finish()
+    c.expect_records_min = 12
+    return c
+
+
+def record_stop(c, width, idle, defects):
+    """Blobs that close while rec_tready is low, then a clean frame; their records are optional."""
+    c.ctl_waits_for_cam()
+    c.set_tready(TREADY_LOW)
+    c.cam_waits_for_ctl(hold_ref=False)
+    c.frame(12, width=width, idle=idle, defects=defects)
+    c.optional_fseq.add(c.frame_seq)
+    c.frame(6, width=width, idle=idle)
+    c.ctl_waits_for_cam()
+
+
+def few_records(c, width, idle):
+    c.frame(10, width=width, idle=idle, defects={2: [span(20 * k, 20 * k + 2) for k in range(4)]})
+
+
+def sequence_settled(c, loss_records):
+    """The camera waits until the stream has drained, then the sequence check."""
+    c.ctl_waits_for_cam()
+    c.ctl_marker += 1
+    c.cam_ops.append(("wait", c.ctl_marker))
+    c.cam_events.append(pm.Unknown())
+    c.ctl_ops.append(dict(op=CTL_WAITIDLE, cycles=600))
+    c.read(pm.counter_address("RECORDS"), mode=READ_RECEIVED)
+    c.sequence_check(loss_records)
+    c.ctl_ops.append(dict(op=CTL_MARK, marker=c.ctl_marker))
+
+
 def random_case(seed):
     rng = rng_for("random", seed)
     c = Case(f"random_{seed}", seed=seed)
@@ -1134,6 +1205,7 @@
     "rowcount": rowcount,
     "area": area,
     "clears": clears,
+    "sequence": sequence,
     "random_1": lambda: random_case(1),
     "random_2": lambda: random_case(2),
 }
diff -ruN a/model/pqi_model.py b/model/pqi_model.py
--- a/model/pqi_model.py	2026-12-27 04:10:32.839529465 +0000
+++ b/model/pqi_model.py	2026-12-27 04:18:11.961197072 +0000
@@ -36,7 +36,7 @@
 REG_KERNEL = 0x040
 REG_COUNTERS = 0x100
 REG_COUNTER_CLEAR = 0x180
-ID_VALUE = 0x50514902
+ID_VALUE = 0x50514903
 
 COUNTER_NAMES = ("REF_MISSING", "LINE_LENGTH", "RUN_OVERFLOW",
                  "BLOB_OVERFLOW", "FIFO_OVERFLOW", "RECORDS", "FRAMES")
@@ -206,6 +206,9 @@
     return list(zip(starts.tolist(), ends.tolist()))
 
 
+# Beat 1 bits 63:56 (SEQUENCE, LOSS) stay 0 here: they follow the order in
+# which records are written, which the model leaves open, and the testbench
+# checks them along the stream
 def record_word(frame, col_min, col_max, row_first, row_last, score, area):
     beat0 = (col_min & 0xFFF) | (col_max & 0xFFF) << 12 | (row_first & 0xFFFF) << 24 \
         | (row_last & 0xFFFF) << 40 | (frame & 0xFF) << 56

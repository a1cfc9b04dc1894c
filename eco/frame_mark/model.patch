diff -ruN a/model/cases.py b/model/cases.py
--- a/model/cases.py	2026-12-26 22:14:01.000000000 +0000
+++ b/model/cases.py	2026-12-26 23:21:59.348602348 +0000
@@ -73,6 +73,7 @@
         self.ctl_ops = []
         self.defects = []
         self.staging = pm.staging_reset_values()
+        self.frame_mark = 0
         self.commit_state = None
         self.line_id = 0
         self.frame_seq = 0
@@ -219,6 +220,8 @@
             self.staging[addr] = (old & ~mask | data & mask) & self.register_mask(addr)
         if addr == pm.REG_COUNTER_CLEAR and strb & 1 and resp == OKAY:
             self.cam_events.append(CounterClear(data & 0x7F))
+        if addr == pm.REG_FRAME_MARK and strb & 1 and resp == OKAY and check:
+            self.frame_mark = data & 0xFF
 
     @staticmethod
     def register_mask(addr):
@@ -303,23 +306,30 @@
                                  axil_delay=0))
         self.ctl_ops.append(dict(op=CTL_WAITRST))
         self.staging = pm.staging_reset_values()
+        self.frame_mark = 0
 
     def arm_reset(self, core_len=0, axil_len=0, core_delay=0, axil_delay=0):
         self.ctl_ops.append(dict(op=CTL_RESET, core_len=core_len, axil_len=axil_len,
                                  core_delay=core_delay, axil_delay=axil_delay))
         if axil_len:
             self.staging = pm.staging_reset_values()
+            self.frame_mark = 0
 
     def wait_resets(self):
         self.ctl_ops.append(dict(op=CTL_WAITRST))
 
     def read_all_registers(self, core_fresh=True):
-        """Reads every register: ID, commands, status, staging and counters."""
+        """Reads every register: ID, commands, status, staging, frame mark and counters."""
         self.read(pm.REG_ID, pm.ID_VALUE)
         self.read(pm.REG_CTRL, 0)
         self.read(pm.REG_STATUS, 0)
         for addr, value in sorted(self.staging.items()):
             self.read(addr, value)
+        # FRAMES is 0 only while the core is fresh, so MATCH is known only then
+        if core_fresh:
+            self.read(pm.REG_FRAME_MARK, self.frame_mark | (0x100 if self.frame_mark == 0 else 0))
+        else:
+            self.read(pm.REG_FRAME_MARK, self.frame_mark, mask=0xFF)
         for name in pm.COUNTER_NAMES:
             if core_fresh:
                 self.read(pm.counter_address(name), 0)
@@ -407,6 +417,15 @@
                               expect=counters[name] if mode == READ_EXACT else 0,
                               mask=pm.MASK32, resp=OKAY, mode=mode, check=True, r_delay=0,
                               ar_delay=0))
+        # The frame mark on the final FRAMES, then with each bit flipped in turn
+        if self.counter_modes.get("FRAMES", READ_EXACT) == READ_EXACT:
+            frames = counters["FRAMES"] & 0xFF
+            for mark, match in [(frames, 1)] + [(frames ^ 1 << bit, 0) for bit in range(8)]:
+                reads.append(dict(op=CTL_WRITE, addr=pm.REG_FRAME_MARK, data=mark, strb=0x1, resp=OKAY,
+                                  check=True, aw_delay=0, w_delay=0, b_delay=0, amb=0))
+                reads.append(dict(op=CTL_READ, addr=pm.REG_FRAME_MARK, expect=mark | match << 8,
+                                  mask=pm.MASK32, resp=OKAY, mode=READ_EXACT, check=True, r_delay=0,
+                                  ar_delay=0))
         ctl = self.ctl_ops[:self.final_reads_at] + reads
         if self.figure:
             ctl.append(dict(op=CTL_FIGURE))
diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py	2026-12-26 22:14:01.000000000 +0000
+++ b/model/make_cases.py	2026-12-26 23:17:30.426153286 +0000
@@ -372,6 +372,7 @@
     c.applied()
     c.frame(9, width=20, defects=rect(range(2, 3), 10, 12))
     min_area_register(c, final)
+    frame_mark_register(c)
     c.finish(width=20)
     c.expect_records_min = 10
     return c
@@ -400,13 +401,29 @@
     c.read(pm.REG_MIN_AREA, 6)
 
 
+def frame_mark_register(c):
+    """FRAME_MARK takes byte 0 alone, is written while a commit is pending, and MATCH is read-only."""
+    c.write(pm.REG_FRAME_MARK, 0xFFFFFF5A, strb=0b1110)
+    c.read(pm.REG_FRAME_MARK, c.frame_mark, mask=0xFF)
+    c.write(pm.REG_FRAME_MARK, 0xA5A5A55A, strb=0b0001)
+    c.read(pm.REG_FRAME_MARK, 0x5A, mask=0xFF)
+    c.write(pm.REG_FRAME_MARK, 0xFFFFFFC3, aw_delay=2)
+    c.read(pm.REG_FRAME_MARK, 0xC3, mask=0xFFFFFEFF, r_delay=2)
+    c.commit(wait=False)
+    c.write(pm.REG_FRAME_MARK, 0x3C)
+    c.read(pm.REG_FRAME_MARK, 0x3C, mask=0xFF)
+    c.read(pm.REG_STATUS, 1, 1)
+    c.cam_waits_for_ctl()
+    c.applied()
+
+
 def resets():
     c = Case("resets")
     width = 16
     # Every staging register away from its reset value, so every reset shows
     settings = blob_settings(width, kernel=SMOOTH)
     c.read_all_registers()
-    for addr in (0x020, 0x03C, 0x07C, 0x0FC, 0x11C, 0x17C, 0x184, 0xFFC):
+    for addr in (0x024, 0x03C, 0x07C, 0x0FC, 0x11C, 0x17C, 0x184, 0xFFC):
         c.read(addr, 0, resp=SLVERR)
     for addr in (pm.REG_ID, pm.counter_address("RECORDS"), 0x0FC, 0x184):
         c.write(addr, 0xFFFFFFFF, resp=SLVERR)
diff -ruN a/model/pqi_model.py b/model/pqi_model.py
--- a/model/pqi_model.py	2026-12-26 22:14:01.000000000 +0000
+++ b/model/pqi_model.py	2026-12-26 23:17:30.424618999 +0000
@@ -33,10 +33,11 @@
 REG_THRESH_HIGH = 0x014
 REG_WEIGHTS = 0x018
 REG_MIN_AREA = 0x01C
+REG_FRAME_MARK = 0x020
 REG_KERNEL = 0x040
 REG_COUNTERS = 0x100
 REG_COUNTER_CLEAR = 0x180
-ID_VALUE = 0x50514902
+ID_VALUE = 0x50514903
 
 COUNTER_NAMES = ("REF_MISSING", "LINE_LENGTH", "RUN_OVERFLOW",
                  "BLOB_OVERFLOW", "FIFO_OVERFLOW", "RECORDS", "FRAMES")

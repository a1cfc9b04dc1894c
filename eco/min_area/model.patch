diff -ruN a/model/cases.py b/model/cases.py
--- a/model/cases.py	2026-12-26 12:24:13.154833282 +0000
+++ b/model/cases.py	2026-12-26 12:25:25.301511483 +0000
@@ -10,7 +10,7 @@
 
 import pqi_model as pm
 from pqi_model import (CamLine, RefLine, Settings, Commit, CoreReset, CounterClear, Idle, Unknown,
-                       AreaPreload)
+                       AreaPreload, RecordFifoFull)
 
 OKAY = 0
 SLVERR = 2
@@ -131,6 +131,9 @@
         self.cam_ops.append(("preload", area))
         self.cam_events.append(AreaPreload(area))
 
+    def record_fifo_full(self, full):
+        self.cam_events.append(RecordFifoFull(full))
+
     def ref_line(self, row, length, col0=0, **ref_opts):
         """A reference line with no camera line beside it."""
         rl = RefLine(frame_seq=self.frame_seq, row=row, col0=col0, length=length,
@@ -225,6 +228,8 @@
             return 0xFFFF
         if addr == pm.REG_WEIGHTS:
             return 0xFFFFFF
+        if addr == pm.REG_MIN_AREA:
+            return 0xFF
         return 0xFFF
 
     def read(self, addr, expect=0, mask=pm.MASK32, resp=OKAY, mode=READ_EXACT, check=True,
diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py	2026-12-26 12:24:13.154938249 +0000
+++ b/model/make_cases.py	2026-12-26 12:57:58.359014866 +0000
@@ -23,8 +23,9 @@
 PEAKED = ((700, 120, 40, 10, -6),) * 3
 
 
-def blob_settings(width, kernel=IDENTITY, low=100, high=400, weights=(16, 16, 16)):
-    return Settings(width=width, thresh_low=low, thresh_high=high, weights=weights, kernel=kernel)
+def blob_settings(width, kernel=IDENTITY, low=100, high=400, weights=(16, 16, 16), min_area=0):
+    return Settings(width=width, thresh_low=low, thresh_high=high, weights=weights, kernel=kernel,
+                    min_area=min_area)
 
 
 def rect(rows, col0, col1, delta=STRONG):
@@ -161,11 +162,75 @@
     # is followed by the next frame's row 1, which must not connect to it
     c.frame(4, width=width, defects=rect([0], 4, 9), idle=idle)
     c.frame(8, width=width, defects=rect([1], 6, 12), short_lines={0: 12}, idle=idle)
+    min_area_sizes(c, width, idle)
     c.finish(idle=idle)
     c.expect_records_min = 20
     return c
 
 
+def min_area_sizes(c, width, idle):
+    """Blobs on either side of MIN_AREA, merged arms, weak blobs, 255 and back to 0."""
+    sized = lambda m: blob_settings(width, min_area=m)
+
+    # MIN_AREA 7: areas 6, 7 and 8 in one row and over two rows, arms of 3
+    # that merge into 7, a merge that stays at 5, and a weak blob of 32. The
+    # control thread waits for the camera before each commit, so that no
+    # frame start before the camera's wait takes it.
+    c.ctl_waits_for_cam()
+    c.commit(sized(7))
+    c.applied()
+    c.frame(12, width=width, idle=idle, defects=merge_rows(
+        {1: [span(0, 5), span(8, 14), span(17, 24), span(28, 28)]},
+        rect(range(3, 6), 0, 0), rect(range(3, 6), 2, 2), rect([6], 1, 1),
+        rect(range(3, 6), 5, 5, WEAK), rect(range(3, 6), 7, 7), rect([6], 6, 6, WEAK),
+        rect(range(3, 5), 10, 10), rect(range(3, 5), 12, 12), rect([5], 11, 11),
+        rect(range(3, 7), 16, 23, WEAK),
+        rect([8, 9], 0, 2), rect([8, 9], 5, 7), rect([9], 8, 8),
+    ))
+
+    # MIN_AREA 128: areas 128, 127 and 129
+    c.ctl_waits_for_cam()
+    c.commit(sized(128))
+    c.applied()
+    c.frame(14, width=width, idle=idle, defects=merge_rows(
+        rect(range(1, 9), 0, 15), rect(range(1, 10), 18, 31), rect([10], 18, 18)))
+    c.frame(12, width=width, idle=idle, defects=merge_rows(
+        rect(range(1, 9), 0, 15), rect([9], 0, 0), rect([5], 20, 20)))
+
+    # MIN_AREA 255: areas 256, 254, 255 and 510, whose low bytes are below
+    # 255, and a weak blob of 288
+    c.ctl_waits_for_cam()
+    c.commit(sized(255))
+    c.applied()
+    c.frame(22, width=width, idle=idle, defects=merge_rows(
+        rect(range(1, 9), 0, width - 1),
+        rect(range(11, 18), 0, width - 1), rect([18], 0, width - 3)))
+    c.frame(22, width=width, idle=idle, defects=merge_rows(
+        rect(range(1, 8), 0, width - 1), rect([8], 0, width - 2),
+        rect(range(10, 19), 0, width - 1, WEAK)))
+    c.frame(20, width=width, idle=idle, defects=merge_rows(
+        rect(range(1, 16), 0, width - 1), rect([16], 0, width - 3)))
+
+    # The first scored pixel of a frame need not be in row 0: this frame's
+    # first line is short, so its row 1 rotates the copies, and the blob in
+    # the last scored row of the frame before closes after it
+    c.ctl_waits_for_cam()
+    c.commit(sized(7))
+    c.applied()
+    c.frame(8, width=width, idle=idle, defects=merge_rows(rect([2], 20, 24), rect([4], 2, 6)))
+    c.ctl_waits_for_cam()
+    c.commit(sized(3))
+    c.applied()
+    c.frame(8, width=width, idle=idle, short_lines={0: 12},
+            defects=merge_rows(rect([1], 2, 6), rect([3], 10, 11), rect([3], 20, 22)))
+
+    # Back to 0: a one-pixel blob is reported again
+    c.ctl_waits_for_cam()
+    c.commit(sized(0))
+    c.applied()
+    c.frame(8, width=width, idle=idle, defects=merge_rows(rect([2], 4, 4), rect([4], 12, 13, WEAK)))
+
+
 def close128():
     c = Case("close128")
     width = 256
@@ -306,18 +371,42 @@
     c.commit(final)
     c.applied()
     c.frame(9, width=20, defects=rect(range(2, 3), 10, 12))
+    min_area_register(c, final)
     c.finish(width=20)
     c.expect_records_min = 10
     return c
 
 
+def min_area_register(c, settings):
+    """MIN_AREA takes byte 0 alone, and a write while a commit is pending is refused."""
+    c.write(pm.REG_MIN_AREA, 0xFFFFFF06, strb=0b1110)
+    c.read(pm.REG_MIN_AREA, 0)
+    c.write(pm.REG_MIN_AREA, 0xA5A5A506, strb=0b0001)
+    c.read(pm.REG_MIN_AREA, 0x06)
+    c.write(pm.REG_MIN_AREA, 0x12345678, aw_delay=2)
+    c.read(pm.REG_MIN_AREA, 0x78, r_delay=2)
+    c.ctl_ops.append(dict(op=CTL_SIMUL, addr=pm.REG_MIN_AREA, new=0x05, old=0x78))
+    c.staging[pm.REG_MIN_AREA] = 0x05
+
+    # Committed at 6; the refused 2 would report the 5-pixel blob
+    c.commit(dataclasses.replace(settings, min_area=6), wait=False)
+    c.write(pm.REG_MIN_AREA, 2, resp=SLVERR)
+    c.read(pm.REG_MIN_AREA, 6)
+    c.read(pm.REG_STATUS, 1, 1)
+    c.cam_waits_for_ctl()
+    c.applied()
+    c.frame(9, width=settings.width, defects=merge_rows(
+        rect([2], 1, 5), rect([2], 8, 13), rect([5], 1, 7), rect([7], 14, 15)))
+    c.read(pm.REG_MIN_AREA, 6)
+
+
 def resets():
     c = Case("resets")
     width = 16
     # Every staging register away from its reset value, so every reset shows
     settings = blob_settings(width, kernel=SMOOTH)
     c.read_all_registers()
-    for addr in (0x01C, 0x03C, 0x07C, 0x0FC, 0x11C, 0x17C, 0x184, 0xFFC):
+    for addr in (0x020, 0x03C, 0x07C, 0x0FC, 0x11C, 0x17C, 0x184, 0xFFC):
         c.read(addr, 0, resp=SLVERR)
     for addr in (pm.REG_ID, pm.counter_address("RECORDS"), 0x0FC, 0x184):
         c.write(addr, 0xFFFFFFFF, resp=SLVERR)
@@ -505,11 +594,67 @@
     c.read_all_registers()
     c.commit(settings)
     c.applied()
+    min_area_resets(c, width)
     c.finish()
     c.expect_records_min = 6
     return c
 
 
+def min_area_resets(c, width):
+    """MIN_AREA through each reset alone and both together, in mid-frame."""
+    def pairs(rows, small=(1, 3), large=(8, 13)):
+        return merge_rows(*[merge_rows(rect([r], *small), rect([r], *large)) for r in rows])
+
+    # AXI4-Lite reset: the staging value returns to 0, and the frames up to
+    # the next commit keep 5, also the last row that closes after it
+    c.frame(8)
+    c.commit(blob_settings(width, min_area=5))
+    c.applied()
+    c.start_frame()
+    d = pairs([2, 7])
+    for r in range(10):
+        c.line(r, width, sof=(r == 0), defects=d.get(r, ()))
+        if r == 4:
+            c.ctl_waits_for_cam()
+            c.axil_reset(12)
+            c.read(pm.REG_MIN_AREA, 0)
+    c.frame(10, defects=pairs([3, 9]))
+    c.ctl_waits_for_cam()
+    c.commit(blob_settings(width))
+    c.applied()
+    c.frame(10, defects=pairs([2]))
+
+    # Core reset: the staging value is kept and comes back with the next commit
+    c.program(blob_settings(width, min_area=5))
+    c.commit()
+    c.applied()
+    c.start_frame()
+    for r in range(12):
+        c.line(r, width, sof=(r == 0), defects=pairs([1]).get(r, ()))
+        if r == 9:
+            c.core_reset(delay=5)
+    c.read(pm.REG_MIN_AREA, 5)
+    c.commit()
+    c.applied()
+    c.frame(10, defects=pairs([2, 5]))
+
+    # Both together: the staging value returns to 0, and a new one is committed
+    c.start_frame()
+    for r in range(8):
+        c.line(r, width, sof=(r == 0))
+        if r == 5:
+            c.ctl_waits_for_cam()
+            c.arm_reset(core_len=6, axil_len=12, core_delay=2, axil_delay=0)
+            c.wait_resets()
+            c.cam_events.append(pm.CoreReset())
+            c.commit_state = None
+    c.read(pm.REG_MIN_AREA, 0)
+    c.commit(blob_settings(width, min_area=4))
+    c.applied()
+    c.read(pm.REG_MIN_AREA, 4)
+    c.frame(10, defects=pairs([2, 6], small=(1, 3), large=(8, 11)))
+
+
 def overflow():
     c = Case("overflow")
     wide = 600
@@ -588,12 +733,54 @@
         c.read(pm.counter_address("REF_MISSING"), 0, then=1, restart=(offset == 0))
         c.write(pm.REG_COUNTER_CLEAR, 1 << pm.COUNTER_NAMES.index("REF_MISSING"))
     c.sweep_end()
+    min_area_fifo_full(c)
     c.finish(width=16)
     c.counter_modes = {"RECORDS": READ_RECEIVED}
     c.expect_records_min = 2
     return c
 
 
+def min_area_fifo_full(c):
+    """A full record FIFO counts a lost blob only if its area is at least MIN_AREA."""
+    width = 480
+    idle = 700
+    lost = (1 << pm.COUNTER_NAMES.index("FIFO_OVERFLOW")) | (1 << pm.COUNTER_NAMES.index("RECORDS"))
+
+    # 80 records with the stream stopped fill the FIFO; which of them are
+    # lost depends on timing, so the counts start again once it is full
+    c.ctl_waits_for_cam()
+    c.set_tready(TREADY_LOW)
+    c.commit(blob_settings(width, min_area=4), hold_ref=False)
+    c.frame(12, width=width, idle=idle, defects={3: [span(6 * k, 6 * k + 3) for k in range(80)]})
+    c.optional_fseq.add(c.frame_seq)
+    c.applied()
+    c.ctl_waits_for_cam()
+    c.delay(3000)
+    c.write(pm.REG_COUNTER_CLEAR, lost)
+    c.record_fifo_full(True)
+    c.read(pm.counter_address("FIFO_OVERFLOW"), 0)
+    c.read(pm.counter_address("RECORDS"), 0)
+    c.cam_waits_for_ctl(hold_ref=False)
+
+    # Ten blobs at MIN_AREA are lost and counted, ten below it and five weak
+    # ones are not
+    c.frame(12, width=width, idle=idle, defects={
+        3: [span(12 * k, 12 * k + 3) for k in range(10)]
+           + [span(12 * k + 6, 12 * k + 8) for k in range(10)]
+           + [span(150 + 12 * k, 150 + 12 * k + 7, WEAK) for k in range(5)]})
+    c.ctl_waits_for_cam()
+    c.delay(3000)
+    c.read(pm.counter_address("FIFO_OVERFLOW"), 10)
+    c.read(pm.counter_address("RECORDS"), 0)
+    c.set_tready(TREADY_HIGH)
+    c.record_fifo_full(False)
+    c.ctl_ops.append(dict(op=CTL_WAITIDLE, cycles=600))
+    c.write(pm.REG_COUNTER_CLEAR, 1 << pm.COUNTER_NAMES.index("RECORDS"))
+    c.cam_waits_for_ctl(hold_ref=False)
+    c.commit(blob_settings(16))
+    c.applied()
+
+
 def frames():
     c = Case("frames")
     width = 16
@@ -614,11 +801,61 @@
     for f in range(262):
         d = rect([1], 4, 6, BRIGHT) if f in (100, 256, 257) else {}
         c.frame(2, defects=d, idle=6)
+    min_area_copies(c)
     c.finish()
     c.expect_records_min = 7
     return c
 
 
+def min_area_copies(c):
+    """The two MIN_AREA copies over two-row frames, the frame index wrap and one-row frames."""
+    width = 32
+
+    # Clean two-row frames up to frame index 252; the camera has no reset in
+    # this run, so frame index 0 went with the case's first frame
+    while (c.frame_seq - 1) & 0xFF != 252:
+        c.frame(2, idle=6)
+
+    # Every frame has 5-pixel blobs in its first and last rows, a 16-pixel blob
+    # over both and a 3-pixel one in the last, so a frame at MIN_AREA 16
+    # reports only the 16-pixel blob. Commits at 253 (16), 0 (3), 1 (16),
+    # 3 (3) and 6 (16): the blobs of 255 close after the first row of frame 0,
+    # and those of frame 2 after the first row of frame 3. The control thread
+    # waits for the camera before each commit, so that no earlier frame start
+    # takes it.
+    def blobs(rows):
+        last = rows - 1
+        return merge_rows(rect([0], 0, 4), rect([last], 8, 12), rect([last - 1, last], 18, 25),
+                          rect([last], 28, 30))
+
+    plan = [(16, 2), (None, 2), (None, 2), (3, 6), (16, 6), (None, 2), (3, 2), (None, 2),
+            (None, 2), (16, 2), (None, 2), (None, 2)]
+    for min_area, rows in plan:
+        if min_area is not None:
+            c.ctl_waits_for_cam()
+            c.commit(blob_settings(width, min_area=min_area))
+        c.frame(rows, defects=blobs(rows))
+        if min_area is not None:
+            c.applied()
+
+    # One-row frames are shorter than the rule allows: a blob of frame f is
+    # judged with the MIN_AREA of frame f+1. Frame 13 takes 16 after three
+    # frames at 3, so the 5-pixel blob of frame 12, still open when frame 14
+    # starts, is not reported.
+    c.ctl_waits_for_cam()
+    c.commit(blob_settings(width, min_area=3))
+    c.frame(6, defects=blobs(6))
+    c.applied()
+    for k in range(3):
+        c.frame(1, defects=merge_rows(rect([0], 0, 4), rect([0], 10, 25)))
+    c.ctl_waits_for_cam()
+    c.commit(blob_settings(width, min_area=16))
+    c.frame(1, defects=merge_rows(rect([0], 0, 4), rect([0], 10, 25)))
+    c.applied()
+    for k in range(6):
+        c.frame(1)
+
+
 def refalign():
     c = Case("refalign")
     width = 32
@@ -767,6 +1004,22 @@
         if r == 8:
             c.idle(300)
             c.area_preload((1 << 24) - 1 - 50)
+
+    # At MIN_AREA 255 the saturated rectangle is reported, and so is a blob
+    # that ends just after the preload, whose low byte is below 255; the weak
+    # blob and the blob that starts after the preload are not
+    c.commit(blob_settings(width, min_area=255))
+    c.applied()
+    defects = merge_rows(
+        rect(range(1, 13), 2, 9), rect(range(1, 6), 14, 17), rect(range(1, 8), 22, 25, WEAK),
+        rect(range(6, 9), 28, 30),
+    )
+    c.start_frame()
+    for r in range(16):
+        c.line(r, width, sof=(r == 0), defects=defects.get(r, ()))
+        if r == 8:
+            c.idle(300)
+            c.area_preload((1 << 24) - 1 - 50)
     c.finish(width=width)
     c.expect_records_min = 3
     return c
@@ -808,6 +1061,7 @@
                       for _ in range(3))
         kernels.append(k)
     width = rng.randrange(16, 66, 2)
+    area_rng = rng_for("random-min-area", seed) if seed == 2 else None
     for f in range(5):
         weights = tuple(rng.randint(0, 255) for _ in range(3))
         settings = Settings(width=width, thresh_low=0xFFFF, thresh_high=0xFFFF,
@@ -835,6 +1089,8 @@
         # Thresholds from the model's own scores of this frame: a few percent weak
         low, high = pick_thresholds(c.ref_seed, settings, plan, rng)
         settings = dataclasses.replace(settings, thresh_low=low, thresh_high=high)
+        if area_rng is not None:
+            settings = dataclasses.replace(settings, min_area=area_rng.choice([0, 1, 2, 3, 4, 6, 9, 16]))
         c.commit(settings)
         c.applied()
         c.frame(rows, width=width, defects=defects, noise=noise, gaps=gap_map, ref_opts=ref_opts,
diff -ruN a/model/pqi_model.py b/model/pqi_model.py
--- a/model/pqi_model.py	2026-12-26 12:24:13.155008771 +0000
+++ b/model/pqi_model.py	2026-12-26 12:25:25.301133685 +0000
@@ -32,10 +32,11 @@
 REG_THRESH_LOW = 0x010
 REG_THRESH_HIGH = 0x014
 REG_WEIGHTS = 0x018
+REG_MIN_AREA = 0x01C
 REG_KERNEL = 0x040
 REG_COUNTERS = 0x100
 REG_COUNTER_CLEAR = 0x180
-ID_VALUE = 0x50514901
+ID_VALUE = 0x50514902
 
 COUNTER_NAMES = ("REF_MISSING", "LINE_LENGTH", "RUN_OVERFLOW",
                  "BLOB_OVERFLOW", "FIFO_OVERFLOW", "RECORDS", "FRAMES")
@@ -130,12 +131,14 @@
     thresh_high: int = 0xFFFF
     weights: tuple = (0, 0, 0)
     kernel: tuple = ((1024, 0, 0, 0, 0),) * 3
+    min_area: int = 0
 
     def registers(self):
         regs = [(REG_ACTIVE_WIDTH, self.width & 0x1FFF),
                 (REG_THRESH_LOW, self.thresh_low & 0xFFFF),
                 (REG_THRESH_HIGH, self.thresh_high & 0xFFFF),
-                (REG_WEIGHTS, self.weights[0] | self.weights[1] << 8 | self.weights[2] << 16)]
+                (REG_WEIGHTS, self.weights[0] | self.weights[1] << 8 | self.weights[2] << 16),
+                (REG_MIN_AREA, self.min_area & 0xFF)]
         for ch in range(3):
             for k in range(5):
                 regs.append((REG_KERNEL + 4 * (5 * ch + k), self.kernel[ch][k] & 0xFFF))
@@ -150,7 +153,7 @@
                         thresh_low=regs[REG_THRESH_LOW] & 0xFFFF,
                         thresh_high=regs[REG_THRESH_HIGH] & 0xFFFF,
                         weights=(w & 0xFF, (w >> 8) & 0xFF, (w >> 16) & 0xFF),
-                        kernel=kernel)
+                        kernel=kernel, min_area=regs[REG_MIN_AREA] & 0xFF)
 
 
 RESET_SETTINGS = Settings()
@@ -325,6 +328,12 @@
 
 
 @dataclass
+class RecordFifoFull:
+    """The record stream has stopped long enough for the record FIFO to be full, or is taken again."""
+    full: bool
+
+
+@dataclass
 class Unknown:
     """A wait of unknown length (the camera waits for the control thread)."""
     pass
@@ -380,6 +389,10 @@
         self.pending = []
         self.merges_prev = 0
         self.closing_prev = 0
+        self.min_area_current = 0
+        self.min_area_previous = 0
+        self.newest_frame = None
+        self.newest_key = None
 
     def find(self, b):
         while self.parent[b] != b:
@@ -394,10 +407,25 @@
         self.blobs[b] = Blob(frame, frame_key, row)
         return b
 
-    def row(self, frame, frame_key, row, scores, weak, strong, line, cycles):
+    def min_area(self, blob):
+        if blob.frame == self.newest_frame:
+            return self.min_area_current
+        return self.min_area_previous
+
+    def row(self, frame, frame_key, row, scores, weak, strong, line, cycles, settings):
+        # The first scored pixel of a frame rotates the MIN_AREA copies.
+        # Current reloads only at a new epoch, and a frame's settings are those
+        # of its epoch, so taking them at every frame gives the same value.
+        if frame_key != self.newest_key:
+            self.min_area_previous = self.min_area_current
+            self.min_area_current = settings.min_area
+            self.newest_frame = frame
+            self.newest_key = frame_key
+
         # Closes pending from the last row happen as this row starts
         for b in self.pending:
-            self.model.close_blob(self.blobs.pop(b), line)
+            blob = self.blobs.pop(b)
+            self.model.close_blob(blob, line, self.min_area(blob))
         closing_now = len(self.pending)
         self.pending = []
 
@@ -463,12 +491,17 @@
     def reset(self, line):
         """A core reset before `line`: pending closes may or may not have happened."""
         for b in self.pending:
-            self.model.close_blob(self.blobs.pop(b), line, uncertain=True)
+            blob = self.blobs.pop(b)
+            self.model.close_blob(blob, line, self.min_area(blob), uncertain=True)
         self.pending = []
         self.blobs = {}
         self.parent = {}
         self.prev = None
         self.merges_prev = 0
+        self.min_area_current = 0
+        self.min_area_previous = 0
+        self.newest_frame = None
+        self.newest_key = None
 
 
 # The line buffer with its memory, as the specification describes it
@@ -547,6 +580,7 @@
         self.core_epoch = 0
         self.deferred = set()
         self.all_scores = []
+        self.fifo_full = False
         self._reset_core_state()
 
     # Bookkeeping
@@ -558,8 +592,11 @@
         self.row_notes.append(dict(frame_key=frame_key, row=row, line=line, labels=labels,
                                    slots=slots, cycles=cycles))
 
-    def close_blob(self, blob, line, uncertain=False):
-        if not blob.strong:
+    def close_blob(self, blob, line, min_area, uncertain=False):
+        if not blob.strong or blob.area < min_area:
+            return
+        if self.fifo_full:
+            self.count("FIFO_OVERFLOW")
             return
         self.count("RECORDS")
         self.records.append(dict(word=blob.word(), frame_key=blob.frame_key, close_line=line,
@@ -694,7 +731,7 @@
         strong = scores >= s.thresh_high
         self.all_scores.extend(scores.tolist())
         self.blobs.row(out["frame"], out["frame_key"], out["row"], scores, weak, strong,
-                       line.line_id, line.cycles)
+                       line.line_id, line.cycles, s)
 
     def _frame_start(self, cl):
         self.frame = 0 if self.frame is None else (self.frame + 1) & 0xFF
@@ -811,6 +848,11 @@
                 gap = None
             elif isinstance(ev, AreaPreload):
                 self._area_preload(ev.area)
+            elif isinstance(ev, RecordFifoFull):
+                self._end_line()
+                if self.blobs.pending:
+                    raise ModelError("the record FIFO fills or empties while blobs wait to close")
+                self.fifo_full = ev.full
             elif isinstance(ev, CounterClear):
                 for i, name in enumerate(COUNTER_NAMES):
                     if ev.mask >> i & 1:

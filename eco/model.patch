Release 1.5.1: DROP_DISABLE in DROP_THRESHOLD bit 8 and metal revision 1 in the reference model and the cases, with a test-mode reset on a stopped scan_clk after DROP_DISABLE is set

--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -18,7 +18,7 @@
 
 BEAT, BEAT_AT = 0x01, 0x02
 CLS_READY, TILE_READY = 0x10, 0x11
-RESET, TEST_RESET = 0x20, 0x21
+RESET, TEST_RESET, TEST_RESET_STOPPED = 0x20, 0x21, 0x22
 WAIT, DRAIN, MARK = 0x30, 0x31, 0x32
 END = 0xFF
 
@@ -166,9 +166,12 @@
         self.morphology_free = self.pixel_hold = self.now
         self.last_pixel = self.last_read = -100
 
-    def test_reset(self, beat, wait=0, pulse=6):
-        """Reset through the test-mode bypass, with beat presented across the release."""
-        self._command(TEST_RESET, wait, pulse, beat)
+    def test_reset(self, beat, wait=0, pulse=6, stopped=False):
+        """Reset through the test-mode bypass, with beat presented across the release.
+
+        With stopped, scan_clk stands still for pulse periods while rst_n is low.
+        """
+        self._command(TEST_RESET_STOPPED if stopped else TEST_RESET, wait, pulse, beat)
         low = max(self.now, self.accepted + wait)
         self.model.reset(low)
         index = self.model.beat(beat)
@@ -767,6 +770,11 @@
     run.line(64, reads={30: [(stowe.ID, 0)]})
     run.line(64)
     run.line(30, eol=False)
+
+    # Disable drop in the last beat before the reset
+    # The reset opens every gate while the beat still holds the bit, so the
+    # register loads it again, and only the reset itself clears it.
+    run.write(stowe.DROP_THRESHOLD, stowe.DROP_DISABLE | 0x80)
     run.reset(wait=3, pulse=4)
 
     # Write in the first cycle after release
@@ -805,6 +813,12 @@
     run.reset(wait=20, pulse=4)
     run.ignored()
     run.test_reset(stowe.KIND_IGNORED << 48, wait=20)
+
+    # Disable drop, then reset through the bypass with scan_clk stopped, so
+    # that only the reset itself can clear the bit
+    run.write(stowe.DROP_THRESHOLD, stowe.DROP_DISABLE | 0x80)
+    run.test_reset(stowe.KIND_IGNORED << 48, wait=20, pulse=2, stopped=True)
+    run.read(stowe.DROP_THRESHOLD)
     run.configure(scenes.default_registers(hidden_units))
     run.write(stowe.WIN_WIDTH, 64)
     run.strip(2, 64)
@@ -997,6 +1011,25 @@
     run.line(520)
     run.line(520, eos=True)
 
+    # Disable drop before a strip, clear it and set it again in mid-strip, at
+    # a threshold that drops any cloud
+    run.write(stowe.WIN_WIDTH, 136)
+    run.write(stowe.DROP_THRESHOLD, stowe.DROP_DISABLE)
+    run.line(136, sos=True)
+    run.write(stowe.DROP_THRESHOLD, 0x00)
+    run.read(stowe.DROP_THRESHOLD)
+    run.line(136)
+    run.line(136, eos=True)
+    run.line(136, sos=True)
+    run.write(stowe.DROP_THRESHOLD, stowe.DROP_DISABLE | 0x10)
+    run.read(stowe.DROP_THRESHOLD)
+    run.line(136)
+    run.line(136, eos=True)
+    run.line(136, sos=True)
+    run.write(stowe.DROP_THRESHOLD, 0xFF)
+    run.line(136)
+    run.line(136, eos=True)
+
     # Count snow as cloud in three lines of 64 from column 1000
     run.write(stowe.WIN_START, 1000)
     run.write(stowe.WIN_WIDTH, 64)
--- a/model/stowe_model.py
+++ b/model/stowe_model.py
@@ -55,6 +55,10 @@
 ND_TESTS = 4
 CLASSIFIER_ADDRESSES = range(ND_TEST, OUTPUT_BIAS + 4)
 
+# Release 1.5.1
+METAL_REVISION = 1
+DROP_DISABLE = 1 << 8
+
 # Cycles before reset entry in which a commit or a memory test leaves
 # memory undefined. The commit window is twice the eight cycles allowed
 # because the callers give estimated cycles.
@@ -152,13 +156,13 @@
 
 def register_map(hidden_units=6):
     registers = {
-        ID: Register("ID", "R", 0xFFFFFFFF, 0x5C5C0000 + hidden_units),
+        ID: Register("ID", "R", 0xFFFFFFFF, 0x5C5C0000 | METAL_REVISION << 8 | hidden_units),
         CONTROL: Register("CONTROL", "W", 0x3),
         STATUS: Register("STATUS", "R", 0x3),
         WIN_START: Register("WIN_START", "RW", 0x7F8),
         WIN_WIDTH: Register("WIN_WIDTH", "RW", 0xFF8, 0x800),
         CLOUD_CLASSES: Register("CLOUD_CLASSES", "RW", 0xE, 0x8),
-        DROP_THRESHOLD: Register("DROP_THRESHOLD", "RW", 0xFF, 0x80),
+        DROP_THRESHOLD: Register("DROP_THRESHOLD", "RW", 0x1FF, 0x80),
         ECC_CORRECTED: Register("ECC_CORRECTED", "R", 0xFFFF),
         ECC_DOUBLE: Register("ECC_DOUBLE", "R", 0xFFFF),
         FRAME_ERRORS: Register("FRAME_ERRORS", "R", 0xFFFF),
@@ -276,7 +280,8 @@
         self.start = start
         self.width = width
         self.cloud_classes = cloud_classes & 0xE
-        self.drop_threshold = drop_threshold
+        self.drop_threshold = drop_threshold & 0xFF
+        self.drop_disable = bool(drop_threshold & DROP_DISABLE)
         self.rows = []
         self.line = []
 
@@ -373,7 +378,7 @@
                     cloud = sum((dilated[row] & tile_mask).bit_count()
                                 for row in range(first_row, r + 1))
                     pixels = (r + 1 - first_row) * (high - low)
-                    drop = cloud * 256 > self.drop_threshold * pixels
+                    drop = not self.drop_disable and cloud * 256 > self.drop_threshold * pixels
                     tiles.append(drop << 2 | last_row << 3 | ((r >> 6) & 0xFF) << 8
                                  | tile << 16 | cloud << 21 | pixels << 34)
                     stats["tiles"] += 1
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -223,9 +223,9 @@
              for c in range(width)] for r in range(rows)]
 
 
-def strip_codes(mask, start=0):
+def strip_codes(mask, start=0, drop_threshold=0x80):
     rows, width = len(mask), len(mask[0])
-    strip = stowe.Strip(start, width, 0x8, 0x80)
+    strip = stowe.Strip(start, width, 0x8, drop_threshold)
     for row in mask:
         strip.line = [(3 if bit else 0, None) for bit in row]
         strip.end_line()
@@ -281,6 +281,10 @@
         expect(record >> 21 & 0x1FFF == 5 * width, "all cloud after dilation")
         expect(record >> 2 & 1 == 1, "drop over half")
 
+    # DROP_DISABLE clears drop and leaves the rest of each record
+    _, _, kept = strip_codes(mask, start=40, drop_threshold=stowe.DROP_DISABLE | 0x80)
+    expect(kept == [record & ~4 for record in tiles], "drop disabled")
+
 
 # Streams
 
@@ -292,16 +296,16 @@
                  write(stowe.ID, 0), read(stowe.ID), read(stowe.CONTROL), read(stowe.COEF_COMMIT)):
         model.beat(beat)
     expect(responses(model) == [
-        0x5C5C0008 << 32 | stowe.ID << 16 | 1,
+        0x5C5C0108 << 32 | stowe.ID << 16 | 1,
         0x800 << 32 | stowe.WIN_WIDTH << 16 | 1,
         0x0003 << 16 | 4 | 1,
         0x0084 << 16 | 4 | 1,
         0x7F8 << 32 | stowe.WIN_START << 16 | 1,
-        0x5C5C0008 << 32 | stowe.ID << 16 | 1,
+        0x5C5C0108 << 32 | stowe.ID << 16 | 1,
         stowe.CONTROL << 16 | 1,
         stowe.COEF_COMMIT << 16 | 1,
     ], "register responses")
-    expect(stowe.StoweModel(12).register_value(stowe.ID) == 0x5C5C000C, "ID carries HIDDEN_UNITS")
+    expect(stowe.StoweModel(12).register_value(stowe.ID) == 0x5C5C010C, "ID carries HIDDEN_UNITS and the metal revision")
     expect(stowe.OUTPUT_WEIGHT_HIGH in stowe.register_map(12), "high weights present above 8 units")
 
 
@@ -369,6 +373,27 @@
 
 
 @check
+def drop_disable_per_strip():
+    model = unity_model()
+    model.beat(write(stowe.TREE_LEAF + 31, 3))
+    model.beat(write(stowe.WIN_WIDTH, 8))
+    model.beat(write(stowe.DROP_THRESHOLD, stowe.DROP_DISABLE | 0x80))
+    for setting in (0x80, 0xFFFFFFFF):
+        for row in range(3):
+            for k in range(8):
+                flags = (stowe.SOL if k == 0 else 0) | (stowe.EOL if k == 7 else 0)
+                flags |= (stowe.SOS if row == k == 0 else 0) | (stowe.EOS if row == 2 and k == 7 else 0)
+                model.beat(pixel([1000, 1000, 1000, 1000], flags))
+            if row == 0:
+                model.beat(write(stowe.DROP_THRESHOLD, setting))
+                model.beat(read(stowe.DROP_THRESHOLD))
+    expect([value >> 32 for value in responses(model)] == [0x80, 0x1FF], "bits 8:0 read back at once")
+    records = [entry[1] for entry in model.tiles if entry[0] == stowe.ENTRY_OUTPUT]
+    expect(len(records) == 2 and records[0] == records[1] & ~4, "same record but for drop")
+    expect([record >> 2 & 1 for record in records] == [0, 1], "the strip's own setting")
+
+
+@check
 def reset_keeps_memory():
     model = unity_model()
     model.beat(write(stowe.WIN_WIDTH, 8))

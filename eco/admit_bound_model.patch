diff --git a/model/par_model.py b/model/par_model.py
index d56e251..1e20f39 100644
--- a/model/par_model.py
+++ b/model/par_model.py
@@ -12,6 +12,10 @@ MAX_WINDOWS_PER_CHUNK = 8
 CALENDAR_SLOTS = 256
 COUNT_WIDTH = 24
 COUNT_MAX = (1 << COUNT_WIDTH) - 1
+# Most segments of one chunk: a 30-bit length at a 4 KB grain
+MAX_CHUNK_SEGMENTS = (1 << 18) + 1
+# Highest limit that the admit compares with, so that no admit takes a count past COUNT_MAX
+ADMIT_LIMIT_MAX = COUNT_MAX + 1 - MAX_CHUNK_SEGMENTS
 ADDRESS_MASK = (1 << 48) - 1
 PAGE_LOG2 = {0: 12, 1: 16, 2: 21}
 
@@ -324,7 +328,8 @@ class ParModel:
         self.releases.extend(released)
         return released
 
-    # Descriptor stream, in order; a chunk at the limit holds every chunk behind it
+    # Descriptor stream, in order; a chunk at the limit holds every chunk behind it. The admit
+    # compares with LIMIT, at most ADMIT_LIMIT_MAX, so a count never passes COUNT_MAX.
     def submit(self, desc):
         self.pending.append(desc)
         return self.advance()
@@ -338,7 +343,7 @@ class ParModel:
                 self.pending.popleft()
                 self.releases.append(release_word(desc.flow, result.code))
                 continue
-            if self.count[desc.flow] >= self.limit:
+            if self.count[desc.flow] >= min(self.limit, ADMIT_LIMIT_MAX):
                 break
             self.pending.popleft()
             issued.extend(self.admit(desc.flow, result))
diff --git a/model/test_par_model.py b/model/test_par_model.py
index 7e28933..2b92ee2 100644
--- a/model/test_par_model.py
+++ b/model/test_par_model.py
@@ -9,8 +9,8 @@ sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
 from par_model import (
     ADDR_CONTEXT_BASE, ADDR_LIMIT, ADDR_STATUS, ADDR_UNDERFLOW_FLOW, ADDR_WEIGHTS_BASE,
-    ADDR_WINDOW_BASE, COUNT_MAX, ERROR, OKAY, Context, Descriptor, ParModel, Segment, Window,
-    bit_reverse8, choose_path, decode_release, release_word)
+    ADDR_WINDOW_BASE, ADMIT_LIMIT_MAX, COUNT_MAX, ERROR, MAX_CHUNK_SEGMENTS, OKAY, Context,
+    Descriptor, ParModel, Segment, Window, bit_reverse8, choose_path, decode_release, release_word)
 
 PAGE = 4096
 
@@ -183,6 +183,40 @@ class CounterTest(unittest.TestCase):
         self.assertEqual(decode_release(model.releases[-1]), (8, 1, 7))
 
 
+    def test_admit_bound(self):
+        # With LIMIT at its reset value the admit compares with 0xFBFFFF, so a count of 63 chunks
+        # of 2^18 segments holds the next chunk, and a count below the bound plus the most
+        # segments of one chunk still fits in 24 bits
+        model = make_model()
+        self.assertEqual(ADMIT_LIMIT_MAX, 0xFBFFFF)
+        self.assertEqual(ADMIT_LIMIT_MAX - 1 + MAX_CHUNK_SEGMENTS, COUNT_MAX)
+        self.assertEqual(model.limit, COUNT_MAX)
+        model.count[7] = 63 << 18
+        self.assertEqual(model.submit(Descriptor(0, 1, 0, PAGE, 7)), [])
+        self.assertTrue(model.held())
+        model.complete(7, (63 << 18) - 1)
+        self.assertEqual(model.releases, [])
+        self.assertFalse(model.held())
+        self.assertEqual(model.count[7], 2)
+        model.count[7] = ADMIT_LIMIT_MAX - 1
+        self.assertEqual(len(model.submit(Descriptor(0, 1, 0, 3 * PAGE, 7))), 3)
+        self.assertEqual(model.count[7], ADMIT_LIMIT_MAX + 2)
+        self.assertEqual(model.submit(Descriptor(0, 1, 0, PAGE, 7)), [])
+        self.assertTrue(model.held())
+
+    def test_admit_bound_register(self):
+        # LIMIT reads back as written above the bound, and a LIMIT below it is compared as written
+        model = make_model()
+        model.ahb_write(ADDR_LIMIT, 0xFFFFFFFF)
+        self.assertEqual(model.ahb_read(ADDR_LIMIT), (OKAY, COUNT_MAX))
+        model.ahb_write(ADDR_LIMIT, ADMIT_LIMIT_MAX - 5)
+        self.assertEqual(model.ahb_read(ADDR_LIMIT), (OKAY, ADMIT_LIMIT_MAX - 5))
+        model.count[7] = ADMIT_LIMIT_MAX - 5
+        self.assertEqual(model.submit(Descriptor(0, 1, 0, PAGE, 7)), [])
+        model.complete(7, 1)
+        self.assertFalse(model.held())
+
+
 class RegisterMapTest(unittest.TestCase):
     def test_window_staging(self):
         model = ParModel()

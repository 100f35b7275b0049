Late change of the reference model, with saturating sketch counters, the meter-saturated bit and their tests

--- a/model/reference/dispatcher_ref.py
+++ b/model/reference/dispatcher_ref.py
@@ -144,11 +144,13 @@
     """Four rows of 128 words, each word holding two 32-bit counters.
 
     A word missing from a row's dictionary has its epoch-valid flop clear and
-    reads as zero.
+    reads as zero. Counters saturate at 0xFFFFFFFF. saturated is the slice's
+    sticky meter-saturated bit, which the epoch pulse leaves alone.
     """
 
     def __init__(self):
         self.epoch = 0
+        self.saturated = False
         self._rows = self._empty_rows()
         self._previous_rows = self._empty_rows()
 
@@ -171,6 +173,11 @@
         stale=True is an update whose epoch bit was sampled before the last
         pulse. Its estimate is computed against the ending epoch and its write
         is discarded.
+
+        An add that carries out in any row sets saturated, stale or not. The
+        RTL does not set it for an update whose pulse came while it was in
+        S2, because that update is not live in S3, and the model does not tell
+        that case apart.
         """
         rows = self._previous_rows if stale else self._rows
         estimate = COUNTER_MASK
@@ -178,7 +185,11 @@
         for row in range(SKETCH_ROWS):
             address, half = row_address(flow_hash, row)
             word = list(rows[row].get(address, (0, 0)))
-            word[half] = (word[half] + length) & COUNTER_MASK
+            total = word[half] + length
+            if total > COUNTER_MASK:
+                total = COUNTER_MASK
+                self.saturated = True
+            word[half] = total
             rows[row][address] = tuple(word)
             estimate = min(estimate, word[half])
 
@@ -543,7 +554,13 @@
                 | reorder.quarantined_count << 9
                 | reorder.occupancy)
 
+    @property
+    def meter_saturated(self):
+        return self.sketch.saturated
+
     def clear_status(self, bits):
+        """SLICE_CLEAR bits. Within one cycle, call this before the cycle's
+        updates, because a new count or saturation is kept over a clear."""
         if bits & 0x01:
             self.reorder.return_drops = 0
         if bits & 0x02:
@@ -554,6 +571,8 @@
             self.reorder.late_returns = 0
         if bits & 0x10:
             self.reorder.badtag_valid = False
+        if bits & 0x20:
+            self.sketch.saturated = False
 
 
 # Top credit accounting and ranking
--- a/tests/test_reference.py
+++ b/tests/test_reference.py
@@ -79,11 +79,41 @@
         self.assertEqual([sketch.counter(row, index) for row, index in enumerate((0x04, 0x20, 0x01, 0x08))],
                          [150, 250, 350, 450])
 
-    def test_counters_wrap(self):
+    def test_counters_saturate(self):
+        sketch = CountMinSketch()
+        for row in range(4):
+            sketch._rows[row][0] = (0xFFFF_FF00, 0x1234)
+        self.assertEqual(sketch.update(0x000000, 0x180), 0xFFFF_FFFF)
+        self.assertEqual(sketch.word(0, 0), 0x1234 << 32 | 0xFFFF_FFFF)
+        self.assertTrue(sketch.saturated)
+
+        # a full counter saturates again on every add
+        self.assertEqual(sketch.update(0x000000, 64), 0xFFFF_FFFF)
+        self.assertEqual(sketch.update(0x000001, 64), 0x1234 + 64)
+
+    def test_saturation_boundary(self):
         sketch = CountMinSketch()
         for row in range(4):
             sketch._rows[row][0] = (0xFFFF_FF00, 0)
-        self.assertEqual(sketch.update(0x000000, 0x180), 0x80)
+        self.assertEqual(sketch.update(0x000000, 0xFF), 0xFFFF_FFFF)
+        self.assertFalse(sketch.saturated)
+
+        self.assertEqual(sketch.update(0x000000, 1), 0xFFFF_FFFF)
+        self.assertTrue(sketch.saturated)
+
+    def test_saturated_bit_from_one_row(self):
+        # 0x010000 has row indices (0x04, 0x20, 0x01, 0x08), only row 2 is near full
+        sketch = CountMinSketch()
+        sketch._rows[2][0] = (0, 0xFFFF_EFFF)
+        self.assertEqual(sketch.update(0x010000, 0x800), 0x800)
+        self.assertEqual(sketch.update(0x010000, 0x800), 0x1000)
+        self.assertEqual(sketch.counter(2, 0x01), 0xFFFF_FFFF)
+        self.assertFalse(sketch.saturated)
+
+        self.assertEqual(sketch.update(0x010000, 0x800), 0x1800)
+        self.assertTrue(sketch.saturated)
+        self.assertEqual(sketch.counter(2, 0x01), 0xFFFF_FFFF)
+        self.assertEqual(sketch.counter(0, 0x04), 0x1800)
 
     def test_epoch_clears_words(self):
         sketch = CountMinSketch()
@@ -367,6 +397,63 @@
         self.assertEqual(dispatcher_slice.status(2), 0xABCDEF1)
 
 
+class MeterSaturatedTest(unittest.TestCase):
+
+    FULL_FLOW = 0x000000
+
+    def setUp(self):
+        self.slice = DispatcherSlice(slice_id=2)
+        for row in range(4):
+            self.slice.sketch._rows[row][0] = (0xFFFF_0000, 0)
+
+    def send(self, length):
+        descriptor = Descriptor(flow_hash=self.FULL_FLOW, length=length, subflow=0, handle=0)
+        return self.slice.accept(descriptor.pack()).estimate
+
+    def test_set_on_first_carry(self):
+        # 0x10000 bytes are left in every row
+        for _ in range(4):
+            self.send(0x3FFF)
+        self.assertEqual(self.send(3), 0xFFFF_FFFF)
+        self.assertFalse(self.slice.meter_saturated)
+
+        self.send(1)
+        self.assertTrue(self.slice.meter_saturated)
+        self.assertEqual(self.slice.status(3) >> 24, 0)
+
+    def test_clear(self):
+        for _ in range(5):
+            self.send(0x3FFF)
+        self.assertTrue(self.slice.meter_saturated)
+
+        self.slice.clear_status(0x1F)
+        self.assertTrue(self.slice.meter_saturated)
+        self.slice.clear_status(0x20)
+        self.assertFalse(self.slice.meter_saturated)
+
+        # the counter stays full, so its next add saturates again
+        self.send(64)
+        self.assertTrue(self.slice.meter_saturated)
+
+    def test_clear_and_saturation_in_one_cycle(self):
+        for _ in range(5):
+            self.send(0x3FFF)
+        self.slice.clear_status(0x20)
+        self.send(64)
+        self.assertTrue(self.slice.meter_saturated)
+
+    def test_epoch_keeps_bit(self):
+        for _ in range(5):
+            self.send(0x3FFF)
+        self.slice.epoch_pulse()
+        self.assertTrue(self.slice.meter_saturated)
+
+        self.assertEqual(self.send(64), 64)
+        self.assertTrue(self.slice.meter_saturated)
+        self.slice.clear_status(0x20)
+        self.assertFalse(self.slice.meter_saturated)
+
+
 class CreditTest(unittest.TestCase):
 
     def setUp(self):

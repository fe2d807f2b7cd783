diff --git a/model/gpm_model.py b/model/gpm_model.py
index 268c927..e7d5c0a 100644
--- a/model/gpm_model.py
+++ b/model/gpm_model.py
@@ -461,6 +461,46 @@ def run_stream(beats, snapshots):
     return records
 
 
+# STATUS AND ID
+
+ID_VALUE = 0x47504D03
+STATUS_FRAME_ERR = 1 << 0
+STATUS_BUSY = 1 << 1
+
+
+class Occupancy:
+    """CUs held by the block, followed from the accepted job beats and its own records sent north.
+
+    A CU is held from the clk_core edge that accepts its first beat to the transfer edge of its
+    record, and BUSY is set while any CU is held. Passing records are never shown to it.
+    """
+
+    def __init__(self):
+        self.core_reset()
+
+    def core_reset(self):
+        self.held = 0
+        self.starts_cu = True
+
+    def beat(self, last):
+        if self.starts_cu:
+            self.held += 1
+        self.starts_cu = last
+
+    def record(self):
+        if self.held == 0:
+            raise ValueError("local record with no CU held")
+        self.held -= 1
+
+    @property
+    def busy(self):
+        return self.held > 0
+
+
+def status_word(frame_error, busy):
+    return (STATUS_FRAME_ERR if frame_error else 0) | (STATUS_BUSY if busy else 0)
+
+
 # CASE FILES
 
 def read_hex_words(path):
diff --git a/model/test_model.py b/model/test_model.py
index 3650390..1b31d5a 100755
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -206,6 +206,69 @@ class Framing(unittest.TestCase):
         self.assertEqual(gpm.record_fields(records[0])["cost"], 16)
 
 
+class Status(unittest.TestCase):
+
+    def test_busy_across_two_cus(self):
+        occupancy = gpm.Occupancy()
+        self.assertFalse(occupancy.busy)
+        occupancy.beat(False)
+        self.assertTrue(occupancy.busy)
+        occupancy.beat(True)
+        occupancy.beat(False)
+        occupancy.record()
+        self.assertTrue(occupancy.busy)
+        occupancy.beat(True)
+        occupancy.record()
+        self.assertFalse(occupancy.busy)
+
+    def test_record_before_job_last(self):
+        # An illegal size sends its record while the rest of its beats are still discarded
+        occupancy = gpm.Occupancy()
+        occupancy.beat(False)
+        occupancy.record()
+        self.assertFalse(occupancy.busy)
+        for _ in range(22):
+            occupancy.beat(False)
+        occupancy.beat(True)
+        self.assertFalse(occupancy.busy)
+        occupancy.beat(True)
+        self.assertTrue(occupancy.busy)
+
+    def test_one_record_per_cu(self):
+        good = gpm.pack_job(flat_job(3, 3, tag=0x0001))
+        illegal = gpm.pack_descriptor(0x0002, 5, 4, [0] * 16, 0, 0) + [0] * 6
+        early = gpm.pack_job(flat_job(3, 3, tag=0x0003))[:40]
+        late = gpm.pack_job(flat_job(3, 3, tag=0x0004)) + good
+        stream = []
+        for words in (good, illegal, early, late, good):
+            stream += gpm.with_last(words)
+        records = gpm.run_stream(stream, [gpm.Registers()] * 5)
+        occupancy = gpm.Occupancy()
+        for _, last in stream:
+            occupancy.beat(last)
+        self.assertEqual(occupancy.held, len(records))
+        for _ in records:
+            self.assertTrue(occupancy.busy)
+            occupancy.record()
+        self.assertFalse(occupancy.busy)
+        self.assertRaises(ValueError, occupancy.record)
+
+    def test_core_reset(self):
+        occupancy = gpm.Occupancy()
+        occupancy.beat(False)
+        occupancy.beat(False)
+        occupancy.core_reset()
+        self.assertFalse(occupancy.busy)
+        occupancy.beat(False)
+        self.assertEqual(occupancy.held, 1)
+
+    def test_registers(self):
+        self.assertEqual(gpm.ID_VALUE, 0x47504D03)
+        self.assertEqual(gpm.status_word(True, False), 0x1)
+        self.assertEqual(gpm.status_word(False, True), 0x2)
+        self.assertEqual(gpm.status_word(True, True), 0x3)
+
+
 if __name__ == "__main__":
     result = unittest.main(exit=False, verbosity=1).result
     sys.exit(0 if result.wasSuccessful() else 1)

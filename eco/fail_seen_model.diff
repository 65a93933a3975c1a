--- a/model/scb_model.py
+++ b/model/scb_model.py
@@ -178,7 +178,17 @@
 REG_FAIL_COUNT = 0x03
 REG_PATTERNS_DONE = 0x04
 REG_OCCUPANCY = 0x05
-STATUS_RESET = 0x4
+
+# STATUS bits 1 to 4, sticky and cleared by writing 1 (bit 0 is the test's own)
+LINK_ABORT = 0x02
+CORE_RESET = 0x04
+ERROR_SEEN = 0x08
+FAIL_SEEN = 0x10
+STICKY = LINK_ABORT | CORE_RESET | ERROR_SEEN | FAIL_SEEN
+STATUS_RESET = CORE_RESET
+
+# ID bits 15:12, raised by each change on metal alone; 1 is release 1.5
+METAL_REVISION = 1
 
 BAD_OPCODE, BAD_ADDRESS, BAD_LENGTH, TEST_ACTIVE, NO_TEST, MID_PATTERN = range(1, 7)
 
@@ -191,8 +201,38 @@
     return 0x20 + channel
 
 
-def id_value(channels):
-    return 0x5CB00100 | channels
+def id_value(channels, revision=METAL_REVISION):
+    return 0x5CB00100 | _checked(revision, 4) << 12 | _checked(channels, 8)
+
+
+class Status:
+    """The sticky bits of STATUS, one core cycle at a time.
+
+    A READ returns the value before the cycle's edge. In a cycle where a WRITE
+    clears a bit and an event sets it, the event wins. A record sets fail_seen
+    in the cycle that FAIL_COUNT counts it, which excludes the first cycle of
+    the flush that a link reset brings (the flush clears FAIL_COUNT and aborts
+    the test). A core reset restores the reset value, and START does nothing.
+    """
+
+    def __init__(self):
+        self.sticky = STATUS_RESET
+
+    def read(self, test_active=False):
+        return self.sticky | int(test_active)
+
+    def cycle(self, write=0, record_written=False, error=False, flush=False, test_active=False):
+        value = self.sticky & ~(write & STICKY)
+        if flush and test_active:
+            value |= LINK_ABORT
+        if error:
+            value |= ERROR_SEEN
+        if record_written and not flush:
+            value |= FAIL_SEEN
+        self.sticky = value
+
+    def core_reset(self):
+        self.sticky = STATUS_RESET
 
 
 # core group
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -440,5 +440,81 @@
         self.assertEqual(model.decode(words[-9]), ("ROWS", {"rows": 2}))
 
 
+def check_clear_against_records(records=(3, 5, 7, 9), cycles=14):
+    """A clear of fail_seen applied at every cycle in turn, with records counted two cycles apart."""
+    for clear_cycle in range(cycles):
+        status = model.Status()
+        status.cycle(record_written=True)
+        for cycle in range(cycles):
+            status.cycle(write=model.FAIL_SEEN if cycle == clear_cycle else 0,
+                         record_written=cycle in records, test_active=True)
+        later = any(cycle >= clear_cycle for cycle in records)
+        require(bool(status.read() & model.FAIL_SEEN) == later,
+                f"clear at cycle {clear_cycle}, records at {records}")
+
+
+def clear_beats_set(self, write=0, record_written=False, error=False, flush=False, test_active=False):
+    self.sticky |= model.FAIL_SEEN if record_written and not flush else 0
+    self.sticky &= ~(write & model.STICKY)
+
+
+class StatusTests(unittest.TestCase):
+    def test_id(self):
+        self.assertEqual(model.id_value(14), 0x5CB0110E)
+        self.assertEqual(model.id_value(14, revision=0), 0x5CB0010E)
+        value = model.id_value(10)
+        self.assertEqual((value >> 16, value >> 12 & 0xF, value >> 8 & 0xF, value & 0xFF),
+                         (0x5CB0, model.METAL_REVISION, 1, 10))
+
+    def test_reset_value(self):
+        self.assertEqual(model.Status().read(), model.CORE_RESET)
+
+    def test_fail_seen_is_sticky(self):
+        status = model.Status()
+        status.cycle(record_written=True, test_active=True)
+        # later tests, STARTs and W1C of every other bit leave it
+        for write in (0, model.ERROR_SEEN, 0xFFFFFFEF, 0):
+            status.cycle(write=write, test_active=write == 0)
+            self.assertTrue(status.read() & model.FAIL_SEEN, hex(write))
+        self.assertEqual(status.read(), model.FAIL_SEEN)
+        status.cycle(write=model.FAIL_SEEN)
+        self.assertEqual(status.read(), 0)
+
+    def test_read_in_the_cycle_of_a_set(self):
+        status = model.Status()
+        reply = status.read(test_active=True)
+        status.cycle(record_written=True, test_active=True)
+        self.assertEqual(reply & model.FAIL_SEEN, 0)
+        self.assertTrue(status.read() & model.FAIL_SEEN)
+
+    def test_set_wins_over_clear(self):
+        status = model.Status()
+        status.cycle(write=model.STICKY, record_written=True)
+        self.assertEqual(status.read(), model.FAIL_SEEN)
+        check_clear_against_records()
+        with mock.patch.object(model.Status, "cycle", clear_beats_set):
+            with self.assertRaises(AssertionError):
+                check_clear_against_records()
+
+    def test_link_reset_keeps_it(self):
+        status = model.Status()
+        status.cycle(flush=True)
+        self.assertEqual(status.read(), model.CORE_RESET)
+        status.cycle(record_written=True, test_active=True)
+        status.cycle(flush=True, test_active=True)
+        self.assertEqual(status.read(), model.CORE_RESET | model.LINK_ABORT | model.FAIL_SEEN)
+
+    def test_record_in_the_flush_is_not_counted(self):
+        status = model.Status()
+        status.cycle(record_written=True, flush=True, test_active=True)
+        self.assertEqual(status.read() & model.FAIL_SEEN, 0)
+
+    def test_core_reset_clears_it(self):
+        status = model.Status()
+        status.cycle(write=model.STICKY, record_written=True, error=True)
+        status.core_reset()
+        self.assertEqual(status.read(), model.STATUS_RESET)
+
+
 if __name__ == "__main__":
     unittest.main()

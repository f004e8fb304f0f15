--- a/model/hmp_model.py
+++ b/model/hmp_model.py
@@ -11,6 +11,9 @@
 LEVEL_4X4 = 1
 LEVEL_8X8 = 2
 
+SOF_CLEAR_BIT = 5
+RESERVED_BITS = 0xC0
+
 
 def shift(bins, offset):
     if not 0 <= offset <= 15:
@@ -143,3 +146,21 @@
             data |= bins[16 * j + i] << (16 * i)
         words.append(data)
     return words
+
+
+def framing_flags(flags, errors, update=None):
+    """One clk cycle of the framing flags, lane q in bit q.
+
+    update is ring bits 7:0 of the request whose status this cycle captures,
+    or None. Returns the flags after the edge and the captured flags (None
+    without a capture). A capture with sof_clear clears every flag, and an
+    error reported in the same cycle still sets its own, so it is reported by
+    the next capture.
+    """
+    if update is None:
+        return flags | errors, None
+    if update & RESERVED_BITS:
+        raise ValueError("ring bits 7:6 are reserved and must be written as 0")
+    if update >> SOF_CLEAR_BIT & 1:
+        return errors, flags
+    return flags | errors, flags
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -1,6 +1,8 @@
 import os
 import sys
 
+import pytest
+
 sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "model"))
 
 import hmp_model as model
@@ -127,3 +129,30 @@
     assert beats[1][0] & 0xFFFF == 64
     assert (beats[2][0] >> 16) & 0xFFFF == 9
     assert model.pixels_from_beats([(data, offset) for data, offset, _ in beats]) == pixels
+
+
+def test_framing_flags_held_without_sof_clear():
+    flags, _ = model.framing_flags(0, 0b0101)
+    for rows_code in (0, 1, 31):
+        flags, status = model.framing_flags(flags, 0, update=rows_code)
+        assert (flags, status) == (0b0101, 0b0101)
+
+
+def test_framing_flags_cleared_at_capture():
+    flags, status = model.framing_flags(0b0011, 0, update=0x20 | 7)
+    assert (flags, status) == (0, 0b0011)
+    flags, status = model.framing_flags(flags, 0, update=7)
+    assert (flags, status) == (0, 0)
+
+
+def test_framing_error_in_clearing_cycle_sets_its_flag():
+    flags, status = model.framing_flags(0b0001, 0b1001, update=0x20)
+    assert (flags, status) == (0b1001, 0b0001)
+    flags, status = model.framing_flags(flags, 0, update=0)
+    assert status == 0b1001
+
+
+def test_reserved_ring_bits_written_as_zero():
+    for word in (0x40, 0x80, 0xE0):
+        with pytest.raises(ValueError):
+            model.framing_flags(0, 0, update=word)

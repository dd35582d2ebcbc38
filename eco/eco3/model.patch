diff -ruN -x __pycache__ a/model/tests/test_lock_level.py b/model/tests/test_lock_level.py
--- a/model/tests/test_lock_level.py	1970-01-01 00:00:00.000000000 +0000
+++ b/model/tests/test_lock_level.py	2026-12-23 16:19:25.316040181 +0000
@@ -0,0 +1,55 @@
+"""Lock detector level on a window shortened while it runs."""
+
+import sys
+from pathlib import Path
+
+sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
+
+from xpdr_model.carrier import CarrierLoop, lock_average  # noqa: E402
+
+LEVEL_THRESH = 2000
+
+
+def run_samples(loop, count, bb_i, lock_window):
+    """`count` baseband samples of constant bb_i, one every 8 clocks, with the loop and the sweep off."""
+    outputs = loop.outputs()
+    for _ in range(count):
+        for slot in range(8):
+            outputs = loop.step(1 if slot == 0 else 0, bb_i, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, LEVEL_THRESH,
+                                lock_window, 0)
+    return outputs
+
+
+def shortened_window(bb_i, level, locked):
+    # LOCK_WINDOW 4 (1,024 samples), then LOCK_WINDOW 0 written 600 samples into the second window
+    loop = CarrierLoop()
+    outputs = run_samples(loop, 1024 + 2, bb_i, 4)
+    assert outputs["lock_level"] == bb_i
+    assert outputs["locked"] == locked
+    run_samples(loop, 600 - 2, bb_i, 4)
+    outputs = run_samples(loop, 2, bb_i, 0)
+    assert outputs["lock_level"] == level
+    assert outputs["locked"] == locked
+
+    # the next whole windows keep the lock decision
+    for _ in range(3):
+        outputs = run_samples(loop, 64, bb_i, 0)
+        assert outputs["lock_level"] == bb_i
+        assert outputs["locked"] == locked
+
+
+def test_shortened_window_saturates_high():
+    shortened_window(5597, 32767, 1)
+
+
+def test_shortened_window_saturates_low():
+    shortened_window(-5597, -32768, 0)
+
+
+def test_level_limits():
+    # 600 samples of +/-5,597 shifted by 6, and the full-scale sum of a LOCK_WINDOW 0 run of 2^21 samples
+    assert lock_average(600 * 5597, 0) == 32767
+    assert lock_average(-600 * 5597, 0) == -32768
+    assert lock_average(64 * 32767, 0) == 32767
+    assert lock_average(-(1 << 21) * 32768, 0) == -32768
+    assert lock_average(64 * -32768, 0) == -32768

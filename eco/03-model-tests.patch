--- a/tests/model/test_model.py
+++ b/tests/model/test_model.py
@@ -140,8 +140,8 @@
     decoder = fresh()
     decoder.feed(*model.control_beat(2, 100))
     assert (decoder.active_code, decoder.cap) == (2, 100)
-    for beats in ([model.control_beat(1, 0)], [model.control_beat(3, 3073)],
-                  [(0x01 << 8 | 50 << 16, 1, 0), (0, 0, 1)], [model.control_beat(1, 50, kind=2)]):
+    for beats in ([model.control_beat(1, 0)], [(0x01 << 8 | 50 << 16, 1, 0), (0, 0, 1)],
+                  [model.control_beat(1, 50, kind=2)]):
         decoder.feed_packet(beats)
         assert (decoder.active_code, decoder.cap) == (2, 100)
     decoder.feed(*model.control_beat(1, 3072))
@@ -150,6 +150,18 @@
     assert (decoder.active_code, decoder.cap) == (0, 1)
 
 
+def test_control_cap_above_3072_takes_3072():
+    # only the most reliable position has a column, so no query within the cap hits
+    decoder = fresh()
+    decoder.feed_packet(model.code_beats(3, 128, columns_with({0: 0x8000})))
+    for cap, kept in ((3071, 3071), (3072, 3072), (3073, 3072), (4095, 3072)):
+        decoder.feed(*model.control_beat(2, 100))
+        decoder.feed(*model.control_beat(3, cap))
+        assert (decoder.active_code, decoder.cap) == (3, kept)
+        decoder.feed_packet(model.codeword_beats([-31] + [1] * 127))
+        assert decoder.results[-1][1:4] == (kept, 1, 3)
+
+
 def test_short_column_packet_leaves_code_unwritten():
     decoder = fresh()
     decoder.feed_packet(model.code_beats(1, 50, [0x8001] * 128))

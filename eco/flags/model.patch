diff -u a/model/redondela_tv.py b/model/redondela_tv.py
--- a/model/redondela_tv.py
+++ b/model/redondela_tv.py
@@ -3,7 +3,9 @@
 
 POINTS_MAX = 256
 HITS_MAX = 511
-ID_VALUE = 0x52540002
+ID_VALUE = 0x52540003
+STATUS_DROPPED = 1 << 2
+STATUS_SUPPRESSED = 1 << 3
 
 
 # fixed-point helpers
@@ -353,6 +355,17 @@
     return tracks
 
 
+# sticky STATUS bits after a stream, with no clear written during it
+def status_flags(cfg, frames):
+    flags = 0
+    for hits in frames:
+        if len(hits) > POINTS_MAX:
+            flags |= STATUS_DROPPED
+        if not kept(cfg, min(len(hits), HITS_MAX)):
+            flags |= STATUS_SUPPRESSED
+    return flags
+
+
 # double-precision reference
 
 def eigen_float(m6):
diff -u a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -748,7 +748,7 @@
 
 
 def test_id_value():
-    assert tv.ID_VALUE == 0x52540002
+    assert tv.ID_VALUE == 0x52540003
 
 
 def test_min_hits_reset_value_keeps_every_frame():
@@ -794,3 +794,48 @@
     assert tv.unpack_track(tv.stream_tracks(cfg, frames, first=False)[0])["first"] == 0
     cfg.min_hits = 0
     assert len(tv.stream_tracks(cfg, frames)) == len(frames)
+
+
+# sticky status flags
+
+def test_status_flag_bits():
+    assert tv.STATUS_DROPPED == 0x4
+    assert tv.STATUS_SUPPRESSED == 0x8
+
+
+def test_status_flags_stay_clear_without_drops_or_suppression():
+    rng = numpy.random.default_rng(34)
+    frames = [pixel_hits(count, rng) for count in (1, 2, 255, 256)]
+    for threshold in (0, 1):
+        cfg = track_config()
+        cfg.min_hits = threshold
+        assert tv.status_flags(cfg, frames) == 0
+        assert tv.status_flags(cfg, []) == 0
+
+
+@pytest.mark.parametrize("count", (257, 258, 511, 512, 600))
+def test_status_dropped_beyond_256_hits(count):
+    rng = numpy.random.default_rng(35)
+    cfg = track_config()
+    frames = [pixel_hits(3, rng), pixel_hits(count, rng), pixel_hits(4, rng)]
+    assert tv.status_flags(cfg, frames) == tv.STATUS_DROPPED
+
+
+def test_status_suppressed_follows_min_hits():
+    rng = numpy.random.default_rng(36)
+    cfg = track_config()
+    cfg.min_hits = 10
+    frames = [pixel_hits(count, rng) for count in (10, 40, 11)]
+    assert tv.status_flags(cfg, frames) == 0
+    frames.append(pixel_hits(9, rng))
+    assert tv.status_flags(cfg, frames) == tv.STATUS_SUPPRESSED
+    assert len(tv.stream_tracks(cfg, frames)) == len(frames) - 1
+
+
+def test_status_flags_at_saturation():
+    # hits saturates at 511, so a frame of 600 hits meets min_hits 511
+    rng = numpy.random.default_rng(37)
+    cfg = track_config()
+    cfg.min_hits = 511
+    assert tv.status_flags(cfg, [pixel_hits(600, rng)]) == tv.STATUS_DROPPED
+    assert tv.status_flags(cfg, [pixel_hits(300, rng)]) == tv.STATUS_DROPPED | tv.STATUS_SUPPRESSED

diff -u a/model/redondela_tv.py b/model/redondela_tv.py
--- a/model/redondela_tv.py
+++ b/model/redondela_tv.py
@@ -3,6 +3,7 @@
 
 POINTS_MAX = 256
 HITS_MAX = 511
+ID_VALUE = 0x52540002
 
 
 # fixed-point helpers
@@ -52,6 +53,7 @@
     drift: int = 0
     origin: list = field(default_factory=lambda: [(0, 0)] * 4)
     orient: list = field(default_factory=lambda: [0] * 4)
+    min_hits: int = 0
 
 
 def table_entry(offset, slope):
@@ -300,6 +302,12 @@
 
 # whole frame
 
+def kept(cfg, count):
+    if not 0 <= cfg.min_hits <= HITS_MAX:
+        raise ValueError("min_hits out of range")
+    return count >= cfg.min_hits
+
+
 def frame(cfg, hits, first=False):
     if not hits:
         raise ValueError("empty frame")
@@ -324,7 +332,7 @@
     word = pack_track(c[0], c[1], c[2], eig["ux"], eig["uy"], eig["uz"],
                       count, first, exp, trace_mant, lambda_mant)
     return {
-        "points": points, "times": times, "hits": count, "sums": sums,
+        "points": points, "times": times, "hits": count, "kept": kept(cfg, count), "sums": sums,
         "centroid": c, "moments": m6, "eigen": eig,
         "exp": exp, "trace_mant": trace_mant, "lambda_mant": lambda_mant, "word": word,
     }
@@ -334,6 +342,17 @@
     return frame(cfg, hits, first)["word"]
 
 
+# a suppressed frame is computed in full but leaves no track, and the first
+# flag goes to the first track that does leave
+def stream_tracks(cfg, frames, first=True):
+    tracks = []
+    for hits in frames:
+        result = frame(cfg, hits, first and not tracks)
+        if result["kept"]:
+            tracks.append(result["word"])
+    return tracks
+
+
 # double-precision reference
 
 def eigen_float(m6):
diff -u a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -740,3 +740,57 @@
         assert angle(direction(result["eigen"]), reference) < 1e-3
         assert eigenvalue(result["eigen"]) == pytest.approx(lam, rel=0.005)
     assert checked > 30
+
+
+# minimum frame size
+
+MIN_HITS_SIZES = (1, 2, 3, 255, 256, 257, 258, 510, 511, 512, 600)
+
+
+def test_id_value():
+    assert tv.ID_VALUE == 0x52540002
+
+
+def test_min_hits_reset_value_keeps_every_frame():
+    cfg = track_config()
+    assert cfg.min_hits == 0
+    rng = numpy.random.default_rng(30)
+    for count in (1, 2, 300):
+        assert tv.frame(cfg, pixel_hits(count, rng))["kept"]
+
+
+@pytest.mark.parametrize("threshold", (0, 1, 2, 256, 257, 511))
+def test_min_hits_thresholds(threshold):
+    rng = numpy.random.default_rng(31)
+    cfg = track_config()
+    limited = tv.Config(table=cfg.table, drift=cfg.drift, origin=cfg.origin, orient=cfg.orient, min_hits=threshold)
+    for count in MIN_HITS_SIZES:
+        words = pixel_hits(count, rng)
+        result = tv.frame(limited, words)
+        assert result["kept"] == (min(count, 511) >= threshold), count
+        assert result["word"] == tv.frame_track(cfg, words)
+
+
+def test_min_hits_out_of_range():
+    rng = numpy.random.default_rng(32)
+    words = pixel_hits(3, rng)
+    for value in (-1, 512):
+        cfg = track_config()
+        cfg.min_hits = value
+        with pytest.raises(ValueError):
+            tv.frame(cfg, words)
+
+
+def test_stream_first_flag_after_suppressed_frames():
+    rng = numpy.random.default_rng(33)
+    cfg = track_config()
+    cfg.min_hits = 10
+    frames = [pixel_hits(count, rng) for count in (3, 9, 10, 40, 1, 11)]
+    tracks = tv.stream_tracks(cfg, frames)
+    assert [tv.unpack_track(word)["hits"] for word in tracks] == [10, 40, 11]
+    assert [tv.unpack_track(word)["first"] for word in tracks] == [1, 0, 0]
+    assert tracks[0] == tv.frame_track(cfg, frames[2], first=True)
+    assert tracks[1:] == [tv.frame_track(cfg, hits) for hits in (frames[3], frames[5])]
+    assert tv.unpack_track(tv.stream_tracks(cfg, frames, first=False)[0])["first"] == 0
+    cfg.min_hits = 0
+    assert len(tv.stream_tracks(cfg, frames)) == len(frames)

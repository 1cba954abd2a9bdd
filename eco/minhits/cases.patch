diff -u a/tests/gen_cases.py b/tests/gen_cases.py
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -5,8 +5,14 @@
 sets of 70 words: TABLE[0..63], DRIFT, ORIGIN[0..3], ORIENT), NAME.hits (hit
 words) and NAME.trk (one expected track word per frame, first flag clear).
 The second line of every file holds its entry count.
+
+With --minhits DIR it writes only the cases of the MINHITS tests, into DIR,
+and leaves tests/cases alone. Their NAME.trk holds every frame's track, kept
+or not, and NAME.keep one word per threshold the bench applies to the case:
+the threshold in bits 79:64 and, in bits 63:0, the frames that the model keeps.
 """
 
+import argparse
 import math
 import random
 import sys
@@ -34,6 +40,16 @@
 CORE_RESET_CUT_HIT = 60
 SHORT_SIZES = (1, 10, 64)
 SHORT_EACH = 12
+THRESHOLD_SIZES = (1, 2, 3, 255, 256, 257, 258, 510, 511, 512, 700)
+THRESHOLD_VALUES = (0, 1, 2, 256, 257, 511)
+MIXED_SHORT = (1, 2, 5, 10, 30, 63)
+MIXED_LONG = (64, 65, 100, 145, 160, 200, 257, 520)
+MIXED_THRESHOLDS = (0, 64, 146)
+HOLD_SIZES = (100, 5, 90, 3, 80, 4, 2, 70, 1, 60)
+HOLD_THRESHOLD = 20
+THROUGHPUT_FRAMES = 40
+THROUGHPUT_KEPT_HITS = 176
+THROUGHPUT_THRESHOLD = 170
 
 
 # configurations
@@ -282,26 +298,89 @@
 
 # writers
 
-def write(name, words, digits):
-    path = CASES / name
+def write(name, words, digits, folder=CASES):
+    path = folder / name
     lines = [HEADER, f"{len(words):0{digits}x}\n"] + [f"{w:0{digits}x}\n" for w in words]
     path.write_text("".join(lines))
     return path.stat().st_size
 
 
-def write_case(name, configs, frames, tracks):
-    size = write(f"{name}.cfg", [w for cfg in configs for w in config_words(cfg)], 8) if configs else 0
+def write_case(name, configs, frames, tracks, folder=CASES):
+    size = write(f"{name}.cfg", [w for cfg in configs for w in config_words(cfg)], 8, folder) if configs else 0
     if frames is not None:
-        size += write(f"{name}.hits", [w for hits in frames for w in hits], 16)
-        size += write(f"{name}.trk", tracks, 32)
+        size += write(f"{name}.hits", [w for hits in frames for w in hits], 16, folder)
+        size += write(f"{name}.trk", tracks, 32, folder)
     return size
 
 
+def keep_words(cfg, frames, thresholds):
+    if len(frames) > 64:
+        raise ValueError("a keep mask holds 64 frames")
+    results = [model.frame(cfg, hits) for hits in frames]
+    words = []
+    for threshold in thresholds:
+        cfg.min_hits = threshold
+        mask = sum(int(model.kept(cfg, result["hits"])) << index for index, result in enumerate(results))
+        words.append((threshold << 64) | mask)
+    cfg.min_hits = 0
+    return words
+
+
+def write_minhits_case(folder, name, cfg, frames, thresholds):
+    size = write_case(name, [cfg], frames, tracks_of(cfg, frames), folder)
+    return size + write(f"{name}.keep", keep_words(cfg, frames, thresholds), 20, folder)
+
+
+def minhits_cases(folder):
+    """Frames around each threshold, short and long frames back to back, the held port and a throughput stream."""
+    folder.mkdir(parents=True, exist_ok=True)
+    if folder.resolve() == CASES.resolve():
+        raise ValueError("the MINHITS cases must not be written into tests/cases")
+    rng = random.Random(20250301)
+    cfg = main_config()
+    sizes = {}
+
+    frames = [track_hits(cfg, rng, count) for count in THRESHOLD_SIZES]
+    sizes["thresholds"] = write_minhits_case(folder, "thresholds", cfg, frames, THRESHOLD_VALUES)
+
+    # three short frames open the stream, then short and long frames alternate
+    counts = [1, 5, 40]
+    longs = list(MIXED_LONG) * 2
+    rng.shuffle(longs)
+    for count in longs:
+        counts += [rng.choice(MIXED_SHORT), count]
+    frames = [track_hits(cfg, rng, count) for count in counts]
+    sizes["mixed"] = write_minhits_case(folder, "mixed", cfg, frames, MIXED_THRESHOLDS)
+
+    frames = [track_hits(cfg, rng, count) for count in HOLD_SIZES]
+    sizes["hold"] = write_minhits_case(folder, "hold", cfg, frames, (HOLD_THRESHOLD,))
+
+    # every fourth frame falls below the threshold
+    counts = [FULL_RATE_HITS if frame % 4 == 1 else THROUGHPUT_KEPT_HITS for frame in range(THROUGHPUT_FRAMES)]
+    frames = [track_hits(cfg, rng, count) for count in counts]
+    sizes["throughput"] = write_minhits_case(folder, "throughput", cfg, frames, (THROUGHPUT_THRESHOLD,))
+    return sizes
+
+
 def tracks_of(cfg, frames):
     return [model.frame_track(cfg, hits) for hits in frames]
 
 
+def report(sizes):
+    total = sum(sizes.values())
+    for name, size in sizes.items():
+        print(f"{name:12s} {size:8d} bytes")
+    print(f"{'total':12s} {total:8d} bytes")
+
+
 def main():
+    parser = argparse.ArgumentParser()
+    parser.add_argument("--minhits", type=Path, metavar="DIR", help="write only the MINHITS cases, into DIR")
+    args = parser.parse_args()
+    if args.minhits is not None:
+        report(minhits_cases(args.minhits))
+        return
+
     CASES.mkdir(parents=True, exist_ok=True)
     for old in CASES.glob("*"):
         if old.suffix in (".cfg", ".hits", ".trk"):
@@ -368,11 +447,7 @@
     frames = [set_last([model.hit_word(0, 40, 17, 900, 300, False), model.hit_word(2, 41, 19, 905, 310, False),
                         model.hit_word(1, 43, 18, 915, 290, False)])]
     sizes["sweep"] = write_case("sweep", None, frames, tracks_of(cfg, frames))
-
-    total = sum(sizes.values())
-    for name, size in sizes.items():
-        print(f"{name:12s} {size:8d} bytes")
-    print(f"{'total':12s} {total:8d} bytes")
+    report(sizes)
 
 
 if __name__ == "__main__":

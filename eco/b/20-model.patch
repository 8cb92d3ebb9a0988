--- a/model/dice_model.py
+++ b/model/dice_model.py
@@ -20,6 +20,7 @@
 FLAG_LOWC = 1 << 46
 FLAG_CLIP = 1 << 47
 FLAG_INVALID = 1 << 48
+FLAG_LOWA = 1 << 49
 
 CLIP_LEVEL_RESET = 0xFFFF
 LC_SHIFT_RESET = 3
@@ -122,10 +123,11 @@
 
 
 def fit_fields(samples8, class_word320, clip_level=CLIP_LEVEL_RESET,
-               lc_shift=LC_SHIFT_RESET, defect=0, rounding=False):
+               lc_shift=LC_SHIFT_RESET, defect=0, rounding=False, threshold=0):
     """samples8[2s+t]: tap t of subframe s. Returns every intermediate value.
 
-    rounding selects ECO A, I and Q rounded instead of truncated.
+    rounding selects ECO A, I and Q rounded instead of truncated. threshold is
+    CTRL.THRESHOLD of ECO B, 0 flags no pixel.
     """
     if len(samples8) != 8:
         raise ValueError("eight samples expected")
@@ -168,12 +170,14 @@
     lowc = amplitude < (ambient >> (lc_shift & 0xF))
     clip = any(value >= (clip_level & 0xFFFF) for value in samples)
     defect = bool(defect & 1)
+    lowa = (amplitude >> 6) < (threshold & 0xFF)
 
     word = phase | (amplitude << 16) | (ambient << 30)
     word |= FLAG_SAT if sat else 0
     word |= FLAG_DEFECT if defect else 0
     word |= FLAG_LOWC if lowc else 0
     word |= FLAG_CLIP if clip else 0
+    word |= FLAG_LOWA if lowa else 0
 
     return {
         "lanes": lanes, "sums": sums, "i18": i18, "q18": q18,
@@ -182,12 +186,14 @@
         "mag": mag, "z": z, "phase16": phase16, "offset": offset,
         "amp_full": amp_full, "amplitude": amplitude, "amp_sat": amp_sat,
         "phase": phase, "sat": sat, "defect": defect, "lowc": lowc,
-        "clip": clip, "word": word,
+        "clip": clip, "lowa": lowa, "word": word,
     }
 
 
-def fit_pixel(samples8, class_word320, clip_level, lc_shift, defect, rounding=False):
-    return fit_fields(samples8, class_word320, clip_level, lc_shift, defect, rounding)["word"]
+def fit_pixel(samples8, class_word320, clip_level, lc_shift, defect, rounding=False,
+              threshold=0):
+    return fit_fields(samples8, class_word320, clip_level, lc_shift, defect, rounding,
+                      threshold)["word"]
 
 
 def decode_result(word):
@@ -200,7 +206,8 @@
         "lowc": (word >> 46) & 1,
         "clip": (word >> 47) & 1,
         "invalid": (word >> 48) & 1,
-        "spare": word >> 49,
+        "lowa": (word >> 49) & 1,
+        "spare": word >> 50,
     }
 
 
@@ -334,7 +341,7 @@
 
 
 def run_streams(sample_beats, class_beats, table, clip_level=CLIP_LEVEL_RESET,
-                lc_shift=LC_SHIFT_RESET, rounding=False):
+                lc_shift=LC_SHIFT_RESET, rounding=False, threshold=0):
     """sample_beats: (tdata, tuser, tlast); class_beats: (tdata, tlast).
 
     Returns the result words in the order the block sends them. The engine
@@ -353,7 +360,7 @@
             beat = strip.classes[pixel]
             word = class_words[beat & 0xFF]
             results.append(fit_pixel(pixel_samples(strip, pixel), word, clip_level,
-                                     lc_shift, (beat >> 8) & 1, rounding))
+                                     lc_shift, (beat >> 8) & 1, rounding, threshold))
     return results
 
 
@@ -415,8 +422,9 @@
                                                         fields["offset"]),
         "amplitude %d (full %d)" % (fields["amplitude"], fields["amp_full"]),
         "ambient   %d" % fields["ambient"],
-        "flags     SAT=%d DEFECT=%d LOWC=%d CLIP=%d" % (fields["sat"], fields["defect"],
-                                                     fields["lowc"], fields["clip"]),
+        "flags     SAT=%d DEFECT=%d LOWC=%d CLIP=%d LOWA=%d" % (fields["sat"], fields["defect"],
+                                                            fields["lowc"], fields["clip"],
+                                                            fields["lowa"]),
         "word      %016x" % fields["word"],
     ]
     return "\n".join(lines)
@@ -434,7 +442,7 @@
                    for r in range(3)] for s in range(SUBFRAMES)]
         word = pack_class_word(nested, parse_int(args.offset))
     fields = fit_fields(samples, word, parse_int(args.clip_level), parse_int(args.lc_shift),
-                        1 if args.defect else 0, args.round)
+                        1 if args.defect else 0, args.round, parse_int(args.threshold))
     print(format_fields(fields))
 
 
@@ -443,7 +451,7 @@
     class_beats = [unpack_class_beat(e) for e in read_hex(args.cls)]
     table = read_hex(args.table)
     results = run_streams(sample_beats, class_beats, table, parse_int(args.clip_level),
-                          parse_int(args.lc_shift), args.round)
+                          parse_int(args.lc_shift), args.round, parse_int(args.threshold))
     if args.output:
         write_hex(args.output, results, 16)
     else:
@@ -480,6 +488,7 @@
     pixel.add_argument("--clip-level", default=str(CLIP_LEVEL_RESET))
     pixel.add_argument("--lc-shift", default=str(LC_SHIFT_RESET))
     pixel.add_argument("--round", action="store_true", help="ECO A rounding of I and Q")
+    pixel.add_argument("--threshold", default="0", help="ECO B CTRL.THRESHOLD")
     pixel.set_defaults(handler=command_pixel)
 
     streams = sub.add_parser("streams", help="run hex stream files through the model")
@@ -489,6 +498,7 @@
     streams.add_argument("--clip-level", default=str(CLIP_LEVEL_RESET))
     streams.add_argument("--lc-shift", default=str(LC_SHIFT_RESET))
     streams.add_argument("--round", action="store_true", help="ECO A rounding of I and Q")
+    streams.add_argument("--threshold", default="0", help="ECO B CTRL.THRESHOLD")
     streams.add_argument("--output", "-o")
     streams.add_argument("--expect", help="compare with an expected result file")
     streams.set_defaults(handler=command_streams)
--- a/model/gen_vectors.py
+++ b/model/gen_vectors.py
@@ -32,8 +32,9 @@
 
 # Model options of the ECO vector sets
 ECO_OPTIONS = {
-    None: {"rounding": False},
-    "a": {"rounding": True},
+    None: {"rounding": False, "threshold": 0},
+    "a": {"rounding": True, "threshold": 0},
+    "b": {"rounding": True, "threshold": 0x10},
 }
 
 
@@ -327,15 +328,18 @@
 
 def new_counts():
     return {"words": 0, "sat": 0, "sat_amp": 0, "sat_amb_low": 0, "sat_amb_high": 0,
-            "defect": 0, "lowc": 0, "clip": 0, "clip_below_ffff": 0, "invalid": 0}
+            "defect": 0, "lowc": 0, "clip": 0, "clip_below_ffff": 0, "invalid": 0,
+            "lowa": 0, "lowa_edge": 0, "above_edge": 0}
 
 
 def flag_line(label, counts):
     return ("  %-9s %4d words: SAT %d (amplitude %d, ambient<0 %d, ambient>16383 %d), "
-            "DEFECT %d, LOWC %d, CLIP %d (%d with no sample at 0xFFFF), INVALID %d"
+            "DEFECT %d, LOWC %d, CLIP %d (%d with no sample at 0xFFFF), INVALID %d, "
+            "LOWA %d (%d one step below the threshold, %d at it)"
             % (label, counts["words"], counts["sat"], counts["sat_amp"], counts["sat_amb_low"],
                counts["sat_amb_high"], counts["defect"], counts["lowc"], counts["clip"],
-               counts["clip_below_ffff"], counts["invalid"]))
+               counts["clip_below_ffff"], counts["invalid"], counts["lowa"],
+               counts["lowa_edge"], counts["above_edge"]))
 
 
 def statistics(name, strips, class_words, clip_level, lc_shift, results, calibrated, options):
@@ -358,9 +362,11 @@
 
             fields = model.fit_fields(pixel.samples, class_words[pixel.class_beat & 0xFF],
                                       clip_level, lc_shift, (pixel.class_beat >> 8) & 1,
-                                      options["rounding"])
-            for flag in ("sat", "defect", "lowc", "clip"):
+                                      options["rounding"], options["threshold"])
+            for flag in ("sat", "defect", "lowc", "clip", "lowa"):
                 counts[flag] += decoded[flag]
+            counts["lowa_edge"] += decoded["amplitude"] >> 6 == options["threshold"] - 1
+            counts["above_edge"] += decoded["amplitude"] >> 6 == options["threshold"]
             counts["sat_amp"] += fields["amp_sat"]
             counts["sat_amb_low"] += fields["ambient_low"]
             counts["sat_amb_high"] += fields["ambient_high"]
@@ -422,6 +428,8 @@
     wanted = ["sat_amp", "sat_amb_low", "sat_amb_high", "defect", "lowc", "clip"]
     if options["rounding"]:
         wanted.append("rounded_up")
+    if options["threshold"]:
+        wanted += ["lowa", "lowa_edge", "above_edge"]
     if clip_level < 0xFFFF:
         wanted.append("clip_below_ffff")
     for key in wanted:
@@ -484,7 +492,7 @@
     ties = {"positive": 0, "negative": 0}
     for name, smp, cls, table, clip_level, lc_shift, pixels, malformed, calibrated in runs:
         results = model.run_streams(smp, cls, table, clip_level, lc_shift,
-                                    options["rounding"])
+                                    options["rounding"], options["threshold"])
         if len(results) != len(pixels) * PIXELS:
             raise SystemExit("%s: %d results for %d strips" % (name, len(results), len(pixels)))
         counts, lines = statistics(name, pixels, table, clip_level, lc_shift, results,
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -208,6 +208,77 @@
     assert rounded["q18"] == reference_round(rounded["sums"][1])
 
 
+# -----------------------------------------------------------------------------
+# ECO B low-amplitude flag
+# -----------------------------------------------------------------------------
+
+def test_threshold_zero_flags_nothing():
+    rng = random.Random(7)
+    word = single_class(i_tap_a=2047, q_tap_b=-2048, ambient=100)
+    for _ in range(300):
+        samples = [rng.randrange(0x10000) for _ in range(8)]
+        fields = model.fit_fields(samples, word, rounding=True, threshold=0)
+        assert not fields["lowa"]
+        assert fields["word"] == model.fit_fields(samples, word, rounding=True)["word"]
+    fields = model.fit_fields([0] * 8, single_class(i_tap_a=2047), threshold=0)
+    assert fields["amplitude"] == 0
+    assert not fields["lowa"]
+
+
+def test_threshold_edge():
+    word = single_class(i_tap_a=2047)
+    seen = set()
+    for sample in range(0, 0x10000, 7):
+        for threshold in (1, 0x10, 0x80, 0xFF):
+            fields = model.fit_fields([sample] + [0] * 7, word, rounding=True,
+                                      threshold=threshold)
+            below = fields["amplitude"] < 64 * threshold
+            assert fields["lowa"] == below
+            assert bool(fields["word"] & model.FLAG_LOWA) == below
+            if fields["amplitude"] >> 6 in (threshold - 1, threshold):
+                seen.add((threshold, fields["amplitude"] >> 6 == threshold))
+    assert len(seen) == 8
+
+
+def test_threshold_largest_values():
+    coefficients = [[[2047, 2047], [0, 0], [0, 0]] for _ in range(4)]
+    word = model.pack_class_word(coefficients, 0)
+    fields = model.fit_fields([0xFFFF] * 8, word, rounding=True, threshold=0xFF)
+    assert fields["amplitude"] == 16383
+    assert not fields["lowa"]
+    word = single_class(i_tap_a=2047)
+    steps = {}
+    for sample in range(60000, 0x10000):
+        fields = model.fit_fields([sample] + [0] * 7, word, rounding=True, threshold=0xFF)
+        steps.setdefault(fields["amplitude"] >> 6, set()).add(fields["lowa"])
+    assert steps[0xFE] == {True}
+    assert steps[0xFF] == {False}
+
+
+def test_threshold_only_sets_bit_49():
+    rng = random.Random(8)
+    word = single_class(i_tap_a=1500, q_tap_b=900, ambient=200, offset=0x0F0F)
+    for _ in range(300):
+        samples = [rng.randrange(0x10000) for _ in range(8)]
+        plain = model.fit_fields(samples, word, 0xC000, 2, 1, rounding=True)["word"]
+        flagged = model.fit_fields(samples, word, 0xC000, 2, 1, rounding=True,
+                                   threshold=rng.randrange(256))["word"]
+        assert flagged & ~model.FLAG_LOWA == plain
+        assert model.decode_result(flagged)["spare"] == 0
+
+
+def test_invalid_words_carry_no_flag():
+    table = random_table()
+    rows, classes = strip_streams(20)
+    rows[1] = rows[1][:10]
+    rows[1][9][2] = 1
+    results = model.run_streams(flat(rows), [tuple(b) for b in classes], table,
+                                rounding=True, threshold=0xFF)
+    assert all(word == model.FLAG_INVALID for word in results[10:])
+    assert all(word & model.FLAG_LOWA for word in results[:10]
+               if (word >> 16) & 0x3FFF < 16320)
+
+
 def test_phase_offset_wraps():
     base = model.fit_fields([0, 40000] + [0] * 6, single_class(q_tap_b=2047))
     shifted = model.fit_fields([0, 40000] + [0] * 6, single_class(q_tap_b=2047, offset=0xF000))
@@ -482,6 +553,7 @@
 
 @pytest.mark.parametrize("eco, options", [
     ("eco_a", {"rounding": True}),
+    ("eco_b", {"rounding": True, "threshold": 0x10}),
 ])
 def test_committed_eco_vectors_match_model(eco, options):
     folder = os.path.join(CASES, eco)

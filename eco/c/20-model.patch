--- a/model/dice_model.py
+++ b/model/dice_model.py
@@ -123,11 +123,14 @@
 
 
 def fit_fields(samples8, class_word320, clip_level=CLIP_LEVEL_RESET,
-               lc_shift=LC_SHIFT_RESET, defect=0, rounding=False, threshold=0):
+               lc_shift=LC_SHIFT_RESET, defect=0, rounding=False, threshold=0,
+               mask=False):
     """samples8[2s+t]: tap t of subframe s. Returns every intermediate value.
 
     rounding selects ECO A, I and Q rounded instead of truncated. threshold is
-    CTRL.THRESHOLD of ECO B, 0 flags no pixel.
+    CTRL.THRESHOLD of ECO B, 0 flags no pixel. mask selects ECO C, where a
+    DEFECT word reads 0 in phase and amplitude. The fields returned are those
+    ahead of the mask.
     """
     if len(samples8) != 8:
         raise ValueError("eight samples expected")
@@ -172,7 +175,8 @@
     defect = bool(defect & 1)
     lowa = (amplitude >> 6) < (threshold & 0xFF)
 
-    word = phase | (amplitude << 16) | (ambient << 30)
+    word = 0 if mask and defect else phase | (amplitude << 16)
+    word |= ambient << 30
     word |= FLAG_SAT if sat else 0
     word |= FLAG_DEFECT if defect else 0
     word |= FLAG_LOWC if lowc else 0
@@ -191,9 +195,9 @@
 
 
 def fit_pixel(samples8, class_word320, clip_level, lc_shift, defect, rounding=False,
-              threshold=0):
+              threshold=0, mask=False):
     return fit_fields(samples8, class_word320, clip_level, lc_shift, defect, rounding,
-                      threshold)["word"]
+                      threshold, mask)["word"]
 
 
 def decode_result(word):
@@ -341,7 +345,7 @@
 
 
 def run_streams(sample_beats, class_beats, table, clip_level=CLIP_LEVEL_RESET,
-                lc_shift=LC_SHIFT_RESET, rounding=False, threshold=0):
+                lc_shift=LC_SHIFT_RESET, rounding=False, threshold=0, mask=False):
     """sample_beats: (tdata, tuser, tlast); class_beats: (tdata, tlast).
 
     Returns the result words in the order the block sends them. The engine
@@ -360,7 +364,7 @@
             beat = strip.classes[pixel]
             word = class_words[beat & 0xFF]
             results.append(fit_pixel(pixel_samples(strip, pixel), word, clip_level,
-                                     lc_shift, (beat >> 8) & 1, rounding, threshold))
+                                     lc_shift, (beat >> 8) & 1, rounding, threshold, mask))
     return results
 
 
@@ -442,7 +446,8 @@
                    for r in range(3)] for s in range(SUBFRAMES)]
         word = pack_class_word(nested, parse_int(args.offset))
     fields = fit_fields(samples, word, parse_int(args.clip_level), parse_int(args.lc_shift),
-                        1 if args.defect else 0, args.round, parse_int(args.threshold))
+                        1 if args.defect else 0, args.round, parse_int(args.threshold),
+                        args.mask)
     print(format_fields(fields))
 
 
@@ -451,7 +456,8 @@
     class_beats = [unpack_class_beat(e) for e in read_hex(args.cls)]
     table = read_hex(args.table)
     results = run_streams(sample_beats, class_beats, table, parse_int(args.clip_level),
-                          parse_int(args.lc_shift), args.round, parse_int(args.threshold))
+                          parse_int(args.lc_shift), args.round, parse_int(args.threshold),
+                          args.mask)
     if args.output:
         write_hex(args.output, results, 16)
     else:
@@ -489,6 +495,7 @@
     pixel.add_argument("--lc-shift", default=str(LC_SHIFT_RESET))
     pixel.add_argument("--round", action="store_true", help="ECO A rounding of I and Q")
     pixel.add_argument("--threshold", default="0", help="ECO B CTRL.THRESHOLD")
+    pixel.add_argument("--mask", action="store_true", help="ECO C mask of DEFECT words")
     pixel.set_defaults(handler=command_pixel)
 
     streams = sub.add_parser("streams", help="run hex stream files through the model")
@@ -499,6 +506,7 @@
     streams.add_argument("--lc-shift", default=str(LC_SHIFT_RESET))
     streams.add_argument("--round", action="store_true", help="ECO A rounding of I and Q")
     streams.add_argument("--threshold", default="0", help="ECO B CTRL.THRESHOLD")
+    streams.add_argument("--mask", action="store_true", help="ECO C mask of DEFECT words")
     streams.add_argument("--output", "-o")
     streams.add_argument("--expect", help="compare with an expected result file")
     streams.set_defaults(handler=command_streams)
--- a/model/gen_vectors.py
+++ b/model/gen_vectors.py
@@ -32,11 +32,15 @@
 
 # Model options of the ECO vector sets
 ECO_OPTIONS = {
-    None: {"rounding": False, "threshold": 0},
-    "a": {"rounding": True, "threshold": 0},
-    "b": {"rounding": True, "threshold": 0x10},
+    None: {"rounding": False, "threshold": 0, "mask": False},
+    "a": {"rounding": True, "threshold": 0, "mask": False},
+    "b": {"rounding": True, "threshold": 0x10, "mask": False},
+    "c": {"rounding": True, "threshold": 0x10, "mask": True},
 }
 
+# Malformed strips with a short sample row, and the length of that row
+SHORT_ROWS = ((0, 200), (4, 150))
+
 
 # -----------------------------------------------------------------------------
 # Least-squares rows
@@ -316,6 +320,13 @@
     return sample_beats, class_beats
 
 
+def mark_short_rows(strips):
+    """DEFECT on the last pixel of each short sample row and on the first one missing."""
+    for index, length in SHORT_ROWS:
+        for pixel in (length - 1, length):
+            strips[index][pixel].class_beat |= 0x100
+
+
 # -----------------------------------------------------------------------------
 # Statistics and coverage
 # -----------------------------------------------------------------------------
@@ -329,7 +340,8 @@
 def new_counts():
     return {"words": 0, "sat": 0, "sat_amp": 0, "sat_amb_low": 0, "sat_amb_high": 0,
             "defect": 0, "lowc": 0, "clip": 0, "clip_below_ffff": 0, "invalid": 0,
-            "lowa": 0, "lowa_edge": 0, "above_edge": 0}
+            "lowa": 0, "lowa_edge": 0, "above_edge": 0,
+            "no_defect": 0, "defect_sat_amp": 0, "defect_lowa": 0, "defect_by_invalid": 0}
 
 
 def flag_line(label, counts):
@@ -342,6 +354,18 @@
                counts["lowa_edge"], counts["above_edge"]))
 
 
+def defects_by_invalid(results):
+    """DEFECT words beside an INVALID word of their strip."""
+    count = 0
+    for index, word in enumerate(results):
+        if not word & model.FLAG_DEFECT:
+            continue
+        pixel = index % PIXELS
+        beside = [index + step for step in (-1, 1) if 0 <= pixel + step < PIXELS]
+        count += any(results[k] == model.FLAG_INVALID for k in beside)
+    return count
+
+
 def statistics(name, strips, class_words, clip_level, lc_shift, results, calibrated, options):
     groups = {"full": new_counts(), "plausible": new_counts()}
     amplitudes = []
@@ -362,7 +386,7 @@
 
             fields = model.fit_fields(pixel.samples, class_words[pixel.class_beat & 0xFF],
                                       clip_level, lc_shift, (pixel.class_beat >> 8) & 1,
-                                      options["rounding"], options["threshold"])
+                                      options["rounding"], options["threshold"], options["mask"])
             for flag in ("sat", "defect", "lowc", "clip", "lowa"):
                 counts[flag] += decoded[flag]
             counts["lowa_edge"] += decoded["amplitude"] >> 6 == options["threshold"] - 1
@@ -370,6 +394,9 @@
             counts["sat_amp"] += fields["amp_sat"]
             counts["sat_amb_low"] += fields["ambient_low"]
             counts["sat_amb_high"] += fields["ambient_high"]
+            counts["no_defect"] += not decoded["defect"]
+            counts["defect_sat_amp"] += decoded["defect"] and fields["amp_sat"]
+            counts["defect_lowa"] += decoded["defect"] and decoded["lowa"]
             for value in fields["sums"][:2]:
                 if value & 0x1FFF == 0x1000:
                     ties["positive" if value > 0 else "negative"] += 1
@@ -392,12 +419,18 @@
     for counts in groups.values():
         for key in total:
             total[key] += counts[key]
+    total["defect_by_invalid"] = defects_by_invalid(results)
 
     lines = ["%s" % name]
     if groups["full"]["words"]:
         lines.append(flag_line("strip 0", groups["full"]))
         lines.append(flag_line("others", groups["plausible"]))
     lines.append(flag_line("all", total))
+    if options["mask"]:
+        lines.append("  DEFECT words: %d with the amplitude saturated, %d with LOWA, %d beside "
+                     "an INVALID word; %d words without DEFECT"
+                     % (total["defect_sat_amp"], total["defect_lowa"], total["defect_by_invalid"],
+                        total["no_defect"]))
     if options["rounding"]:
         lines.append("  I and Q: %d rounded away from the floor, ties %d positive, %d negative"
                      % (ties["rounded_up"], ties["positive"], ties["negative"]))
@@ -430,6 +463,10 @@
         wanted.append("rounded_up")
     if options["threshold"]:
         wanted += ["lowa", "lowa_edge", "above_edge"]
+    if options["mask"]:
+        wanted += ["no_defect", "defect_sat_amp", "defect_lowa"]
+        if malformed:
+            wanted.append("defect_by_invalid")
     if clip_level < 0xFFFF:
         wanted.append("clip_below_ffff")
     for key in wanted:
@@ -477,6 +514,8 @@
     # malformed strips
     rng = random.Random(SEED_BAD)
     bad_strips = [realistic_strip(rng, calibrations) for _ in range(7)]
+    if options["mask"]:
+        mark_short_rows(bad_strips)
     bad_samples, bad_classes = malformed_streams(bad_strips)
 
     # expected results
@@ -492,7 +531,7 @@
     ties = {"positive": 0, "negative": 0}
     for name, smp, cls, table, clip_level, lc_shift, pixels, malformed, calibrated in runs:
         results = model.run_streams(smp, cls, table, clip_level, lc_shift,
-                                    options["rounding"], options["threshold"])
+                                    options["rounding"], options["threshold"], options["mask"])
         if len(results) != len(pixels) * PIXELS:
             raise SystemExit("%s: %d results for %d strips" % (name, len(results), len(pixels)))
         counts, lines = statistics(name, pixels, table, clip_level, lc_shift, results,
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -279,6 +279,76 @@
                if (word >> 16) & 0x3FFF < 16320)
 
 
+# -----------------------------------------------------------------------------
+# ECO C defect mask
+# -----------------------------------------------------------------------------
+
+PHASE_AMPLITUDE = (1 << 30) - 1
+
+
+def test_mask_clears_phase_and_amplitude_only():
+    rng = random.Random(9)
+    word = single_class(i_tap_a=1500, q_tap_b=-900, ambient=200, offset=0x0F0F)
+    for _ in range(300):
+        samples = [rng.randrange(0x10000) for _ in range(8)]
+        threshold = rng.randrange(256)
+        plain = model.fit_fields(samples, word, 0xC000, 2, 1, rounding=True,
+                                 threshold=threshold)
+        masked = model.fit_fields(samples, word, 0xC000, 2, 1, rounding=True,
+                                  threshold=threshold, mask=True)
+        assert masked["word"] == plain["word"] & ~PHASE_AMPLITUDE
+        assert masked["amplitude"] == plain["amplitude"]
+        assert masked["phase"] == plain["phase"]
+
+
+def test_mask_leaves_good_pixels():
+    rng = random.Random(10)
+    word = single_class(i_tap_a=2047, q_tap_b=700, ambient=100)
+    for _ in range(300):
+        samples = [rng.randrange(0x10000) for _ in range(8)]
+        assert model.fit_pixel(samples, word, 0xFFFF, 3, 0, True, 0x10, mask=True) \
+            == model.fit_pixel(samples, word, 0xFFFF, 3, 0, True, 0x10)
+
+
+def test_mask_flags_from_amplitude_ahead_of_mask():
+    coefficients = [[[2047, 2047], [0, 0], [0, 0]] for _ in range(4)]
+    saturating = model.pack_class_word(coefficients, 0)
+    fields = model.fit_fields([0xFFFF] * 8, saturating, 0xFFFF, 3, 1, rounding=True,
+                              threshold=0xFF, mask=True)
+    decoded = model.decode_result(fields["word"])
+    assert fields["amp_sat"]
+    assert decoded["sat"] and decoded["defect"] and decoded["clip"]
+    assert not decoded["lowa"]
+    assert decoded["amplitude"] == 0 and decoded["phase"] == 0
+
+    word = single_class(i_tap_a=2047, ambient=256)
+    fields = model.fit_fields([8000] + [0] * 7, word, 0xFFFF, 3, 1, rounding=True,
+                              threshold=0x10, mask=True)
+    decoded = model.decode_result(fields["word"])
+    assert fields["amplitude"] >= 64 * 0x10 and fields["amplitude"] >= fields["ambient"] >> 3
+    assert not decoded["lowa"] and not decoded["lowc"]
+    assert decoded["ambient"] == fields["ambient"] > 0
+
+    fields = model.fit_fields([400] + [30000] * 7, word, 0xFFFF, 3, 1, rounding=True,
+                              threshold=0x10, mask=True)
+    decoded = model.decode_result(fields["word"])
+    assert fields["amplitude"] > 0
+    assert decoded["lowa"] and decoded["lowc"]
+
+
+def test_mask_keeps_invalid_words():
+    table = random_table()
+    rows, classes = strip_streams(21, classes=[0x100 | c for c in range(256)])
+    rows[2] = rows[2][:30]
+    rows[2][29][2] = 1
+    results = model.run_streams(flat(rows), [tuple(b) for b in classes], table,
+                                rounding=True, threshold=0x10, mask=True)
+    assert len(results) == 256
+    assert all(word == model.FLAG_INVALID for word in results[30:])
+    assert all(word & model.FLAG_DEFECT and not word & PHASE_AMPLITUDE
+               for word in results[:30])
+
+
 def test_phase_offset_wraps():
     base = model.fit_fields([0, 40000] + [0] * 6, single_class(q_tap_b=2047))
     shifted = model.fit_fields([0, 40000] + [0] * 6, single_class(q_tap_b=2047, offset=0xF000))
@@ -551,14 +621,34 @@
     check_vector_set(CASES)
 
 
-@pytest.mark.parametrize("eco, options", [
-    ("eco_a", {"rounding": True}),
-    ("eco_b", {"rounding": True, "threshold": 0x10}),
+# ECO C sets DEFECT on the class beats beside the short sample rows of the
+# malformed strips, so its bad_cls.hex differs from the base in bit 8 alone.
+@pytest.mark.parametrize("eco, options, marked", [
+    ("eco_a", {"rounding": True}, ()),
+    ("eco_b", {"rounding": True, "threshold": 0x10}, ()),
+    ("eco_c", {"rounding": True, "threshold": 0x10, "mask": True}, ("bad_cls.hex",)),
 ])
-def test_committed_eco_vectors_match_model(eco, options):
+def test_committed_eco_vectors_match_model(eco, options, marked):
     folder = os.path.join(CASES, eco)
     assert os.path.isdir(folder), "%s missing, set DICE_CASES to tests/cases" % folder
     data = check_vector_set(folder, **options)
     for name in ("table_a.hex", "table_b.hex", "strips.hex", "classes.hex", "bad_smp.hex",
                  "bad_cls.hex"):
-        assert data[name] == model.read_hex(os.path.join(CASES, name)), name
+        base = model.read_hex(os.path.join(CASES, name))
+        if name in marked:
+            changes = [new ^ old for new, old in zip(data[name], base) if new != old]
+            assert len(data[name]) == len(base) and changes, name
+            assert all(change == 0x100 for change in changes), name
+        else:
+            assert data[name] == base, name
+
+
+def test_eco_c_vectors_mask_eco_b_words():
+    folder = os.path.join(CASES, "eco_c")
+    assert os.path.isdir(folder), "%s missing, set DICE_CASES to tests/cases" % folder
+    for name in ("expect_a.hex", "expect_b.hex", "expect_a_cfg2.hex"):
+        before = model.read_hex(os.path.join(CASES, "eco_b", name))
+        after = model.read_hex(os.path.join(folder, name))
+        assert sum(word & model.FLAG_DEFECT != 0 for word in after) > 0, name
+        assert after == [word & ~PHASE_AMPLITUDE if word & model.FLAG_DEFECT else word
+                         for word in before], name

--- a/model/dice_model.py
+++ b/model/dice_model.py
@@ -115,9 +115,18 @@
     return x, z
 
 
+def round_fundamental(value):
+    """ECO A: to nearest at 2^13, ties away from zero."""
+    magnitude = (abs(value) + (1 << 12)) >> 13
+    return -magnitude if value < 0 else magnitude
+
+
 def fit_fields(samples8, class_word320, clip_level=CLIP_LEVEL_RESET,
-               lc_shift=LC_SHIFT_RESET, defect=0):
-    """samples8[2s+t]: tap t of subframe s. Returns every intermediate value."""
+               lc_shift=LC_SHIFT_RESET, defect=0, rounding=False):
+    """samples8[2s+t]: tap t of subframe s. Returns every intermediate value.
+
+    rounding selects ECO A, I and Q rounded instead of truncated.
+    """
     if len(samples8) != 8:
         raise ValueError("eight samples expected")
     samples = [value & 0xFFFF for value in samples8]
@@ -133,10 +142,14 @@
                 acc = wrap(acc + product, 32)
             lanes.append(acc)
 
-    # pair sums and truncation
+    # pair sums, truncation or rounding
     sums = [wrap(lanes[2 * r] + lanes[2 * r + 1], 31) for r in range(3)]
-    i18 = wrap(sums[0] >> 13, 18)
-    q18 = wrap(sums[1] >> 13, 18)
+    if rounding:
+        i18 = wrap(round_fundamental(sums[0]), 18)
+        q18 = wrap(round_fundamental(sums[1]), 18)
+    else:
+        i18 = wrap(sums[0] >> 13, 18)
+        q18 = wrap(sums[1] >> 13, 18)
     ambient_raw = sums[2] >> 13
     ambient = min(max(ambient_raw, 0), 16383)
     ambient_low = ambient_raw < 0
@@ -173,8 +186,8 @@
     }
 
 
-def fit_pixel(samples8, class_word320, clip_level, lc_shift, defect):
-    return fit_fields(samples8, class_word320, clip_level, lc_shift, defect)["word"]
+def fit_pixel(samples8, class_word320, clip_level, lc_shift, defect, rounding=False):
+    return fit_fields(samples8, class_word320, clip_level, lc_shift, defect, rounding)["word"]
 
 
 def decode_result(word):
@@ -321,7 +334,7 @@
 
 
 def run_streams(sample_beats, class_beats, table, clip_level=CLIP_LEVEL_RESET,
-                lc_shift=LC_SHIFT_RESET):
+                lc_shift=LC_SHIFT_RESET, rounding=False):
     """sample_beats: (tdata, tuser, tlast); class_beats: (tdata, tlast).
 
     Returns the result words in the order the block sends them. The engine
@@ -340,7 +353,7 @@
             beat = strip.classes[pixel]
             word = class_words[beat & 0xFF]
             results.append(fit_pixel(pixel_samples(strip, pixel), word, clip_level,
-                                     lc_shift, (beat >> 8) & 1))
+                                     lc_shift, (beat >> 8) & 1, rounding))
     return results
 
 
@@ -421,7 +434,7 @@
                    for r in range(3)] for s in range(SUBFRAMES)]
         word = pack_class_word(nested, parse_int(args.offset))
     fields = fit_fields(samples, word, parse_int(args.clip_level), parse_int(args.lc_shift),
-                        1 if args.defect else 0)
+                        1 if args.defect else 0, args.round)
     print(format_fields(fields))
 
 
@@ -430,7 +443,7 @@
     class_beats = [unpack_class_beat(e) for e in read_hex(args.cls)]
     table = read_hex(args.table)
     results = run_streams(sample_beats, class_beats, table, parse_int(args.clip_level),
-                          parse_int(args.lc_shift))
+                          parse_int(args.lc_shift), args.round)
     if args.output:
         write_hex(args.output, results, 16)
     else:
@@ -466,6 +479,7 @@
     pixel.add_argument("--defect", action="store_true")
     pixel.add_argument("--clip-level", default=str(CLIP_LEVEL_RESET))
     pixel.add_argument("--lc-shift", default=str(LC_SHIFT_RESET))
+    pixel.add_argument("--round", action="store_true", help="ECO A rounding of I and Q")
     pixel.set_defaults(handler=command_pixel)
 
     streams = sub.add_parser("streams", help="run hex stream files through the model")
@@ -474,6 +488,7 @@
     streams.add_argument("--table", required=True)
     streams.add_argument("--clip-level", default=str(CLIP_LEVEL_RESET))
     streams.add_argument("--lc-shift", default=str(LC_SHIFT_RESET))
+    streams.add_argument("--round", action="store_true", help="ECO A rounding of I and Q")
     streams.add_argument("--output", "-o")
     streams.add_argument("--expect", help="compare with an expected result file")
     streams.set_defaults(handler=command_streams)
--- a/model/gen_vectors.py
+++ b/model/gen_vectors.py
@@ -30,6 +30,12 @@
 SEED_STRIPS = 0x5C03
 SEED_BAD = 0xBAD4
 
+# Model options of the ECO vector sets
+ECO_OPTIONS = {
+    None: {"rounding": False},
+    "a": {"rounding": True},
+}
+
 
 # -----------------------------------------------------------------------------
 # Least-squares rows
@@ -332,13 +338,14 @@
                counts["clip_below_ffff"], counts["invalid"]))
 
 
-def statistics(name, strips, class_words, clip_level, lc_shift, results, calibrated):
+def statistics(name, strips, class_words, clip_level, lc_shift, results, calibrated, options):
     groups = {"full": new_counts(), "plausible": new_counts()}
     amplitudes = []
     ambients = []
     phases = []
     errors = []
     raw = {"i18": [], "q18": [], "ambient_raw": []}
+    ties = {"positive": 0, "negative": 0, "rounded_up": 0}
     words = iter(results)
     for pixels in strips:
         for pixel in pixels:
@@ -350,12 +357,18 @@
                 continue
 
             fields = model.fit_fields(pixel.samples, class_words[pixel.class_beat & 0xFF],
-                                      clip_level, lc_shift, (pixel.class_beat >> 8) & 1)
+                                      clip_level, lc_shift, (pixel.class_beat >> 8) & 1,
+                                      options["rounding"])
             for flag in ("sat", "defect", "lowc", "clip"):
                 counts[flag] += decoded[flag]
             counts["sat_amp"] += fields["amp_sat"]
             counts["sat_amb_low"] += fields["ambient_low"]
             counts["sat_amb_high"] += fields["ambient_high"]
+            for value in fields["sums"][:2]:
+                if value & 0x1FFF == 0x1000:
+                    ties["positive" if value > 0 else "negative"] += 1
+                if (value >> 13) != model.round_fundamental(value):
+                    ties["rounded_up"] += 1
             if decoded["clip"] and max(pixel.samples) < 0xFFFF:
                 counts["clip_below_ffff"] += 1
 
@@ -379,6 +392,9 @@
         lines.append(flag_line("strip 0", groups["full"]))
         lines.append(flag_line("others", groups["plausible"]))
     lines.append(flag_line("all", total))
+    if options["rounding"]:
+        lines.append("  I and Q: %d rounded away from the floor, ties %d positive, %d negative"
+                     % (ties["rounded_up"], ties["positive"], ties["negative"]))
     lines.append("  classes 0..247: I %d..%d, Q %d..%d, ambient before clamp %d..%d"
                  % (min(raw["i18"]), max(raw["i18"]), min(raw["q18"]), max(raw["q18"]),
                     min(raw["ambient_raw"]), max(raw["ambient_raw"])))
@@ -398,11 +414,14 @@
         lines.append("  phase error against the generated phase (plain pixels, amplitude >= 200, "
                      "%d pixels): rms %.0f LSB, max %d LSB"
                      % (len(errors), rms, max(abs(e) for e in errors)))
+    total.update(ties)
     return total, lines
 
 
-def check_coverage(name, counts, malformed, clip_level, missing):
+def check_coverage(name, counts, malformed, clip_level, missing, options):
     wanted = ["sat_amp", "sat_amb_low", "sat_amb_high", "defect", "lowc", "clip"]
+    if options["rounding"]:
+        wanted.append("rounded_up")
     if clip_level < 0xFFFF:
         wanted.append("clip_below_ffff")
     for key in wanted:
@@ -423,7 +442,10 @@
                                "tests", "cases")
     parser = argparse.ArgumentParser(description="write the DICE test vectors")
     parser.add_argument("--out", default=default_out)
+    parser.add_argument("--eco", choices=sorted(k for k in ECO_OPTIONS if k),
+                        help="model options of an ECO for the expected words")
     args = parser.parse_args(argv)
+    options = ECO_OPTIONS[args.eco]
     os.makedirs(args.out, exist_ok=True)
 
     # tables
@@ -459,13 +481,17 @@
     report = []
     missing = []
     outputs = {}
+    ties = {"positive": 0, "negative": 0}
     for name, smp, cls, table, clip_level, lc_shift, pixels, malformed, calibrated in runs:
-        results = model.run_streams(smp, cls, table, clip_level, lc_shift)
+        results = model.run_streams(smp, cls, table, clip_level, lc_shift,
+                                    options["rounding"])
         if len(results) != len(pixels) * PIXELS:
             raise SystemExit("%s: %d results for %d strips" % (name, len(results), len(pixels)))
         counts, lines = statistics(name, pixels, table, clip_level, lc_shift, results,
-                                   calibrated)
-        check_coverage(name, counts, malformed, clip_level, missing)
+                                   calibrated, options)
+        check_coverage(name, counts, malformed, clip_level, missing, options)
+        for sign in ties:
+            ties[sign] += counts.get(sign, 0)
         report += lines
         outputs[name] = results
 
@@ -473,6 +499,8 @@
     report.append("malformed streams: %d sample beats, %d class beats, error strips %s"
                   % (len(bad_samples), len(bad_classes),
                      {k: sorted(v) for k, v in ingest.error_strips.items()}))
+    if options["rounding"]:
+        missing += ["no %s tie of I or Q" % sign for sign in ties if ties[sign] == 0]
     clean = model.ingest_streams(sample_beats, class_beats)
     if any(clean.errors.values()):
         missing.append("well-formed streams raise errors %s" % clean.errors)
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -10,8 +10,9 @@
 
 import dice_model as model
 
-CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
-                     "tests", "cases")
+CASES = os.environ.get("DICE_CASES",
+                       os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
+                                    "tests", "cases"))
 
 
 def single_class(i_tap_a=0, q_tap_b=0, ambient=0, offset=0):
@@ -128,6 +129,85 @@
     assert fields["i18"] == -1
 
 
+# -----------------------------------------------------------------------------
+# ECO A rounding
+# -----------------------------------------------------------------------------
+
+def reference_round(value):
+    sign = -1 if value < 0 else 1
+    return sign * ((abs(value) + 4096) // 8192)
+
+
+@pytest.mark.parametrize("value, expected", [
+    (0, 0),
+    (4095, 0),
+    (4096, 1),
+    (-4095, 0),
+    (-4096, -1),
+    (-4097, -1),
+    (8192 + 4095, 1),
+    (8192 + 4096, 2),
+    (-8192 - 4096, -2),
+    (-8192 - 4095, -1),
+    (2**30 - 16384, 131070),
+    (-(2**30 - 16384), -131070),
+])
+def test_rounding_points(value, expected):
+    assert model.round_fundamental(value) == expected
+
+
+def test_rounding_matches_twos_complement_form():
+    """The RTL forms (sum + 2^12 - negative) >>> 13 as an increment of bits [30:12]."""
+    rng = random.Random(6)
+    limit = 2**30 - 16384
+    values = list(range(-40000, 40000))
+    values += [rng.randint(-limit, limit) for _ in range(20000)]
+    values += [k * 8192 + d for k in (-131070, -1, 1, 131069) for d in (-4097, -4096, 4095, 4096)]
+    for value in values:
+        expected = reference_round(value)
+        assert model.round_fundamental(value) == expected
+        assert (value + 4096 - (value < 0)) >> 13 == expected
+        high = (value >> 12) & 0x7FFFF
+        carry = int(value >= 0 or value & 0xFFF != 0)
+        assert model.wrap(((high + carry) & 0x7FFFF) >> 1, 18) == expected
+
+
+def test_rounding_in_pixel():
+    # I = 4096 (a positive tie), 4095, 0 and -4096 (a negative tie)
+    word = single_class(i_tap_a=1)
+    for sample, truncated, rounded in ((4096, 0, 1), (4095, 0, 0), (12288, 1, 2), (0, 0, 0)):
+        samples = [sample] + [0] * 7
+        assert model.fit_fields(samples, word)["i18"] == truncated
+        assert model.fit_fields(samples, word, rounding=True)["i18"] == rounded
+    word = single_class(i_tap_a=-1)
+    for sample, truncated, rounded in ((4096, -1, -1), (4097, -1, -1), (12288, -2, -2),
+                                       (12287, -2, -1), (1, -1, 0)):
+        samples = [sample] + [0] * 7
+        assert model.fit_fields(samples, word)["i18"] == truncated
+        assert model.fit_fields(samples, word, rounding=True)["i18"] == rounded
+
+
+def test_rounding_largest_magnitudes():
+    coefficients = [[[2047, 2047], [-2048, -2048], [0, 0]] for _ in range(4)]
+    word = model.pack_class_word(coefficients, 0)
+    fields = model.fit_fields([0xFFFF] * 8, word, rounding=True)
+    assert fields["sums"][0] == 8 * 0xFFFF * 2047
+    assert fields["i18"] == reference_round(8 * 0xFFFF * 2047)
+    assert fields["q18"] == reference_round(-8 * 0xFFFF * 2048) == -131070
+    assert fields["amp_sat"]
+
+
+def test_rounding_leaves_ambient_and_flags():
+    word = single_class(i_tap_a=2047, q_tap_b=-700, ambient=300, offset=0x1234)
+    samples = [30001, 12345, 0xFFFF, 7, 99, 40000, 1, 2]
+    plain = model.fit_fields(samples, word, 0xF000, 2, 1)
+    rounded = model.fit_fields(samples, word, 0xF000, 2, 1, rounding=True)
+    for key in ("ambient", "ambient_raw", "clip", "defect", "offset"):
+        assert plain[key] == rounded[key]
+    assert rounded["i18"] == reference_round(rounded["sums"][0])
+    assert rounded["q18"] == reference_round(rounded["sums"][1])
+
+
 def test_phase_offset_wraps():
     base = model.fit_fields([0, 40000] + [0] * 6, single_class(q_tap_b=2047))
     shifted = model.fit_fields([0, 40000] + [0] * 6, single_class(q_tap_b=2047, offset=0xF000))
@@ -359,14 +439,17 @@
 # Committed vectors
 # -----------------------------------------------------------------------------
 
-@pytest.mark.skipif(not os.path.isdir(CASES), reason="vectors not generated")
-def test_committed_vectors_match_model():
+# A patched copy of the model has no vectors beside it: DICE_CASES then names
+# the repository's tests/cases. The ECO sets are checked only by the patched
+# model, so a missing folder fails there instead of being skipped.
+
+def check_vector_set(folder, **options):
     widths = {"table_a.hex": 8, "table_b.hex": 8, "strips.hex": 9, "classes.hex": 5,
               "expect_a.hex": 16, "expect_b.hex": 16, "expect_a_cfg2.hex": 16,
               "bad_smp.hex": 9, "bad_cls.hex": 5, "bad_expect.hex": 16}
     data = {}
     for name, digits in widths.items():
-        path = os.path.join(CASES, name)
+        path = os.path.join(folder, name)
         with open(path) as handle:
             lines = handle.read().split("\n")
         assert lines[-1] == ""
@@ -387,4 +470,23 @@
         ("bad_expect.hex", bad_samples, bad_classes, "table_a.hex", 0xFFFF, 3),
     ]
     for name, smp, cls, table, clip_level, lc_shift in runs:
-        assert model.run_streams(smp, cls, data[table], clip_level, lc_shift) == data[name], name
+        assert model.run_streams(smp, cls, data[table], clip_level, lc_shift, **options) \
+            == data[name], name
+    return data
+
+
+@pytest.mark.skipif(not os.path.isdir(CASES), reason="vectors not generated")
+def test_committed_vectors_match_model():
+    check_vector_set(CASES)
+
+
+@pytest.mark.parametrize("eco, options", [
+    ("eco_a", {"rounding": True}),
+])
+def test_committed_eco_vectors_match_model(eco, options):
+    folder = os.path.join(CASES, eco)
+    assert os.path.isdir(folder), "%s missing, set DICE_CASES to tests/cases" % folder
+    data = check_vector_set(folder, **options)
+    for name in ("table_a.hex", "table_b.hex", "strips.hex", "classes.hex", "bad_smp.hex",
+                 "bad_cls.hex"):
+        assert data[name] == model.read_hex(os.path.join(CASES, name)), name

#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gen_vectors.py    Generates the test vectors tests/cases/*.hex
# -----------------------------------------------------------------------------

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import dice_model as model  # noqa: E402

NSTRIP = 8
PIXELS = model.PIXELS
EXTREME_FIRST = 248

# I/Q rows are scaled so that I ~ 0.375 A, the ambient row so that ambient ~ B / 4
IQ_SCALE = 1.5
AMBIENT_SCALE = 1.0
IQ_ROW_LIMIT = 0.6
AMBIENT_ROW_LIMIT = 0.9
RIDGE_STEPS = [1e-6, 1e-5, 1e-4, 1e-3, 3e-3, 1e-2, 3e-2, 0.1, 0.3, 1.0, 3.0]

FULL_SCALE = [0x0000, 0x7FFF, 0x8000, 40000, 0xFFFF]

SEED_TABLE_A = 0x7A01
SEED_TABLE_B = 0x7B02
SEED_STRIPS = 0x5C03
SEED_BAD = 0xBAD4


# -----------------------------------------------------------------------------
# Least-squares rows
# -----------------------------------------------------------------------------

def solve(matrix, right):
    n = len(matrix)
    rows = [matrix[i][:] + right[i][:] for i in range(n)]
    for col in range(n):
        pivot = max(range(col, n), key=lambda r: abs(rows[r][col]))
        rows[col], rows[pivot] = rows[pivot], rows[col]
        scale = rows[col][col]
        rows[col] = [v / scale for v in rows[col]]
        for r in range(n):
            if r != col and rows[r][col] != 0.0:
                factor = rows[r][col]
                rows[r] = [v - factor * w for v, w in zip(rows[r], rows[col])]
    return [row[n:] for row in rows]


def basis_row(angle, gain):
    terms = [1.0]
    for harmonic in (1, 3, 5):
        terms += [math.cos(harmonic * angle), math.sin(harmonic * angle)]
    return [gain * v for v in terms]


def projection_rows(angles, gains):
    """Rows that give the constant, cosine and sine terms of eight samples.

    With phase steps off by a degree, nulling the 3rd and 5th harmonics exactly makes
    the rows blow up, so a ridge on the harmonic terms is raised step by step until the
    rows fit the 12-bit coefficient range.
    """
    basis = [basis_row(angles[m], gains[m % 2]) for m in range(8)]
    size = len(basis[0])
    gram = [[sum(basis[m][i] * basis[m][j] for m in range(8)) for j in range(size)]
            for i in range(size)]
    transposed = [[basis[m][i] for m in range(8)] for i in range(size)]

    for ridge in RIDGE_STEPS:
        regular = [row[:] for row in gram]
        for i in range(3, size):
            regular[i][i] += ridge
        solution = solve(regular, transposed)
        ambient, cosine, sine = solution[0], solution[1], solution[2]
        peak_iq = max(abs(v) for v in cosine + sine)
        if peak_iq <= IQ_ROW_LIMIT and max(abs(v) for v in ambient) <= AMBIENT_ROW_LIMIT:
            return cosine, sine, ambient
    raise RuntimeError("no ridge gives bounded rows")


def quantize(value):
    return max(-2048, min(2047, int(round(value * 2048.0))))


# -----------------------------------------------------------------------------
# Coefficient tables
# -----------------------------------------------------------------------------

class Calibration:
    def __init__(self, rng):
        self.angles = [m * math.pi / 4 + math.radians(rng.gauss(0.0, 1.0)) for m in range(8)]
        self.gains = [1.0 + rng.gauss(0.0, 0.01), 1.0 + rng.gauss(0.0, 0.01)]
        self.offset = rng.randrange(0x10000)
        self.spare = rng.randrange(1, 0x10000)

    def class_word(self):
        cosine, sine, ambient = projection_rows(self.angles, self.gains)
        coefficients = [[[0, 0] for _ in range(3)] for _ in range(4)]
        for s in range(4):
            for t in range(2):
                m = 2 * s + t
                coefficients[s][0][t] = quantize(IQ_SCALE * cosine[m])
                coefficients[s][1][t] = quantize(IQ_SCALE * sine[m])
                coefficients[s][2][t] = quantize(AMBIENT_SCALE * ambient[m])
        return model.pack_class_word(coefficients, self.offset, self.spare)


def pack_rows(value, offset, spare):
    coefficients = [[[value(s, r, t) for t in range(2)] for r in range(3)] for s in range(4)]
    return model.pack_class_word(coefficients, offset, spare)


def extreme_classes(rng):
    """Eight classes built from -2048 and 2047, in a fixed order."""
    high, low = 2047, -2048
    words = [
        pack_rows(lambda s, r, t: high, 0x0000, 0x0001),
        pack_rows(lambda s, r, t: low, 0xFFFF, 0xFFFF),
        pack_rows(lambda s, r, t: (high, low)[t] if r != 1 else (low, high)[t], 0x8000, 0x1234),
        pack_rows(lambda s, r, t: low if r == 2 else (high if (s + r) % 2 == 0 else low),
                  0x4000, 0x8001),
        pack_rows(lambda s, r, t: high if r == 0 else 0, 0x0001, 0x00FF),
        pack_rows(lambda s, r, t: (0, low, high)[r], 0xC000, 0xFF00),
        pack_rows(lambda s, r, t: (low, 0, (high, low)[(s + t) % 2])[r], 0x7FFF, 0x5A5A),
    ]
    pool = [high, low, 0, 1, -1, high, low]
    random_coefficients = [[[rng.choice(pool) for _ in range(2)] for _ in range(3)]
                           for _ in range(4)]
    words.append(model.pack_class_word(random_coefficients, rng.randrange(0x10000),
                                       rng.randrange(1, 0x10000)))
    return words


def build_table(seed, extreme_rotation):
    rng = random.Random(seed)
    calibrations = [Calibration(rng) for _ in range(EXTREME_FIRST)]
    words = [c.class_word() for c in calibrations]
    extremes = extreme_classes(rng)
    words += extremes[extreme_rotation:] + extremes[:extreme_rotation]
    return words, calibrations


def table_entries(class_words):
    entries = []
    for word in class_words:
        entries += model.class_word_to_table_words(word)
    return entries


# -----------------------------------------------------------------------------
# Pixels and strips
# -----------------------------------------------------------------------------

class Pixel:
    def __init__(self, samples, class_beat, kind, phase=None):
        self.samples = samples
        self.class_beat = class_beat
        self.kind = kind
        self.phase = phase


def sensor_samples(rng, calibration, ambient, amplitude, phase):
    h3 = rng.uniform(0.0, 0.12)
    h5 = rng.uniform(0.0, 0.05)
    p3 = rng.uniform(0.0, 2 * math.pi)
    p5 = rng.uniform(0.0, 2 * math.pi)
    samples = []
    for m in range(8):
        delta = phase - calibration.angles[m]
        wave = math.cos(delta) + h3 * math.cos(3 * delta + p3) + h5 * math.cos(5 * delta + p5)
        value = calibration.gains[m % 2] * (ambient + amplitude * wave)
        value += rng.gauss(0.0, math.sqrt(16.0 + 0.25 * max(value, 0.0)))
        samples.append(max(0, min(0xFFFF, int(round(value)))))
    return samples


def realistic_strip(rng, calibrations):
    pixels = []
    class_index = 0
    run = 0
    for _ in range(PIXELS):
        if run == 0:
            run = rng.randint(1, 16)
            if rng.random() < 0.03:
                class_index = rng.randrange(EXTREME_FIRST, 256)
            else:
                class_index = rng.randrange(EXTREME_FIRST)
        run -= 1

        beat = class_index
        if rng.random() < 0.03:
            beat |= 0x100
        if rng.random() < 0.05:
            beat |= rng.randrange(1, 0x80) << 9

        choice = rng.random()
        if choice < 0.025:
            level = rng.choice([0, 0, 64, 1000, 30000, 0xFFFF])
            pixels.append(Pixel([level] * 8, beat, "dark"))
            continue

        ambient = math.exp(rng.uniform(math.log(500.0), math.log(45000.0)))
        phase = rng.uniform(0.0, 2 * math.pi)
        if choice < 0.08:
            amplitude = rng.uniform(0.3, 1.0) * ambient
            ambient = rng.uniform(40000.0, 60000.0)
            kind = "clipped"
        else:
            headroom = min(ambient, 65535.0 - ambient) / 1.2
            if rng.random() < 0.2:
                contrast = rng.uniform(0.01, 0.12)
            else:
                contrast = rng.uniform(0.05, 0.9)
            amplitude = min(contrast * ambient, headroom)
            kind = "normal"
        samples = sensor_samples(rng, calibrations[class_index % EXTREME_FIRST], ambient,
                                 amplitude, phase)
        if class_index >= EXTREME_FIRST:
            kind = "extreme"
        pixels.append(Pixel(samples, beat, kind, phase))
    return pixels


def full_scale_strip(rng):
    vectors = []
    classes = []
    for p in range(40):
        vectors.append([FULL_SCALE[p // 8]] * 8)
        classes.append(EXTREME_FIRST + p % 8)
    for a in FULL_SCALE:
        for b in FULL_SCALE:
            for _ in range(2):
                vectors.append([a, b] * 4)
                classes.append(rng.randrange(EXTREME_FIRST, 256))
    for m in range(8):
        vectors.append([0xFFFF if k == m else 0 for k in range(8)])
        classes.append(EXTREME_FIRST + m)
        vectors.append([0 if k == m else 0xFFFF for k in range(8)])
        classes.append(EXTREME_FIRST + m)
    while len(vectors) < PIXELS:
        vectors.append([rng.choice(FULL_SCALE) for _ in range(8)])
        classes.append(rng.randrange(EXTREME_FIRST, 256))

    pixels = []
    for samples, class_index in zip(vectors, classes):
        beat = class_index
        if rng.random() < 0.06:
            beat |= 0x100
        if rng.random() < 0.05:
            beat |= rng.randrange(1, 0x80) << 9
        pixels.append(Pixel(samples, beat, "full"))
    return pixels


# -----------------------------------------------------------------------------
# Streams
# -----------------------------------------------------------------------------

def row_beats(pixels, subframe):
    beats = []
    for p, pixel in enumerate(pixels):
        tdata = pixel.samples[2 * subframe] | (pixel.samples[2 * subframe + 1] << 16)
        tuser = subframe | (4 if subframe == 0 and p == 0 else 0)
        beats.append([tdata, tuser, int(p == PIXELS - 1)])
    return beats


def strip_beats(pixels):
    rows = [row_beats(pixels, s) for s in range(4)]
    classes = [[pixel.class_beat, int(p == PIXELS - 1)] for p, pixel in enumerate(pixels)]
    return rows, classes


def flatten(rows):
    return [tuple(beat) for row in rows for beat in row]


def malformed_streams(strips):
    """Five malformed strips, then two well-formed ones."""
    sample_beats = []
    class_beats = []
    for index, pixels in enumerate(strips):
        rows, classes = strip_beats(pixels)
        if index == 0:
            rows[1] = rows[1][:200]
            rows[1][199][2] = 1
        elif index == 1:
            rows[2][255][2] = 0
            extra = [[0xFFFFFFFF, 2, 0], [0x00000000, 2, 0], [0xFFFF0000, 2, 0],
                     [0x0000FFFF, 2, 0], [0x9C409C40, 2, 1]]
            rows[2] += extra
        elif index == 2:
            rows[0][0][1] = 0
            for subframe, beat, wrong in ((0, 37, 1), (1, 0, 2), (1, 128, 0), (2, 200, 3),
                                          (3, 255, 2), (3, 10, 4 | 3)):
                rows[subframe][beat][1] = wrong
        elif index == 3:
            classes = classes[:100]
            classes[99][1] = 1
        elif index == 4:
            rows[3] = rows[3][:150]
            rows[3][149][2] = 1
        sample_beats += flatten(rows)
        class_beats += [tuple(beat) for beat in classes]
    return sample_beats, class_beats


# -----------------------------------------------------------------------------
# Statistics and coverage
# -----------------------------------------------------------------------------

def phase_error(word, offset, phase):
    measured = (word - offset) & 0xFFFF
    target = int(round(phase * 65536.0 / (2 * math.pi))) & 0xFFFF
    return ((measured - target + 0x8000) & 0xFFFF) - 0x8000


def new_counts():
    return {"words": 0, "sat": 0, "sat_amp": 0, "sat_amb_low": 0, "sat_amb_high": 0,
            "defect": 0, "lowc": 0, "clip": 0, "clip_below_ffff": 0, "invalid": 0}


def flag_line(label, counts):
    return ("  %-9s %4d words: SAT %d (amplitude %d, ambient<0 %d, ambient>16383 %d), "
            "DEFECT %d, LOWC %d, CLIP %d (%d with no sample at 0xFFFF), INVALID %d"
            % (label, counts["words"], counts["sat"], counts["sat_amp"], counts["sat_amb_low"],
               counts["sat_amb_high"], counts["defect"], counts["lowc"], counts["clip"],
               counts["clip_below_ffff"], counts["invalid"]))


def statistics(name, strips, class_words, clip_level, lc_shift, results, calibrated):
    groups = {"full": new_counts(), "plausible": new_counts()}
    amplitudes = []
    ambients = []
    phases = []
    errors = []
    raw = {"i18": [], "q18": [], "ambient_raw": []}
    words = iter(results)
    for pixels in strips:
        for pixel in pixels:
            decoded = model.decode_result(next(words))
            counts = groups["full" if pixel.kind == "full" else "plausible"]
            counts["words"] += 1
            if decoded["invalid"]:
                counts["invalid"] += 1
                continue

            fields = model.fit_fields(pixel.samples, class_words[pixel.class_beat & 0xFF],
                                      clip_level, lc_shift, (pixel.class_beat >> 8) & 1)
            for flag in ("sat", "defect", "lowc", "clip"):
                counts[flag] += decoded[flag]
            counts["sat_amp"] += fields["amp_sat"]
            counts["sat_amb_low"] += fields["ambient_low"]
            counts["sat_amb_high"] += fields["ambient_high"]
            if decoded["clip"] and max(pixel.samples) < 0xFFFF:
                counts["clip_below_ffff"] += 1

            if pixel.class_beat & 0xFF < EXTREME_FIRST:
                for key in raw:
                    raw[key].append(fields[key])
            amplitudes.append(decoded["amplitude"])
            ambients.append(decoded["ambient"])
            phases.append(decoded["phase"])
            plain = pixel.kind == "normal" and not decoded["clip"]
            if calibrated and plain and decoded["amplitude"] >= 200:
                errors.append(phase_error(decoded["phase"], fields["offset"], pixel.phase))

    total = new_counts()
    for counts in groups.values():
        for key in total:
            total[key] += counts[key]

    lines = ["%s" % name]
    if groups["full"]["words"]:
        lines.append(flag_line("strip 0", groups["full"]))
        lines.append(flag_line("others", groups["plausible"]))
    lines.append(flag_line("all", total))
    lines.append("  classes 0..247: I %d..%d, Q %d..%d, ambient before clamp %d..%d"
                 % (min(raw["i18"]), max(raw["i18"]), min(raw["q18"]), max(raw["q18"]),
                    min(raw["ambient_raw"]), max(raw["ambient_raw"])))
    ordered = sorted(amplitudes)
    lines.append("  amplitude %d..%d (median %d, %d at 16383, %d zero)"
                 % (ordered[0], ordered[-1], ordered[len(ordered) // 2],
                    amplitudes.count(16383), amplitudes.count(0)))
    ordered = sorted(ambients)
    lines.append("  ambient   %d..%d (median %d, %d at 16383, %d zero)"
                 % (ordered[0], ordered[-1], ordered[len(ordered) // 2],
                    ambients.count(16383), ambients.count(0)))
    lines.append("  phase     0x%04x..0x%04x (%d distinct values, all 8 octants %s)"
                 % (min(phases), max(phases), len(set(phases)),
                    "hit" if len(set(p >> 13 for p in phases)) == 8 else "NOT hit"))
    if errors:
        rms = math.sqrt(sum(e * e for e in errors) / len(errors))
        lines.append("  phase error against the generated phase (plain pixels, amplitude >= 200, "
                     "%d pixels): rms %.0f LSB, max %d LSB"
                     % (len(errors), rms, max(abs(e) for e in errors)))
    return total, lines


def check_coverage(name, counts, malformed, clip_level, missing):
    wanted = ["sat_amp", "sat_amb_low", "sat_amb_high", "defect", "lowc", "clip"]
    if clip_level < 0xFFFF:
        wanted.append("clip_below_ffff")
    for key in wanted:
        if counts[key] == 0:
            missing.append("%s: no %s" % (name, key))
    if malformed and counts["invalid"] == 0:
        missing.append("%s: no INVALID" % name)
    if not malformed and counts["invalid"]:
        missing.append("%s: unexpected INVALID" % name)


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main(argv=None):
    default_out = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                               "tests", "cases")
    parser = argparse.ArgumentParser(description="write the DICE test vectors")
    parser.add_argument("--out", default=default_out)
    args = parser.parse_args(argv)
    os.makedirs(args.out, exist_ok=True)

    # tables
    table_a, calibrations = build_table(SEED_TABLE_A, 0)
    table_b, _ = build_table(SEED_TABLE_B, 3)
    same = [c for c in range(256) if table_a[c] == table_b[c]]
    if same:
        raise SystemExit("tables A and B agree in classes %s" % same)

    # well-formed strips
    rng = random.Random(SEED_STRIPS)
    strips = [full_scale_strip(rng)]
    strips += [realistic_strip(rng, calibrations) for _ in range(NSTRIP - 1)]
    sample_beats = []
    class_beats = []
    for pixels in strips:
        rows, classes = strip_beats(pixels)
        sample_beats += flatten(rows)
        class_beats += [tuple(beat) for beat in classes]

    # malformed strips
    rng = random.Random(SEED_BAD)
    bad_strips = [realistic_strip(rng, calibrations) for _ in range(7)]
    bad_samples, bad_classes = malformed_streams(bad_strips)

    # expected results
    runs = [
        ("expect_a.hex", sample_beats, class_beats, table_a, 0xFFFF, 3, strips, False, True),
        ("expect_b.hex", sample_beats, class_beats, table_b, 0xFFFF, 3, strips, False, False),
        ("expect_a_cfg2.hex", sample_beats, class_beats, table_a, 0xF000, 1, strips, False, True),
        ("bad_expect.hex", bad_samples, bad_classes, table_a, 0xFFFF, 3, bad_strips, True, True),
    ]
    report = []
    missing = []
    outputs = {}
    for name, smp, cls, table, clip_level, lc_shift, pixels, malformed, calibrated in runs:
        results = model.run_streams(smp, cls, table, clip_level, lc_shift)
        if len(results) != len(pixels) * PIXELS:
            raise SystemExit("%s: %d results for %d strips" % (name, len(results), len(pixels)))
        counts, lines = statistics(name, pixels, table, clip_level, lc_shift, results,
                                   calibrated)
        check_coverage(name, counts, malformed, clip_level, missing)
        report += lines
        outputs[name] = results

    ingest = model.ingest_streams(bad_samples, bad_classes)
    report.append("malformed streams: %d sample beats, %d class beats, error strips %s"
                  % (len(bad_samples), len(bad_classes),
                     {k: sorted(v) for k, v in ingest.error_strips.items()}))
    clean = model.ingest_streams(sample_beats, class_beats)
    if any(clean.errors.values()):
        missing.append("well-formed streams raise errors %s" % clean.errors)

    # files
    model.write_hex(os.path.join(args.out, "table_a.hex"), table_entries(table_a), 8)
    model.write_hex(os.path.join(args.out, "table_b.hex"), table_entries(table_b), 8)
    model.write_hex(os.path.join(args.out, "strips.hex"),
                    [model.pack_sample_beat(*b) for b in sample_beats], 9)
    model.write_hex(os.path.join(args.out, "classes.hex"),
                    [model.pack_class_beat(*b) for b in class_beats], 5)
    model.write_hex(os.path.join(args.out, "bad_smp.hex"),
                    [model.pack_sample_beat(*b) for b in bad_samples], 9)
    model.write_hex(os.path.join(args.out, "bad_cls.hex"),
                    [model.pack_class_beat(*b) for b in bad_classes], 5)
    for name, results in outputs.items():
        model.write_hex(os.path.join(args.out, name), results, 16)

    print("\n".join(report))
    if missing:
        print("coverage missing:\n  " + "\n  ".join(missing), file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

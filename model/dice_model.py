#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# dice_model.py    Bit-exact reference model of the DICE block
# -----------------------------------------------------------------------------

import argparse
import sys

PIXELS = 256
SUBFRAMES = 4
CLASSES = 256
TABLE_WORDS = 10

ATAN = [131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
        652, 326, 163, 81, 41, 20, 10, 5]
CORDIC_GAIN_INV = 39797

FLAG_SAT = 1 << 44
FLAG_DEFECT = 1 << 45
FLAG_LOWC = 1 << 46
FLAG_CLIP = 1 << 47
FLAG_INVALID = 1 << 48

CLIP_LEVEL_RESET = 0xFFFF
LC_SHIFT_RESET = 3


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


# -----------------------------------------------------------------------------
# Class word
# -----------------------------------------------------------------------------

def coefficient_index(subframe, row, tap):
    return 6 * subframe + 2 * row + tap


def pack_class_word(coefficients, offset, spare=0):
    """coefficients[s][r][t], signed 12 bit; offset and spare 16 bit."""
    word = 0
    for s in range(SUBFRAMES):
        for r in range(3):
            for t in range(2):
                value = coefficients[s][r][t]
                if not -2048 <= value <= 2047:
                    raise ValueError("coefficient out of range: %d" % value)
                word |= (value & 0xFFF) << (12 * coefficient_index(s, r, t))
    word |= (offset & 0xFFFF) << 288
    word |= (spare & 0xFFFF) << 304
    return word


def unpack_class_word(word):
    coefficients = [[[0, 0] for _ in range(3)] for _ in range(SUBFRAMES)]
    for s in range(SUBFRAMES):
        for r in range(3):
            for t in range(2):
                field = (word >> (12 * coefficient_index(s, r, t))) & 0xFFF
                coefficients[s][r][t] = wrap(field, 12)
    offset = (word >> 288) & 0xFFFF
    spare = (word >> 304) & 0xFFFF
    return coefficients, offset, spare


def class_word_to_table_words(word):
    return [(word >> (32 * w)) & 0xFFFFFFFF for w in range(TABLE_WORDS)]


def table_words_to_class_word(words):
    word = 0
    for w, value in enumerate(words):
        word |= (value & 0xFFFFFFFF) << (32 * w)
    return word


def class_words_from_table(table):
    """Accepts 256 class words or the 2560 table words of the AXI map."""
    if len(table) == CLASSES:
        return list(table)
    if len(table) == CLASSES * TABLE_WORDS:
        return [table_words_to_class_word(table[TABLE_WORDS * c:TABLE_WORDS * (c + 1)])
                for c in range(CLASSES)]
    raise ValueError("table must hold 256 class words or 2560 table words")


# -----------------------------------------------------------------------------
# Arithmetic
# -----------------------------------------------------------------------------

def cordic_vector(i18, q18):
    """Returns (mag, z) with z the 20-bit angle, 2^20 a turn."""
    if i18 < 0:
        x = wrap(-i18, 20)
        y = wrap(-q18, 20)
        z = 0x80000
    else:
        x = wrap(i18, 20)
        y = wrap(q18, 20)
        z = 0

    for i in range(16):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        x = wrap(x, 20)
        y = wrap(y, 20)
        z &= 0xFFFFF

    return x, z


def fit_fields(samples8, class_word320, clip_level=CLIP_LEVEL_RESET,
               lc_shift=LC_SHIFT_RESET, defect=0):
    """samples8[2s+t]: tap t of subframe s. Returns every intermediate value."""
    if len(samples8) != 8:
        raise ValueError("eight samples expected")
    samples = [value & 0xFFFF for value in samples8]
    coefficients, offset, _ = unpack_class_word(class_word320)

    # lanes
    lanes = []
    for r in range(3):
        for t in range(2):
            acc = 0
            for s in range(SUBFRAMES):
                product = wrap(samples[2 * s + t] * coefficients[s][r][t], 28)
                acc = wrap(acc + product, 32)
            lanes.append(acc)

    # pair sums and truncation
    sums = [wrap(lanes[2 * r] + lanes[2 * r + 1], 31) for r in range(3)]
    i18 = wrap(sums[0] >> 13, 18)
    q18 = wrap(sums[1] >> 13, 18)
    ambient_raw = sums[2] >> 13
    ambient = min(max(ambient_raw, 0), 16383)
    ambient_low = ambient_raw < 0
    ambient_high = ambient_raw > 16383

    # arctangent and magnitude
    mag, z = cordic_vector(i18, q18)
    phase16 = ((z + 8) >> 4) & 0xFFFF

    # gain, offset, flags
    amp_full = (mag * CORDIC_GAIN_INV) >> 16
    amplitude = min(amp_full, 16383)
    amp_sat = amp_full > 16383
    phase = (phase16 + offset) & 0xFFFF
    sat = amp_sat or ambient_low or ambient_high
    lowc = amplitude < (ambient >> (lc_shift & 0xF))
    clip = any(value >= (clip_level & 0xFFFF) for value in samples)
    defect = bool(defect & 1)

    word = phase | (amplitude << 16) | (ambient << 30)
    word |= FLAG_SAT if sat else 0
    word |= FLAG_DEFECT if defect else 0
    word |= FLAG_LOWC if lowc else 0
    word |= FLAG_CLIP if clip else 0

    return {
        "lanes": lanes, "sums": sums, "i18": i18, "q18": q18,
        "ambient_raw": ambient_raw, "ambient": ambient,
        "ambient_low": ambient_low, "ambient_high": ambient_high,
        "mag": mag, "z": z, "phase16": phase16, "offset": offset,
        "amp_full": amp_full, "amplitude": amplitude, "amp_sat": amp_sat,
        "phase": phase, "sat": sat, "defect": defect, "lowc": lowc,
        "clip": clip, "word": word,
    }


def fit_pixel(samples8, class_word320, clip_level, lc_shift, defect):
    return fit_fields(samples8, class_word320, clip_level, lc_shift, defect)["word"]


def decode_result(word):
    return {
        "phase": word & 0xFFFF,
        "amplitude": (word >> 16) & 0x3FFF,
        "ambient": (word >> 30) & 0x3FFF,
        "sat": (word >> 44) & 1,
        "defect": (word >> 45) & 1,
        "lowc": (word >> 46) & 1,
        "clip": (word >> 47) & 1,
        "invalid": (word >> 48) & 1,
        "spare": word >> 49,
    }


# -----------------------------------------------------------------------------
# Positional ingest
# -----------------------------------------------------------------------------

class Strip:
    def __init__(self):
        self.samples = [[None] * PIXELS for _ in range(SUBFRAMES)]
        self.classes = [None] * PIXELS
        self.sample_lengths = []
        self.sample_written = 0
        self.class_length = None
        self.class_written = 0

    def rows_ended(self):
        return len(self.sample_lengths)

    def resolved(self, pixel):
        """True once the engine may issue this pixel."""
        if self.rows_ended() < 3:
            return False
        if self.rows_ended() < 4 and self.sample_written <= pixel:
            return False
        if self.class_length is None and self.class_written <= pixel:
            return False
        return True

    def min_length(self):
        lengths = list(self.sample_lengths)
        if self.class_length is not None:
            lengths.append(self.class_length)
        return min(lengths) if lengths else PIXELS


class Ingest:
    """Places beats by row and beat count, tuser is only checked."""

    def __init__(self):
        self.strips = []
        self.errors = {"smp_len": 0, "smp_order": 0, "cls_len": 0}
        self.error_strips = {"smp_len": set(), "smp_order": set(), "cls_len": set()}
        self.sample_strip = 0
        self.sample_row = 0
        self.sample_beat = 0
        self.sample_discard = False
        self.class_strip = 0
        self.class_beat = 0
        self.class_discard = False

    def strip(self, index):
        while len(self.strips) <= index:
            self.strips.append(Strip())
        return self.strips[index]

    def error(self, name, strip):
        self.errors[name] += 1
        self.error_strips[name].add(strip)

    def sample(self, tdata, tuser, tlast):
        if self.sample_discard:
            if tlast:
                self.sample_discard = False
            return

        strip = self.strip(self.sample_strip)
        row = self.sample_row
        beat = self.sample_beat
        start = row == 0 and beat == 0
        if (tuser & 3) != row or bool(tuser & 4) != start:
            self.error("smp_order", self.sample_strip)

        strip.samples[row][beat] = tdata & 0xFFFFFFFF
        if row == 3:
            strip.sample_written = beat + 1

        if not tlast and beat < PIXELS - 1:
            self.sample_beat += 1
            return

        if beat < PIXELS - 1 or not tlast:
            self.error("smp_len", self.sample_strip)
        self.sample_discard = not tlast
        strip.sample_lengths.append(beat + 1)
        self.sample_beat = 0
        self.sample_row += 1
        if self.sample_row == SUBFRAMES:
            self.sample_row = 0
            self.sample_strip += 1

    def class_beat_in(self, tdata, tlast):
        if self.class_discard:
            if tlast:
                self.class_discard = False
            return

        strip = self.strip(self.class_strip)
        beat = self.class_beat
        strip.classes[beat] = tdata & 0xFFFF
        strip.class_written = beat + 1

        if not tlast and beat < PIXELS - 1:
            self.class_beat += 1
            return

        if beat < PIXELS - 1 or not tlast:
            self.error("cls_len", self.class_strip)
        self.class_discard = not tlast
        strip.class_length = beat + 1
        self.class_beat = 0
        self.class_strip += 1


def ingest_streams(sample_beats, class_beats):
    ingest = Ingest()
    for tdata, tuser, tlast in sample_beats:
        ingest.sample(tdata, tuser, tlast)
    for tdata, tlast in class_beats:
        ingest.class_beat_in(tdata, tlast)
    return ingest


def pixel_samples(strip, pixel):
    samples = []
    for s in range(SUBFRAMES):
        beat = strip.samples[s][pixel]
        samples.append(beat & 0xFFFF)
        samples.append(beat >> 16)
    return samples


def run_streams(sample_beats, class_beats, table, clip_level=CLIP_LEVEL_RESET,
                lc_shift=LC_SHIFT_RESET):
    """sample_beats: (tdata, tuser, tlast); class_beats: (tdata, tlast).

    Returns the result words in the order the block sends them. The engine
    stops at the first pixel that the streams never resolve.
    """
    class_words = class_words_from_table(table)
    ingest = ingest_streams(sample_beats, class_beats)
    results = []
    for strip in ingest.strips:
        for pixel in range(PIXELS):
            if not strip.resolved(pixel):
                return results
            if pixel >= strip.min_length():
                results.append(FLAG_INVALID)
                continue
            beat = strip.classes[pixel]
            word = class_words[beat & 0xFF]
            results.append(fit_pixel(pixel_samples(strip, pixel), word, clip_level,
                                     lc_shift, (beat >> 8) & 1))
    return results


# -----------------------------------------------------------------------------
# Vector files
# -----------------------------------------------------------------------------

def write_hex(path, entries, digits):
    with open(path, "w") as handle:
        handle.write("%0*x\n" % (digits, len(entries)))
        for value in entries:
            if value < 0 or value >> (4 * digits):
                raise ValueError("entry does not fit %d hex digits" % digits)
            handle.write("%0*x\n" % (digits, value))


def read_hex(path):
    with open(path) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    if not lines:
        raise ValueError("%s: empty file" % path)
    count = int(lines[0], 16)
    entries = [int(line, 16) for line in lines[1:]]
    if len(entries) != count:
        raise ValueError("%s: count line says %d, file holds %d" % (path, count, len(entries)))
    return entries


def pack_sample_beat(tdata, tuser, tlast):
    return (int(bool(tlast)) << 35) | ((tuser & 7) << 32) | (tdata & 0xFFFFFFFF)


def unpack_sample_beat(entry):
    return entry & 0xFFFFFFFF, (entry >> 32) & 7, (entry >> 35) & 1


def pack_class_beat(tdata, tlast):
    return (int(bool(tlast)) << 16) | (tdata & 0xFFFF)


def unpack_class_beat(entry):
    return entry & 0xFFFF, (entry >> 16) & 1


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------

def parse_int(text):
    return int(text, 0)


def format_fields(fields):
    lines = [
        "lanes     %s" % " ".join(str(v) for v in fields["lanes"]),
        "I Q A     %d %d %d" % (fields["i18"], fields["q18"], fields["ambient_raw"]),
        "mag z     %d 0x%05x" % (fields["mag"], fields["z"]),
        "phase     0x%04x (raw 0x%04x, offset 0x%04x)" % (fields["phase"], fields["phase16"],
                                                        fields["offset"]),
        "amplitude %d (full %d)" % (fields["amplitude"], fields["amp_full"]),
        "ambient   %d" % fields["ambient"],
        "flags     SAT=%d DEFECT=%d LOWC=%d CLIP=%d" % (fields["sat"], fields["defect"],
                                                     fields["lowc"], fields["clip"]),
        "word      %016x" % fields["word"],
    ]
    return "\n".join(lines)


def command_pixel(args):
    samples = [parse_int(v) for v in args.samples.split(",")]
    if args.class_word is not None:
        word = parse_int(args.class_word)
    else:
        coefficients = [parse_int(v) for v in args.coefficients.split(",")]
        if len(coefficients) != 24:
            raise SystemExit("24 coefficients expected, in order s, r, t")
        nested = [[[coefficients[coefficient_index(s, r, t)] for t in range(2)]
                   for r in range(3)] for s in range(SUBFRAMES)]
        word = pack_class_word(nested, parse_int(args.offset))
    fields = fit_fields(samples, word, parse_int(args.clip_level), parse_int(args.lc_shift),
                        1 if args.defect else 0)
    print(format_fields(fields))


def command_streams(args):
    sample_beats = [unpack_sample_beat(e) for e in read_hex(args.smp)]
    class_beats = [unpack_class_beat(e) for e in read_hex(args.cls)]
    table = read_hex(args.table)
    results = run_streams(sample_beats, class_beats, table, parse_int(args.clip_level),
                          parse_int(args.lc_shift))
    if args.output:
        write_hex(args.output, results, 16)
    else:
        for word in results:
            print("%016x" % word)
    if args.expect:
        expected = read_hex(args.expect)
        mismatches = [i for i, (a, b) in enumerate(zip(results, expected)) if a != b]
        if len(expected) != len(results) or mismatches:
            print("MISMATCH: %d words, %d expected, first difference at %s"
                  % (len(results), len(expected), mismatches[:1]), file=sys.stderr)
            return 1
        print("%d words match %s" % (len(results), args.expect), file=sys.stderr)
    return 0


def command_decode(args):
    fields = decode_result(parse_int(args.word))
    print(" ".join("%s=%d" % (k, v) for k, v in fields.items()))


def main(argv=None):
    parser = argparse.ArgumentParser(description="DICE reference model")
    sub = parser.add_subparsers(dest="command", required=True)

    pixel = sub.add_parser("pixel", help="fit one pixel")
    pixel.add_argument("--samples", required=True,
                       help="eight samples, comma separated, order s0A,s0B,s1A,...")
    source = pixel.add_mutually_exclusive_group(required=True)
    source.add_argument("--class-word", help="320-bit class word")
    source.add_argument("--coefficients", help="24 coefficients, index 6s+2r+t")
    pixel.add_argument("--offset", default="0")
    pixel.add_argument("--defect", action="store_true")
    pixel.add_argument("--clip-level", default=str(CLIP_LEVEL_RESET))
    pixel.add_argument("--lc-shift", default=str(LC_SHIFT_RESET))
    pixel.set_defaults(handler=command_pixel)

    streams = sub.add_parser("streams", help="run hex stream files through the model")
    streams.add_argument("--smp", required=True)
    streams.add_argument("--cls", required=True)
    streams.add_argument("--table", required=True)
    streams.add_argument("--clip-level", default=str(CLIP_LEVEL_RESET))
    streams.add_argument("--lc-shift", default=str(LC_SHIFT_RESET))
    streams.add_argument("--output", "-o")
    streams.add_argument("--expect", help="compare with an expected result file")
    streams.set_defaults(handler=command_streams)

    decode = sub.add_parser("decode", help="split a result word into fields")
    decode.add_argument("word")
    decode.set_defaults(handler=command_decode)

    args = parser.parse_args(argv)
    return args.handler(args) or 0


if __name__ == "__main__":
    sys.exit(main())

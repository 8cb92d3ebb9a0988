# -----------------------------------------------------------------------------
# test_model.py    Checks of the DICE reference model
# -----------------------------------------------------------------------------

import math
import os
import random

import pytest

import dice_model as model

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                     "tests", "cases")


def single_class(i_tap_a=0, q_tap_b=0, ambient=0, offset=0):
    """I from tap A of subframe 0, Q from tap B of subframe 0, ambient from every sample."""
    coefficients = [[[0, 0], [0, 0], [ambient, ambient]] for _ in range(4)]
    coefficients[0][0][0] = i_tap_a
    coefficients[0][1][1] = q_tap_b
    return model.pack_class_word(coefficients, offset)


def phase_of(i18, q18):
    _, z = model.cordic_vector(i18, q18)
    return ((z + 8) >> 4) & 0xFFFF


def circular_distance(a, b):
    return abs(((a - b + 0x8000) & 0xFFFF) - 0x8000)


def phase_tolerance(magnitude):
    """The CORDIC carries no guard bits, so small vectors lose phase resolution."""
    return 2 + 40000.0 / magnitude


# -----------------------------------------------------------------------------
# Arctangent and magnitude
# -----------------------------------------------------------------------------

@pytest.mark.parametrize("magnitude", [1000, 100000])
@pytest.mark.parametrize("i_unit, q_unit, expected", [
    (1, 0, 0x0000),
    (0, 1, 0x4000),
    (-1, 0, 0x8000),
    (0, -1, 0xC000),
    (0.7, 0.7, 0x2000),
    (-0.7, -0.7, 0xA000),
])
def test_known_angles(magnitude, i_unit, q_unit, expected):
    phase = phase_of(int(i_unit * magnitude), int(q_unit * magnitude))
    assert circular_distance(phase, expected) <= phase_tolerance(magnitude)


def test_angle_sweep_against_atan2():
    rng = random.Random(1)
    for _ in range(2000):
        magnitude = rng.uniform(300, 131071)
        angle = rng.uniform(0, 2 * math.pi)
        i18 = int(magnitude * math.cos(angle))
        q18 = int(magnitude * math.sin(angle))
        expected = int(round(math.atan2(q18, i18) * 65536 / (2 * math.pi))) & 0xFFFF
        assert circular_distance(phase_of(i18, q18), expected) <= phase_tolerance(magnitude)


def test_zero_vector_phase():
    mag, z = model.cordic_vector(0, 0)
    assert mag == 0
    assert z == sum(model.ATAN)


def test_amplitude_scale():
    rng = random.Random(2)
    for _ in range(500):
        i18 = rng.randint(-20000, 20000)
        q18 = rng.randint(-20000, 20000)
        mag, _ = model.cordic_vector(i18, q18)
        amplitude = (mag * model.CORDIC_GAIN_INV) >> 16
        assert abs(amplitude - math.hypot(i18, q18)) <= 8 + 1e-4 * math.hypot(i18, q18)


def test_cordic_stays_inside_20_bits():
    for i18 in (-131071, -131070, 0, 131071):
        for q18 in (-131072, -131071, 0, 131071):
            x = -i18 if i18 < 0 else i18
            y = -q18 if i18 < 0 else q18
            for step in range(16):
                assert -(1 << 19) <= x < (1 << 19)
                assert -(1 << 19) <= y < (1 << 19)
                if y >= 0:
                    x, y = x + (y >> step), y - (x >> step)
                else:
                    x, y = x - (y >> step), y + (x >> step)


# -----------------------------------------------------------------------------
# Pixel fit
# -----------------------------------------------------------------------------

def test_pixel_phase_and_amplitude():
    word = single_class(i_tap_a=2047, q_tap_b=2047)
    fields = model.fit_fields([40000, 0, 0, 0, 0, 0, 0, 0], word)
    assert fields["i18"] == (40000 * 2047) >> 13
    assert fields["q18"] == 0
    assert circular_distance(fields["phase"], 0) <= 8
    assert abs(fields["amplitude"] - fields["i18"]) <= 8

    fields = model.fit_fields([0, 40000, 0, 0, 0, 0, 0, 0], word)
    assert circular_distance(fields["phase"], 0x4000) <= 8

    word = single_class(i_tap_a=-2048)
    fields = model.fit_fields([40000, 0, 0, 0, 0, 0, 0, 0], word)
    assert circular_distance(fields["phase"], 0x8000) <= 8


def test_samples_are_unsigned():
    word = single_class(i_tap_a=-2048)
    fields = model.fit_fields([0xFFFF, 0, 0, 0, 0, 0, 0, 0], word)
    assert fields["lanes"][0] == -2048 * 0xFFFF
    assert fields["i18"] == (-2048 * 0xFFFF) >> 13


def test_truncation_is_floor():
    word = single_class(i_tap_a=-1)
    fields = model.fit_fields([1, 0, 0, 0, 0, 0, 0, 0], word)
    assert fields["i18"] == -1


def test_phase_offset_wraps():
    base = model.fit_fields([0, 40000] + [0] * 6, single_class(q_tap_b=2047))
    shifted = model.fit_fields([0, 40000] + [0] * 6, single_class(q_tap_b=2047, offset=0xF000))
    assert shifted["phase"] == (base["phase"] + 0xF000) & 0xFFFF


def test_ambient_clamps():
    fields = model.fit_fields([1000] * 8, single_class(ambient=-1))
    assert fields["ambient"] == 0
    assert fields["sat"]

    fields = model.fit_fields([0xFFFF] * 8, single_class(ambient=2047))
    assert fields["ambient"] == 16383
    assert fields["ambient_high"] and fields["sat"]

    fields = model.fit_fields([0xFFFF] * 8, single_class(ambient=256))
    assert fields["ambient_raw"] == 16383
    assert not fields["sat"]


def test_amplitude_clamp():
    coefficients = [[[2047, 2047], [0, 0], [0, 0]] for _ in range(4)]
    word = model.pack_class_word(coefficients, 0)
    fields = model.fit_fields([0xFFFF] * 8, word)
    assert fields["amp_full"] > 16383
    assert fields["amplitude"] == 16383
    assert fields["sat"]
    assert (fields["word"] >> 16) & 0x3FFF == 16383


def test_clip_threshold():
    word = single_class(i_tap_a=100)
    assert model.fit_fields([0xF000] + [0] * 7, word, clip_level=0xF000)["clip"]
    assert not model.fit_fields([0xEFFF] + [0] * 7, word, clip_level=0xF000)["clip"]
    assert not model.fit_fields([0xFFFE] * 8, word, clip_level=0xFFFF)["clip"]
    assert model.fit_fields([0] * 7 + [0xFFFF], word, clip_level=0xFFFF)["clip"]


def test_low_contrast():
    word = single_class(i_tap_a=2047, ambient=256)
    samples = [8000, 0, 0, 0, 0, 0, 0, 0]
    fields = model.fit_fields(samples, word, lc_shift=3)
    assert fields["amplitude"] >= fields["ambient"] >> 3
    assert not fields["lowc"]
    fields = model.fit_fields([400] + [30000] * 7, word, lc_shift=3)
    assert fields["amplitude"] < fields["ambient"] >> 3
    assert fields["lowc"]


def test_result_packing():
    word = single_class(i_tap_a=2047, ambient=-2048)
    result = model.fit_pixel([0xFFFF] * 8, word, 0xFFFF, 3, 1)
    decoded = model.decode_result(result)
    fields = model.fit_fields([0xFFFF] * 8, word, 0xFFFF, 3, 1)
    assert decoded["phase"] == fields["phase"]
    assert decoded["amplitude"] == fields["amplitude"]
    assert decoded["ambient"] == 0
    assert decoded["sat"] == 1 and decoded["defect"] == 1 and decoded["clip"] == 1
    assert decoded["invalid"] == 0 and decoded["spare"] == 0


# -----------------------------------------------------------------------------
# Class word
# -----------------------------------------------------------------------------

def test_class_word_round_trip():
    rng = random.Random(3)
    for _ in range(50):
        coefficients = [[[rng.randint(-2048, 2047) for _ in range(2)] for _ in range(3)]
                        for _ in range(4)]
        offset = rng.randrange(0x10000)
        spare = rng.randrange(0x10000)
        word = model.pack_class_word(coefficients, offset, spare)
        assert word >> 320 == 0
        assert model.unpack_class_word(word) == (coefficients, offset, spare)
        words = model.class_word_to_table_words(word)
        assert len(words) == 10
        assert model.table_words_to_class_word(words) == word


def test_class_word_bit_positions():
    coefficients = [[[0, 0] for _ in range(3)] for _ in range(4)]
    coefficients[2][1][1] = -1
    word = model.pack_class_word(coefficients, 0xABCD)
    index = 6 * 2 + 2 * 1 + 1
    assert (word >> (12 * index)) & 0xFFF == 0xFFF
    assert word & ((1 << (12 * index)) - 1) == 0
    assert (word >> 288) & 0xFFFF == 0xABCD
    assert model.class_word_to_table_words(word)[9] == 0xABCD


def test_coefficient_range():
    coefficients = [[[0, 0] for _ in range(3)] for _ in range(4)]
    coefficients[0][0][0] = 2048
    with pytest.raises(ValueError):
        model.pack_class_word(coefficients, 0)


# -----------------------------------------------------------------------------
# Positional ingest
# -----------------------------------------------------------------------------

def strip_streams(seed, classes=None):
    rng = random.Random(seed)
    rows = []
    for s in range(4):
        row = []
        for p in range(256):
            tdata = rng.randrange(1 << 32)
            row.append([tdata, s | (4 if s == 0 and p == 0 else 0), int(p == 255)])
        rows.append(row)
    if classes is None:
        classes = [rng.randrange(256) for _ in range(256)]
    class_row = [[classes[p], int(p == 255)] for p in range(256)]
    return rows, class_row


def flat(rows):
    return [tuple(beat) for row in rows for beat in row]


def random_table():
    rng = random.Random(4)
    table = []
    for _ in range(256):
        coefficients = [[[rng.randint(-300, 300) for _ in range(2)] for _ in range(3)]
                        for _ in range(4)]
        table.append(model.pack_class_word(coefficients, rng.randrange(0x10000)))
    return table


def expected_strip(rows, class_row, table, valid=256):
    results = []
    for p in range(256):
        if p >= valid:
            results.append(model.FLAG_INVALID)
            continue
        samples = []
        for s in range(4):
            samples += [rows[s][p][0] & 0xFFFF, rows[s][p][0] >> 16]
        beat = class_row[p][0]
        results.append(model.fit_pixel(samples, table[beat & 0xFF], 0xFFFF, 3, (beat >> 8) & 1))
    return results


def test_well_formed_streams():
    table = random_table()
    rows_a, classes_a = strip_streams(10)
    rows_b, classes_b = strip_streams(11)
    results = model.run_streams(flat(rows_a) + flat(rows_b),
                                [tuple(b) for b in classes_a + classes_b], table)
    assert results == (expected_strip(rows_a, classes_a, table)
                       + expected_strip(rows_b, classes_b, table))
    table_words = []
    for word in table:
        table_words += model.class_word_to_table_words(word)
    assert model.run_streams(flat(rows_a), [tuple(b) for b in classes_a], table_words) \
        == expected_strip(rows_a, classes_a, table)


def test_short_sample_row():
    table = random_table()
    rows, classes = strip_streams(12)
    rows[1] = rows[1][:200]
    rows[1][199][2] = 1
    after, after_classes = strip_streams(13)
    samples = flat(rows) + flat(after)
    class_beats = [tuple(b) for b in classes + after_classes]
    assert model.ingest_streams(samples, class_beats).errors["smp_len"] == 1
    results = model.run_streams(samples, class_beats, table)
    assert results[:256] == expected_strip(rows, classes, table, valid=200)
    assert results[199] != model.FLAG_INVALID
    assert all(word == model.FLAG_INVALID for word in results[200:256])
    assert results[256:] == expected_strip(after, after_classes, table)


def test_long_sample_row_discards_until_tlast():
    table = random_table()
    rows, classes = strip_streams(14)
    rows[2][255][2] = 0
    junk = [[0xFFFFFFFF, 2, 0]] * 4 + [[0xFFFFFFFF, 2, 1]]
    stream = flat(rows[:3]) + [tuple(b) for b in junk] + flat(rows[3:])
    ingest = model.ingest_streams(stream, [tuple(b) for b in classes])
    assert ingest.errors["smp_len"] == 1
    assert ingest.errors["smp_order"] == 0
    assert model.run_streams(stream, [tuple(b) for b in classes], table) \
        == expected_strip(rows, classes, table)


def test_order_errors_do_not_mark_pixels():
    table = random_table()
    rows, classes = strip_streams(15)
    rows[0][0][1] = 0
    rows[2][7][1] = 1
    ingest = model.ingest_streams(flat(rows), [tuple(b) for b in classes])
    assert ingest.errors["smp_order"] == 2
    assert model.run_streams(flat(rows), [tuple(b) for b in classes], table) \
        == expected_strip(rows, classes, table)


def test_short_class_row():
    table = random_table()
    rows, classes = strip_streams(16)
    classes = classes[:100]
    classes[99][1] = 1
    after, after_classes = strip_streams(17)
    results = model.run_streams(flat(rows) + flat(after),
                                [tuple(b) for b in classes + after_classes], table)
    assert results[:100] == expected_strip(rows, classes + [[0, 0]] * 156, table)[:100]
    assert all(word == model.FLAG_INVALID for word in results[100:256])
    assert results[256:] == expected_strip(after, after_classes, table)


def test_short_last_row_and_incomplete_stream():
    table = random_table()
    rows, classes = strip_streams(18)
    rows[3] = rows[3][:150]
    rows[3][149][2] = 1
    results = model.run_streams(flat(rows), [tuple(b) for b in classes], table)
    assert results == expected_strip(rows[:3] + [rows[3] + [[0, 3, 0]] * 106], classes, table,
                                     valid=150)

    rows, classes = strip_streams(19)
    results = model.run_streams(flat(rows)[:3 * 256 + 40], [tuple(b) for b in classes], table)
    assert len(results) == 40


# -----------------------------------------------------------------------------
# Committed vectors
# -----------------------------------------------------------------------------

@pytest.mark.skipif(not os.path.isdir(CASES), reason="vectors not generated")
def test_committed_vectors_match_model():
    widths = {"table_a.hex": 8, "table_b.hex": 8, "strips.hex": 9, "classes.hex": 5,
              "expect_a.hex": 16, "expect_b.hex": 16, "expect_a_cfg2.hex": 16,
              "bad_smp.hex": 9, "bad_cls.hex": 5, "bad_expect.hex": 16}
    data = {}
    for name, digits in widths.items():
        path = os.path.join(CASES, name)
        with open(path) as handle:
            lines = handle.read().split("\n")
        assert lines[-1] == ""
        assert all(len(line) == digits for line in lines[:-1]), name
        data[name] = model.read_hex(path)

    assert len(data["table_a.hex"]) == 2560
    assert len(data["strips.hex"]) == 8 * 1024
    assert len(data["classes.hex"]) == 8 * 256
    samples = [model.unpack_sample_beat(e) for e in data["strips.hex"]]
    classes = [model.unpack_class_beat(e) for e in data["classes.hex"]]
    bad_samples = [model.unpack_sample_beat(e) for e in data["bad_smp.hex"]]
    bad_classes = [model.unpack_class_beat(e) for e in data["bad_cls.hex"]]
    runs = [
        ("expect_a.hex", samples, classes, "table_a.hex", 0xFFFF, 3),
        ("expect_b.hex", samples, classes, "table_b.hex", 0xFFFF, 3),
        ("expect_a_cfg2.hex", samples, classes, "table_a.hex", 0xF000, 1),
        ("bad_expect.hex", bad_samples, bad_classes, "table_a.hex", 0xFFFF, 3),
    ]
    for name, smp, cls, table, clip_level, lc_shift in runs:
        assert model.run_streams(smp, cls, data[table], clip_level, lc_shift) == data[name], name

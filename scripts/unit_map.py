#!/usr/bin/env python3
# ============================================================================
# unit_map.py
# PNG of placed cells coloured by unit
# ============================================================================

import argparse
import csv
import struct
import sys
import zlib

MACRO_FILL = (64, 64, 64)
MACRO_EDGE = (200, 200, 200)
DIM_GREY = (110, 110, 110)
BACKGROUND = (0, 0, 0)
STRIP = (32, 32, 32)
TEXT = (230, 230, 230)

UNIT_COLOURS = {
    "u_cordic": ("red", (235, 40, 40)),
    "u_post": ("orange", (255, 150, 0)),
    "u_out": ("yellow", (245, 235, 0)),
    "u_project": ("blue", (60, 100, 255)),
    "u_fetch": ("cyan", (0, 225, 235)),
    "u_ingest": ("magenta", (235, 0, 235)),
    "u_regs": ("white", (255, 255, 255)),
}
LANE_COLOUR = ("green", (40, 205, 60))
# Spare clusters are drawn last, over the units, so that every one shows
SPARE_COLOUR = ("pink", (255, 150, 200))
# Lanes sit in generate scopes in this netlist (g_lane[0].u_lane...), so
# their unit is g_lane[N]; both spellings are drawn green.
LANE_PREFIXES = ("u_lane", "g_lane")

LEGEND = [
    ("macro", MACRO_FILL),
    ("u_cordic", UNIT_COLOURS["u_cordic"][1]),
    ("u_post", UNIT_COLOURS["u_post"][1]),
    ("u_out", UNIT_COLOURS["u_out"][1]),
    ("u_project", UNIT_COLOURS["u_project"][1]),
    ("u_fetch", UNIT_COLOURS["u_fetch"][1]),
    ("u_lane*/g_lane*", LANE_COLOUR[1]),
    ("u_ingest", UNIT_COLOURS["u_ingest"][1]),
    ("u_regs", UNIT_COLOURS["u_regs"][1]),
    ("shared/top/other", DIM_GREY),
    ("spare", SPARE_COLOUR[1]),
]

# 3 x 5 glyphs, rows top down; lower case is drawn as upper case
GLYPHS = {
    "A": "010 101 111 101 101", "B": "110 101 110 101 110", "C": "011 100 100 100 011",
    "D": "110 101 101 101 110", "E": "111 100 110 100 111", "F": "111 100 110 100 100",
    "G": "011 100 101 101 011", "H": "101 101 111 101 101", "I": "111 010 010 010 111",
    "J": "001 001 001 101 010", "K": "101 101 110 101 101", "L": "100 100 100 100 111",
    "M": "101 111 111 101 101", "N": "110 101 101 101 101", "O": "010 101 101 101 010",
    "P": "110 101 110 100 100", "Q": "010 101 101 110 011", "R": "110 101 110 101 101",
    "S": "011 100 010 001 110", "T": "111 010 010 010 010", "U": "101 101 101 101 111",
    "V": "101 101 101 101 010", "W": "101 101 111 111 101", "X": "101 101 010 101 101",
    "Y": "101 101 010 010 010", "Z": "111 001 010 100 111",
    "0": "111 101 101 101 111", "1": "010 110 010 010 111", "2": "110 001 010 100 111",
    "3": "110 001 010 001 110", "4": "101 101 111 001 001", "5": "111 100 110 001 110",
    "6": "011 100 111 101 111", "7": "111 001 010 010 010", "8": "111 101 111 101 111",
    "9": "111 101 111 001 110",
    " ": "000 000 000 000 000", "_": "000 000 000 000 111", "-": "000 000 111 000 000",
    ".": "000 000 000 000 010", ",": "000 000 000 010 100", ":": "000 010 000 010 000",
    "/": "001 001 010 100 100", "*": "000 101 010 101 000", "[": "110 100 100 100 110",
    "]": "011 001 001 001 011", "(": "010 100 100 100 010", ")": "010 001 001 001 010",
    "=": "000 111 000 111 000", "+": "000 010 111 010 000", "#": "101 111 101 111 101",
    "%": "101 001 010 100 101", "?": "110 001 010 000 010",
}
GLYPH_SCALE = 2
GLYPH_ADVANCE = 4 * GLYPH_SCALE
GLYPH_HEIGHT = 5 * GLYPH_SCALE


def parse_arguments():
    parser = argparse.ArgumentParser(description="Draw a unit map CSV from unit_map.tcl as a PNG")
    parser.add_argument("--csv", required=True, help="unit,x0,y0,x1,y1 lines in microns")
    parser.add_argument("--png", required=True, help="image to write")
    parser.add_argument("--width", type=int, default=1600, help="image width in pixels")
    parser.add_argument("--title", default="", help="text for the legend strip")
    parser.add_argument("--die", help="X0,Y0,X1,Y1 in microns; the boxes' extent otherwise")
    return parser.parse_args()


def fail(message):
    print(f"unit map: {message}")
    sys.exit(1)


def colour_of(unit):
    if unit == "macro":
        return "dark grey", MACRO_FILL
    if unit == "clock":
        return "not drawn", None
    if unit == "spare":
        return SPARE_COLOUR
    if unit in UNIT_COLOURS:
        return UNIT_COLOURS[unit]
    if unit.startswith(LANE_PREFIXES):
        return LANE_COLOUR
    return "dim grey", DIM_GREY


def percentile(values, fraction):
    position = fraction * (len(values) - 1)
    lower = int(position)
    upper = min(lower + 1, len(values) - 1)
    return values[lower] + (values[upper] - values[lower]) * (position - lower)


def main():
    arguments = parse_arguments()
    if arguments.width < 16:
        fail(f"width {arguments.width} is too small")

    # Boxes
    boxes = []
    try:
        with open(arguments.csv, newline="") as source:
            for number, row in enumerate(csv.reader(source), 1):
                if not row or (number == 1 and row[0] == "unit"):
                    continue
                try:
                    boxes.append((row[0], *(float(value) for value in row[1:5])))
                except (ValueError, IndexError):
                    fail(f"{arguments.csv} line {number} is no unit,x0,y0,x1,y1 line: {','.join(row)}")
    except OSError as error:
        fail(f"cannot read {arguments.csv}: {error.strerror}")
    if not boxes:
        fail(f"{arguments.csv} holds no box")

    # Die and scale
    if arguments.die:
        try:
            die = [float(value) for value in arguments.die.split(",")]
        except ValueError:
            die = []
        if len(die) != 4 or die[2] <= die[0] or die[3] <= die[1]:
            fail(f"--die {arguments.die} is no X0,Y0,X1,Y1 box")
    else:
        die = [min(box[1] for box in boxes), min(box[2] for box in boxes),
               max(box[3] for box in boxes), max(box[4] for box in boxes)]
    die_x0, die_y0, die_x1, die_y1 = die
    width = arguments.width
    scale = width / (die_x1 - die_x0)
    map_height = max(1, round((die_y1 - die_y0) * scale))

    # Legend layout
    line_height = GLYPH_HEIGHT + 6
    title_lines = 1 if arguments.title else 0
    legend_rows = [[]]
    cursor = 8
    for label, colour in LEGEND:
        span = GLYPH_HEIGHT + 4 + len(label) * GLYPH_ADVANCE
        if cursor + span > width - 8 and legend_rows[-1]:
            legend_rows.append([])
            cursor = 8
        legend_rows[-1].append((cursor, label, colour))
        cursor += span + 16
    strip_height = 8 + (title_lines + len(legend_rows)) * line_height + 2
    height = map_height + strip_height
    stride = width * 3
    pixels = bytearray(bytes(BACKGROUND) * (width * height))

    def fill(column0, row0, column1, row1, colour):
        column0, column1 = max(column0, 0), min(column1, width)
        row0, row1 = max(row0, 0), min(row1, height)
        if column1 <= column0:
            return
        run = bytes(colour) * (column1 - column0)
        for row in range(row0, row1):
            start = row * stride + column0 * 3
            pixels[start:start + len(run)] = run

    def text(column, row, words, colour):
        for character in words.upper():
            glyph = GLYPHS.get(character, GLYPHS["?"]).split()
            for glyph_row, bits in enumerate(glyph):
                for glyph_column, bit in enumerate(bits):
                    if bit == "1":
                        x = column + glyph_column * GLYPH_SCALE
                        y = row + glyph_row * GLYPH_SCALE
                        fill(x, y, x + GLYPH_SCALE, y + GLYPH_SCALE, colour)
            column += GLYPH_ADVANCE

    def pixel_box(box):
        column0 = round((box[1] - die_x0) * scale)
        column1 = max(column0 + 1, round((box[3] - die_x0) * scale))
        row0 = round((die_y1 - box[4]) * scale)
        row1 = max(row0 + 1, round((die_y1 - box[2]) * scale))
        return column0, row0, min(column1, width), min(row1, map_height)

    # Macros, then cells
    # Dim grey cells go down before the coloured units so they hide none.
    for box in boxes:
        if box[0] == "macro":
            column0, row0, column1, row1 = pixel_box(box)
            fill(column0, row0, column1, row1, MACRO_EDGE)
            fill(column0 + 1, row0 + 1, column1 - 1, row1 - 1, MACRO_FILL)
    for dim_pass in (True, False):
        for box in boxes:
            colour = colour_of(box[0])[1]
            if box[0] in ("macro", "spare") or colour is None or (colour == DIM_GREY) != dim_pass:
                continue
            fill(*pixel_box(box), colour)
    for box in boxes:
        if box[0] == "spare":
            fill(*pixel_box(box), SPARE_COLOUR[1])

    # Legend strip
    fill(0, map_height, width, height, STRIP)
    fill(0, map_height, width, map_height + 1, MACRO_EDGE)
    row = map_height + 8
    if arguments.title:
        text(8, row, arguments.title, TEXT)
        row += line_height
    for entries in legend_rows:
        for column, label, colour in entries:
            edge = MACRO_EDGE if colour == MACRO_FILL else colour
            fill(column, row, column + GLYPH_HEIGHT, row + GLYPH_HEIGHT, edge)
            fill(column + 1, row + 1, column + GLYPH_HEIGHT - 1, row + GLYPH_HEIGHT - 1, colour)
            text(column + GLYPH_HEIGHT + 4, row, label, TEXT)
        row += line_height

    # PNG
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    raw = b"".join(b"\x00" + bytes(pixels[row * stride:(row + 1) * stride]) for row in range(height))
    image = (b"\x89PNG\r\n\x1a\n"
             + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
             + chunk(b"IDAT", zlib.compress(raw, 6))
             + chunk(b"IEND", b""))
    try:
        with open(arguments.png, "wb") as target:
            target.write(image)
    except OSError as error:
        fail(f"cannot write {arguments.png}: {error.strerror}")

    # Cell counts and spread
    print(f"unit map: {len(boxes)} boxes, die {die_x0:.2f},{die_y0:.2f} to {die_x1:.2f},{die_y1:.2f} um,"
          f" {width} x {map_height} px and a {strip_height} px legend strip")
    print("unit map: legend " + ", ".join(label for label, _ in LEGEND))
    print(f"{'unit':<22} {'cells':>6}  {'colour':<10} {'x 10-90% of centres (um)':>25} {'y 10-90% of centres (um)':>25}")
    by_unit = {}
    for unit, x0, y0, x1, y1 in boxes:
        by_unit.setdefault(unit, []).append(((x0 + x1) / 2, (y0 + y1) / 2))
    for unit in sorted(by_unit):
        centres = by_unit[unit]
        xs = sorted(centre[0] for centre in centres)
        ys = sorted(centre[1] for centre in centres)
        print(f"{unit:<22} {len(centres):>6}  {colour_of(unit)[0]:<10}"
              f" {percentile(xs, 0.1):>11.1f} .. {percentile(xs, 0.9):>9.1f}"
              f" {percentile(ys, 0.1):>14.1f} .. {percentile(ys, 0.9):>8.1f}")
    print(f"unit map: wrote {arguments.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

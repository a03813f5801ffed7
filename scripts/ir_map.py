#!/usr/bin/env python3
# ==========================================================================
# ir_map.py -- static IR drop map from sign-off's voltage table
# ==========================================================================

import csv
import os
import struct
import sys
import zlib

SUPPLY_V = 0.7
PIXELS_PER_UM = 2
TEXT_SCALE = 2
MARGIN = 12
BAR_WIDTH = 16
TICKS = (0.0, 0.25, 0.5, 0.75, 1.0)
WHITE = (255, 255, 255)
BLACK = (0, 0, 0)

# 5 x 7 glyphs, rows top to bottom, with an eighth row for descenders
FONT = {
    " ": "..... ..... ..... ..... ..... ..... .....",
    "%": "##... ##..# ...#. ..#.. .#... #..## ...##",
    "(": "...#. ..#.. .#... .#... .#... ..#.. ...#.",
    ")": ".#... ..#.. ...#. ...#. ...#. ..#.. .#...",
    ".": "..... ..... ..... ..... ..... .##.. .##..",
    "_": "..... ..... ..... ..... ..... ..... ..... #####",
    "0": ".###. #...# #..## #.#.# ##..# #...# .###.",
    "1": "..#.. .##.. ..#.. ..#.. ..#.. ..#.. .###.",
    "2": ".###. #...# ....# ...#. ..#.. .#... #####",
    "3": "##### ...#. ..#.. ...#. ....# #...# .###.",
    "4": "...#. ..##. .#.#. #..#. ##### ...#. ...#.",
    "5": "##### #.... ####. ....# ....# #...# .###.",
    "6": "..##. .#... #.... ####. #...# #...# .###.",
    "7": "##### ....# ...#. ..#.. .#... .#... .#...",
    "8": ".###. #...# #...# .###. #...# #...# .###.",
    "9": ".###. #...# #...# .#### ....# ...#. .##..",
    "D": "###.. #..#. #...# #...# #...# #..#. ###..",
    "I": ".###. ..#.. ..#.. ..#.. ..#.. ..#.. .###.",
    "R": "####. #...# #...# ####. #.#.. #..#. #...#",
    "S": ".#### #.... #.... .###. ....# ....# ####.",
    "V": "#...# #...# #...# .#.#. .#.#. ..#.. ..#..",
    "c": "..... ..... .###. #.... #.... #...# .###.",
    "d": "....# ....# .##.# #..## #...# #...# .####",
    "e": "..... ..... .###. #...# ##### #.... .###.",
    "f": "..##. .#..# .#... ###.. .#... .#... .#...",
    "g": "..... ..... .#### #...# #...# .#### ....# .###.",
    "i": "..#.. ..... .##.. ..#.. ..#.. ..#.. .###.",
    "l": ".##.. ..#.. ..#.. ..#.. ..#.. ..#.. .###.",
    "m": "..... ..... ##.#. #.#.# #.#.# #...# #...#",
    "n": "..... ..... #.##. ##..# #...# #...# #...#",
    "o": "..... ..... .###. #...# #...# #...# .###.",
    "p": "..... ..... ####. #...# #...# ####. #.... #....",
    "r": "..... ..... #.##. ##..# #.... #.... #....",
    "s": "..... ..... .###. #.... .###. ....# ####.",
}
GLYPH_WIDTH = 6 * TEXT_SCALE
GLYPH_HEIGHT = 8 * TEXT_SCALE


def colour(fraction):
    # Blue through green and yellow to red.
    stops = [(0.0, (0, 0, 160)), (0.33, (0, 170, 80)), (0.66, (230, 220, 0)), (1.0, (220, 0, 0))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def fill(canvas, x, y, width, height, rgb):
    for row in canvas[y:y + height]:
        row[3 * x:3 * (x + width)] = bytes(rgb) * width


def draw_text(canvas, x, y, text):
    for index, char in enumerate(text):
        for row, bits in enumerate(FONT[char].split()):
            for column, bit in enumerate(bits):
                if bit == "#":
                    fill(canvas, x + index * GLYPH_WIDTH + column * TEXT_SCALE, y + row * TEXT_SCALE,
                         TEXT_SCALE, TEXT_SCALE, BLACK)


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: ir_map.py VOLTAGE_CSV VDD|VSS WIDTH_UM,HEIGHT_UM OUTPUT_PNG")
    table, rail, size, output = sys.argv[1:]
    level = os.path.basename(os.path.dirname(os.path.dirname(os.path.abspath(table))))
    width_um, height_um = (float(value) for value in size.split(","))
    width = int(width_um * PIXELS_PER_UM)
    height = int(height_um * PIXELS_PER_UM)

    worst = {}
    count = 0
    with open(table, newline="") as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = SUPPLY_V - volts if rail == "VDD" else volts
            x = min(width - 1, int(float(row["X location"]) * PIXELS_PER_UM))
            y = min(height - 1, int(float(row["Y location"]) * PIXELS_PER_UM))
            worst[(x, y)] = max(drop, worst.get((x, y), 0.0))
            count += 1
    if count == 0:
        sys.exit(f"ir_map.py: no points in {table}")

    peak = max(worst.values())
    labels = [("%.3f mV" % (fraction * peak * 1e3), "%.3f%%" % (100 * fraction * peak / SUPPLY_V))
              for fraction in TICKS]
    label_width = GLYPH_WIDTH * max(len(text) for pair in labels for text in pair)
    label_half = GLYPH_HEIGHT + 2 * TEXT_SCALE
    title = "%s %s IR drop (%% of %g V)" % (level, rail, SUPPLY_V)

    # canvas
    map_top = MARGIN + GLYPH_HEIGHT + MARGIN + label_half
    bar_left = MARGIN + width + MARGIN
    label_left = bar_left + BAR_WIDTH + 3 * TEXT_SCALE
    canvas_width = max(label_left + label_width, MARGIN + GLYPH_WIDTH * len(title)) + MARGIN
    canvas_height = map_top + height + label_half + MARGIN
    canvas = [bytearray(bytes(WHITE) * canvas_width) for _ in range(canvas_height)]
    draw_text(canvas, MARGIN, MARGIN, title)

    # map, north up
    for y in range(height):
        row = canvas[map_top + height - 1 - y]
        for x in range(width):
            drop = worst.get((x, y))
            rgb = BLACK if drop is None else colour(drop / peak if peak > 0 else 0.0)
            row[3 * (MARGIN + x):3 * (MARGIN + x + 1)] = bytes(rgb)

    # scale bar, 0 at the bottom and the worst drop at the top
    for y in range(height):
        fill(canvas, bar_left, map_top + y, BAR_WIDTH, 1, colour(1.0 - y / (height - 1)))
    for fraction, (millivolts, percent) in zip(TICKS, labels):
        tick = map_top + round((1.0 - fraction) * (height - 1))
        fill(canvas, bar_left + BAR_WIDTH, tick, 2 * TEXT_SCALE, TEXT_SCALE, BLACK)
        draw_text(canvas, label_left, tick - label_half, millivolts)
        draw_text(canvas, label_left, tick + 2 * TEXT_SCALE, percent)

    write_png(output, canvas_width, canvas_height, canvas)
    print(f"{output}: {count} points, worst {rail} drop {peak * 1e3:.3f} mV "
          f"({100 * peak / SUPPLY_V:.3f}% of {SUPPLY_V} V), scale 0 to {peak * 1e3:.3f} mV")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ==========================================================================
# ir_map.py -- static IR drop map from sign-off's voltage table
# ==========================================================================

import csv
import struct
import sys
import zlib

SUPPLY_V = 0.7
PIXELS_PER_UM = 2


def colour(fraction):
    # Blue through green and yellow to red.
    stops = [(0.0, (0, 0, 160)), (0.33, (0, 170, 80)), (0.66, (230, 220, 0)), (1.0, (220, 0, 0))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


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
    rows = []
    for y in reversed(range(height)):
        row = []
        for x in range(width):
            drop = worst.get((x, y))
            row.extend((0, 0, 0) if drop is None else colour(drop / peak if peak > 0 else 0.0))
        rows.append(row)
    write_png(output, width, height, rows)
    print(f"{output}: {count} points, worst {rail} drop {peak * 1e3:.2f} mV "
          f"({100 * peak / SUPPLY_V:.3f}% of {SUPPLY_V} V), red at the worst")


if __name__ == "__main__":
    main()

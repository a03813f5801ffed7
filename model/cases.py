#!/usr/bin/env python3
# ==========================================================================
# cases.py -- directed cases and their expected results
# ==========================================================================

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rs_model
from rs_model import ROWS, TILE_SYMBOLS

GENERATOR = "model/cases.py"


def random_tiles(seed, count):
    generator = random.Random(seed)
    return [[generator.randrange(1 << 16) for _ in range(TILE_SYMBOLS)] for _ in range(count)]


def show_column(matrix, column, rows=8):
    return " ".join("%04x" % matrix[row][column] for row in range(rows))


# --------------------------------------------------------------------------
# Cases
# --------------------------------------------------------------------------


def encode_case(seed=1):
    data_strips = 10
    parity_strips = 4
    matrix = rs_model.cauchy_parity_check(data_strips, parity_strips)
    data = random_tiles(seed, data_strips)
    tiles = list(enumerate(data))
    outputs = rs_model.run_pass(matrix, tiles, parity_strips, base=data_strips)
    descriptors = [rs_model.pass_descriptor(data_strips, parity_strips, base=data_strips,
                                            span=data_strips - 1)]
    return {
        "name": "encode_10p4",
        "text": "10+4 encode, one pass of 10 tiles and 4 outputs",
        "matrix": matrix,
        "pivots": None,
        "tiles": tiles,
        "outputs": outputs,
        "descriptors": descriptors,
    }


def mixed_case(data_strips, parity_strips, erased, seed=2):
    matrix = rs_model.cauchy_parity_check(data_strips, parity_strips)
    data = random_tiles(seed, data_strips)
    stripe = dict(enumerate(data + rs_model.encode(data, parity_strips)))
    reduced, pivots = rs_model.solve(matrix, erased)
    tiles = [(strip, tile) for strip, tile in sorted(stripe.items()) if strip not in erased]

    outputs = []
    descriptors = [rs_model.solve_descriptor(erased)]
    for first in range(0, len(erased), ROWS):
        count = min(ROWS, len(erased) - first)
        outputs += rs_model.run_pass(reduced, tiles, count, first=first, decode=True,
                                     pivots=pivots, erased=erased)
        descriptors.append(rs_model.pass_descriptor(len(tiles), count, first=first, decode=True,
                                                     span=tiles[-1][0]))
    for strip, _, tile in outputs:
        if tile != stripe[strip]:
            raise AssertionError("strip %d not rebuilt" % strip)

    name = "decode_%dp%d_%s" % (data_strips, parity_strips, "_".join(str(s) for s in erased))
    return {
        "name": name,
        "text": "%d+%d decode, erased strips %s" % (data_strips, parity_strips, erased),
        "matrix": matrix,
        "pivots": pivots,
        "tiles": tiles,
        "outputs": outputs,
        "descriptors": descriptors,
    }


# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------


def print_case(case):
    print(case["text"])
    if case["pivots"] is not None:
        print("  pivot map       %s" % " ".join(str(p) for p in case["pivots"]))
    for strip, row, tile in case["outputs"]:
        print("  output strip %3d  row %d  word 0 symbols 0-3  %s"
              % (strip, row, " ".join("%04x" % s for s in tile[:4])))
    for descriptor in case["descriptors"]:
        print("  descriptor      %024x" % descriptor)
    print()


def print_abort():
    matrix = rs_model.cauchy_parity_check(10, 4)
    try:
        rs_model.solve(matrix, [3, 7, 3])
        print("10+4 solve of 3 7 3 did not abort")
    except rs_model.SolveAbort as reason:
        print("10+4 solve of erased strips [3, 7, 3] aborts (%s)" % reason)
    print()


def print_window():
    print("Read-ahead window")
    for text, tiles, span, erased in (
            ("504+8 encode, strips 0 to 503 streamed", 504, 503, []),
            ("504+8 decode, strips 500 and 511 erased", 510, 511, [500, 511])):
        strips = rs_model.window_strips(span, erased)
        print("  %-42s window %d to %d, %d columns, next matrix after tile %d"
              % (text, strips[0], strips[-1], len(strips), rs_model.first_matrix_boundary(tiles)))
    print()


def print_figures():
    print("Cycle figures (words with no gaps, m_axis_tready high)")
    print("  %-44s %10s %10s %8s" % ("workload", "cycles", "words", "w/cycle"))
    latency = rs_model.PIPELINE_LATENCY
    workloads = (
        ("three 504+8 decode stripes", rs_model.sustained_decode(3), latency),
        ("three 504+8 decode stripes", rs_model.sustained_decode(3), rs_model.PIPELINE_LATENCY_LIMIT),
        ("ten back-to-back 10+4 encodes", [("load",)] + [("pass", 10, 4, False)] * 10, latency),
        ("matrix load, one-tile 4-output pass", [("load",), ("pass", 1, 4, False)], latency),
    )
    for text, operations, pass_latency in workloads:
        figures = rs_model.timeline(operations, latency=pass_latency)
        label = "%s, L = %d" % (text, pass_latency)
        print("  %-44s %10d %10d %8.4f"
              % (label, figures["cycles"], figures["words"], figures["words_per_cycle"]))
    whole = rs_model.timeline(rs_model.sustained_decode(3))
    first = rs_model.timeline(rs_model.sustained_decode(1))
    steady = whole["words"] - first["words"], whole["cycles"] - first["cycles"]
    print("  %-44s %10d %10d %8.4f" % ("second and third stripes alone", steady[1], steady[0],
                                       steady[0] / steady[1]))
    figures = whole
    start, end = figures["last_elimination"]
    print("  tile_cycles %.1f, solve_cycles at most %d, elimination %d cycles"
          % (figures["tile_cycles"], figures["solve_cycles"], end - start))
    print("  10+4 encode pass: %d cycles, planned drain %d" % (rs_model.pass_cycles(10, 4), 64 * 10 + 128))
    print()


# --------------------------------------------------------------------------
# Case files
# --------------------------------------------------------------------------


def write_case(case, directory):
    header = "// %s.%s written by %s from seed data; {tuser[15:0], tdata[511:0]} per line\n"

    stream = [header % (case["name"], "in.hex", GENERATOR)]
    stream.append("// %s\n" % case["text"])
    for word in rs_model.matrix_words(case["matrix"]):
        stream.append("%04x%0128x\n" % (1 << 9, word))
    for strip, tile in case["tiles"]:
        for word in rs_model.tile_words(tile):
            stream.append("%04x%0128x\n" % (strip, word))

    expected = [header % (case["name"], "out.hex", GENERATOR)]
    for index, (strip, _, tile) in enumerate(case["outputs"]):
        user = strip | index << 9
        for word in rs_model.tile_words(tile):
            expected.append("%04x%0128x\n" % (user, word))

    descriptors = ["// %s.desc.hex written by %s; 96-bit descriptors in push order\n"
                   % (case["name"], GENERATOR)]
    for descriptor in case["descriptors"]:
        descriptors.append("%024x\n" % descriptor)

    os.makedirs(directory, exist_ok=True)
    for suffix, lines in (("in.hex", stream), ("out.hex", expected), ("desc.hex", descriptors)):
        path = os.path.join(directory, "%s.%s" % (case["name"], suffix))
        with open(path, "w") as handle:
            handle.writelines(lines)
        print("wrote %s (%d lines)" % (path, len(lines)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--write", action="store_true", help="write the case files")
    parser.add_argument("--output", default="tests/cases", help="directory of the case files")
    arguments = parser.parse_args()

    cases = [
        encode_case(),
        mixed_case(10, 4, [3, 13]),
        mixed_case(10, 8, [3, 16]),
    ]
    for case in cases:
        print_case(case)
    print_abort()
    print_window()
    print_figures()

    if arguments.write:
        for case in cases[:2]:
            write_case(case, arguments.output)


if __name__ == "__main__":
    main()

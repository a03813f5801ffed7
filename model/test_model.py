# ==========================================================================
# test_model.py -- self-test of the field and the code
# ==========================================================================

import collections
import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gf
import rs_model

# FIGURE lines of rs_engine_tb in the rs_engine sign-off run on the layout of fb8101a
BENCH_PASS_LATENCY    = 12
BENCH_R7_PASS_CYCLES  = 908
BENCH_TILE_CYCLES     = 64.0
BENCH_WORDS_PER_CYCLE = 0.9924
BENCH_SOLVE_CYCLES    = 2272

# products read from rs_gf16_mul in simulation
RTL_PRODUCTS = [
    (0x1234, 0x5678, 0xD88C),
    (0x0100, 0x0100, 0x0120),
    (0x3524, 0x5E81, 0x7DED),
    (0xD609, 0x5663, 0x4B0C),
    (0x7B0D, 0x998D, 0x6976),
]


class FieldTest(unittest.TestCase):

    def setUp(self):
        generator = random.Random(11)
        self.samples = [generator.randrange(1 << 16) for _ in range(200)]

    def test_base_polynomial_primitive(self):
        powers = set()
        value = 1
        for _ in range(255):
            powers.add(value)
            value = gf.gf8_mul(value, 2)
        self.assertEqual(len(powers), 255)
        self.assertEqual(value, 1)

    def test_extension_constant_smallest(self):
        self.assertTrue(gf.extension_is_irreducible(gf.EXTENSION_CONSTANT))
        for constant in range(1, gf.EXTENSION_CONSTANT):
            self.assertFalse(gf.extension_is_irreducible(constant))

    def test_y_squared(self):
        self.assertEqual(gf.gf16_mul(0x0100, 0x0100), 0x0120)

    def test_rtl_products(self):
        for a, b, product in RTL_PRODUCTS:
            self.assertEqual(gf.gf16_mul(a, b), product, "%04x * %04x" % (a, b))

    def test_axioms(self):
        samples = self.samples
        for a, b, c in zip(samples, samples[1:], samples[2:]):
            self.assertEqual(gf.gf16_mul(a, b), gf.gf16_mul(b, a))
            self.assertEqual(gf.gf16_mul(gf.gf16_mul(a, b), c), gf.gf16_mul(a, gf.gf16_mul(b, c)))
            self.assertEqual(gf.gf16_mul(a, b ^ c), gf.gf16_mul(a, b) ^ gf.gf16_mul(a, c))
            self.assertEqual(gf.gf16_mul(a, 1), a)
            self.assertEqual(gf.gf16_mul(a, 0), 0)

    def test_inverse(self):
        for a in self.samples:
            if a:
                self.assertEqual(gf.gf16_mul(a, gf.gf16_inv(a)), 1)
        for a in range(1, 256):
            self.assertEqual(gf.gf8_mul(a, gf.gf8_inv(a)), 1)
        with self.assertRaises(ZeroDivisionError):
            gf.gf16_inv(0)

    def test_no_zero_divisors(self):
        for a in self.samples:
            for b in self.samples[:20]:
                if a and b:
                    self.assertNotEqual(gf.gf16_mul(a, b), 0)


def random_tile(generator):
    return [generator.randrange(1 << 16) for _ in range(rs_model.TILE_SYMBOLS)]


class CodeTest(unittest.TestCase):

    def test_encode_decode_random(self):
        generator = random.Random(5)
        for data_strips, parity_strips in ((10, 4), (6, 8), (3, 1), (20, 5)):
            data = [random_tile(generator) for _ in range(data_strips)]
            parity = rs_model.encode(data, parity_strips)
            stripe = dict(enumerate(data + parity))
            matrix = rs_model.cauchy_parity_check(data_strips, parity_strips)

            for _ in range(3):
                count = generator.randint(1, parity_strips)
                erased = generator.sample(range(data_strips + parity_strips), count)
                surviving = {strip: tile for strip, tile in stripe.items() if strip not in erased}
                rebuilt, pivots = rs_model.decode(matrix, surviving, erased)
                self.assertEqual(len(set(pivots)), count)
                for strip in erased:
                    self.assertEqual(rebuilt[strip], stripe[strip],
                                     "%d+%d erased %s" % (data_strips, parity_strips, erased))

    def test_parity_satisfies_checks(self):
        generator = random.Random(9)
        data = [random_tile(generator) for _ in range(10)]
        parity = rs_model.encode(data, 4)
        matrix = rs_model.cauchy_parity_check(10, 4)
        tiles = list(enumerate(data + parity))
        for row in range(8):
            for _, _, check in rs_model.run_pass(matrix, tiles, 1, first=row):
                self.assertEqual(set(check), {0})

    def test_mixed_erasure_pivot_map(self):
        matrix = rs_model.cauchy_parity_check(10, 8)
        _, pivots = rs_model.solve(matrix, [3, 16])
        self.assertEqual(pivots, [0, 6])

    def test_duplicated_erasure_aborts(self):
        matrix = rs_model.cauchy_parity_check(10, 4)
        with self.assertRaises(rs_model.SolveAbort):
            rs_model.solve(matrix, [3, 7, 3])

    def test_zero_column_aborts(self):
        matrix = rs_model.cauchy_parity_check(10, 4)
        with self.assertRaises(rs_model.SolveAbort):
            rs_model.solve(matrix, [20])

    def test_decode_beyond_solve_discarded(self):
        with self.assertRaises(rs_model.DiscardedPass):
            rs_model.output_rows(3, 0, True, [0, 6])


class WindowAndCyclesTest(unittest.TestCase):

    def test_window_skips_unstreamed_and_erased(self):
        self.assertEqual(rs_model.window_strips(503), list(range(503, 463, -1)))
        strips = rs_model.window_strips(511, erased=[511, 500])
        self.assertEqual(len(strips), 40)
        self.assertNotIn(500, strips)
        self.assertEqual(strips[-1], 470)

    def test_solve_budget(self):
        self.assertEqual(rs_model.solve_cycles(8), 2304)
        self.assertLessEqual(rs_model.solve_cycles(8), rs_model.SOLVE_CYCLES_TARGET)

    def test_sustained_run(self):
        figures = rs_model.timeline(rs_model.sustained_decode(3))
        self.assertEqual(figures["tile_cycles"], 64)
        self.assertLessEqual(figures["solve_cycles"], rs_model.SOLVE_CYCLES_TARGET)
        self.assertLess(figures["words_per_cycle"], 1.0)


# --------------------------------------------------------------------------
# Drain of a pass, as built and as planned
# --------------------------------------------------------------------------


def built_schedule(passes, latency=BENCH_PASS_LATENCY):
    """Cycles of back-to-back passes of (tiles, outputs, matrix words inside).

    Each pass takes its first word in the cycle after the last output word of
    the pass before, and its first output word comes latency + 1 cycles after
    its last input word.
    """
    schedule = []
    cursor = 0
    for tiles, outputs, matrix in passes:
        in_first = cursor
        in_last = in_first + rs_model.TILE_WORDS * tiles + matrix - 1
        out_first = in_last + latency + 1
        out_last = out_first + rs_model.TILE_WORDS * outputs - 1
        schedule.append({"tiles": tiles, "matrix": matrix, "in_first": in_first, "in_last": in_last,
                         "out_first": out_first, "out_last": out_last})
        cursor = out_last + 1
    return schedule


def tile_cycles(schedule, drain):
    """Mean cycles per tile, counted to the last input word or, with drain, to the last output word."""
    end = "out_last" if drain else "in_last"
    span = sum(item[end] - item["in_first"] + 1 - item["matrix"] for item in schedule)
    return span / sum(item["tiles"] for item in schedule)


def words_per_cycle(schedule, words_before=0):
    """Words taken over the cycles from the first input word to the last output word."""
    words = words_before + sum(rs_model.TILE_WORDS * item["tiles"] + item["matrix"] for item in schedule)
    return words / (schedule[-1]["out_last"] - schedule[0]["in_first"] + 1)


def planned_egress_words(tiles, passes=6):
    """Output words per cycle for back-to-back 4-output passes under the planned drain.

    Row 0 leaves during the final tile, rows 2 and 3 in the 128 cycles after
    it, and row 1 during the first tile of the next pass.
    """
    period = rs_model.TILE_CYCLES * tiles + 2 * rs_model.TILE_WORDS
    words = collections.Counter()
    for index in range(passes):
        start = index * period
        final_tile = start + rs_model.TILE_CYCLES * (tiles - 1)
        rows = [range(final_tile, final_tile + rs_model.TILE_WORDS),
                range(start + rs_model.TILE_CYCLES * tiles, start + period),
                range(start + period, start + period + rs_model.TILE_WORDS)]
        for cycles in rows:
            for cycle in cycles:
                words[cycle] += 1
    return words


class DrainTest(unittest.TestCase):

    def test_back_to_back_encodes(self):
        schedule = built_schedule([(10, 4, 0)] * 3)
        period = schedule[1]["in_first"] - schedule[0]["in_first"]
        self.assertEqual(period, BENCH_R7_PASS_CYCLES)
        self.assertEqual(rs_model.pass_cycles(10, 4, latency=BENCH_PASS_LATENCY), BENCH_R7_PASS_CYCLES)
        self.assertEqual(round(640 / period, 3), 0.705)
        self.assertEqual(round(640 / (64 * 10 + 128), 3), 0.833)

        # s_axis_tready is low from the cycle after the last input word to the last output word
        ready_low = schedule[0]["out_last"] - schedule[0]["in_last"]
        self.assertEqual(ready_low, 268)

    def test_pass_table(self):
        # pass shape: planned and built cycles, planned and built words per cycle
        table = {
            (10, 4): (768, 908, 0.833, 0.705),
            (1, 4): (256, 332, 0.250, 0.193),
            (504, 4): (32384, 32524, 0.996, 0.992),
            (10, 3): (640, 844, 1.000, 0.758),
        }
        for (tiles, outputs), (planned, built, planned_rate, built_rate) in table.items():
            words = rs_model.TILE_WORDS * tiles
            if outputs == 3:
                planned_cycles = rs_model.TILE_CYCLES * tiles
            else:
                planned_cycles = max(rs_model.TILE_CYCLES * tiles + 128, rs_model.TILE_WORDS * outputs)
            built_cycles = rs_model.pass_cycles(tiles, outputs, latency=BENCH_PASS_LATENCY)
            self.assertEqual(planned_cycles, planned, (tiles, outputs))
            self.assertEqual(built_cycles, built, (tiles, outputs))
            self.assertEqual(round(words / planned_cycles, 3), planned_rate, (tiles, outputs))
            self.assertEqual(round(words / built_cycles, 3), built_rate, (tiles, outputs))

    def test_tile_cycles_readings(self):
        stripe = built_schedule([(504, 4, 0), (504, 4, 128)])
        self.assertEqual(tile_cycles(stripe, drain=False), BENCH_TILE_CYCLES)
        self.assertEqual(round(tile_cycles(stripe, drain=True), 2), 64.53)

        encode = built_schedule([(10, 4, 0)])
        self.assertEqual(tile_cycles(encode, drain=False), BENCH_TILE_CYCLES)
        self.assertEqual(tile_cycles(encode, drain=True), 90.8)

    def test_sustained_words_per_cycle(self):
        stripe = built_schedule([(504, 4, 0), (504, 4, 128)])
        self.assertEqual(stripe[-1]["out_last"] + 1, 65176)
        self.assertEqual(round(words_per_cycle(stripe), 3), 0.992)

        # three stripes as the workload runs them, the first stripe's load before the first pass
        run = built_schedule([(504, 4, 0), (504, 4, 128)] * 2 + [(504, 4, 0), (504, 4, 0)])
        self.assertEqual(round(words_per_cycle(run, words_before=128), 4), BENCH_WORDS_PER_CYCLE)
        self.assertEqual(round(words_per_cycle(run), 4), 0.9918)

    def test_planned_one_tile_pass(self):
        self.assertEqual(max(planned_egress_words(10).values()), 1)
        self.assertEqual(max(planned_egress_words(2).values()), 1)
        self.assertEqual(max(planned_egress_words(1).values()), 2)

        # a one-word egress needs 64 q cycles per pass
        least = max(rs_model.TILE_CYCLES + 128, rs_model.TILE_WORDS * 4)
        built = rs_model.pass_cycles(1, 4, latency=BENCH_PASS_LATENCY)
        self.assertEqual(least, 256)
        self.assertEqual(built - least, 76)

    def test_pass_latency_from_stages(self):
        # cycles after the last input word is taken at the pins
        at_slice = 4
        written = at_slice + 3
        drain_at_slice = written + 1
        out_data = drain_at_slice + 3
        first_output = out_data + 2
        self.assertEqual(first_output - 1, BENCH_PASS_LATENCY)
        self.assertLessEqual(BENCH_PASS_LATENCY, rs_model.PIPELINE_LATENCY_LIMIT)

        # a two-stage multiplier adds a delay-line stage, a wait cycle and a slice stage
        self.assertLessEqual(BENCH_PASS_LATENCY + 3, rs_model.PIPELINE_LATENCY_LIMIT)

    def test_model_latency_matches_bench(self):
        self.assertEqual(rs_model.PIPELINE_LATENCY, BENCH_PASS_LATENCY,
                         "rs_model.PIPELINE_LATENCY is not the measured L")

    def test_solve_figures(self):
        # solver's own simulation, specification section 4.4
        first_step = 280
        further_step = 258
        solve = first_step + 7 * further_step
        self.assertEqual(solve, 2086)
        self.assertLessEqual(solve, 262 * 8 + 24)

        from_load = rs_model.MATRIX_WORDS + solve
        self.assertEqual(from_load, 2214)
        self.assertEqual(rs_model.SOLVE_CYCLES_TARGET - from_load, 286)
        self.assertLessEqual(from_load, BENCH_SOLVE_CYCLES)
        self.assertLessEqual(BENCH_SOLVE_CYCLES, rs_model.SOLVE_CYCLES_TARGET)

        # window of a 504-tile release pass from the first allowed matrix word
        boundary = rs_model.first_matrix_boundary(504)
        window = rs_model.MATRIX_WORDS + rs_model.TILE_CYCLES * (504 - boundary - 1)
        self.assertEqual(window, 2624)
        self.assertEqual(window - from_load, 410)
        self.assertEqual(window - BENCH_SOLVE_CYCLES, 352)

        # the model's own bound of 270 cycles per step
        self.assertEqual(rs_model.solve_cycles(8), 2304)
        self.assertGreaterEqual(rs_model.solve_cycles(8), BENCH_SOLVE_CYCLES)


if __name__ == "__main__":
    unittest.main()

# ==========================================================================
# test_model.py -- self-test of the field and the code
# ==========================================================================

import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gf
import rs_model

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


if __name__ == "__main__":
    unittest.main()

# ============================================================================
# test_arithmetic.py - field, shift-sum and column transform tests
# ============================================================================
import random
import unittest

import ntt_model as m

FULL_WIDTH_INPUTS = [
    0, 1, 2**45 - 1, 2**45, 2**45 + 12345, 2**63, 2**63 + 2**45 + 7,
    m.P - 1, m.P, m.P + 1, m.MASK64 - 2**32, m.MASK64,
]


class FoldTest(unittest.TestCase):

    def test_edge_values(self):
        for value in [0, 1, m.P, 2**64, 2**96, 2**128, 2**160, m.MASK192 - 1, m.MASK192]:
            self.assertEqual(m.fold192(value), value % m.P)

    def test_random_values(self):
        rng = random.Random(11)
        for _ in range(2000):
            value = rng.getrandbits(192)
            self.assertEqual(m.fold192(value), value % m.P)

    def test_negative_zero(self):
        self.assertEqual(m.fold192(m.MASK192), 0)


class ShiftSumTest(unittest.TestCase):

    def test_rotation_is_power_of_two(self):
        rng = random.Random(12)
        for amount in range(192):
            x = rng.getrandbits(64)
            self.assertEqual(m.rotate192(x, amount) % m.P, x * 2**amount % m.P)

    def test_r8_against_sum(self):
        rng = random.Random(13)
        for c in range(8):
            for _ in range(50):
                operands = [rng.choice(FULL_WIDTH_INPUTS + [rng.getrandbits(64)]) for _ in range(8)]
                expected = sum(x * m.power(2, 24 * a * c) for a, x in enumerate(operands)) % m.P
                self.assertEqual(m.r8_stage(operands, c), expected)

    def test_r8_sum_width(self):
        for c in range(8):
            total = m.r8_sum([m.MASK64] * 8, c)
            self.assertLessEqual(total, m.MASK192)
            expected = sum(m.MASK64 * 2**(24 * a * c) for a in range(8)) % m.P
            self.assertEqual(total % m.P, expected)


class Pow8TestR1(unittest.TestCase):

    def test_all_b_c_full_width(self):
        rng = random.Random(1)
        for b in range(8):
            for c in range(8):
                inputs = FULL_WIDTH_INPUTS + [rng.getrandbits(64) | 2**45 for _ in range(20)]
                for y in inputs:
                    self.assertEqual(m.pow8_shift(y, b, c), y * pow(2, 3 * b * c, m.P) % m.P,
                                     f"b={b} c={c} y=0x{y:016x}")

    def test_plain_shift_loses_bits(self):
        # the failing case that the rotation fixes
        y = 2**45
        truncated = (y << 147) & m.MASK192
        self.assertNotEqual(m.fold192(truncated), y * pow(2, 147, m.P) % m.P)
        self.assertEqual(m.pow8_shift(y, 7, 7), y * pow(2, 147, m.P) % m.P)


class ColumnTransformTest(unittest.TestCase):

    def test_against_direct_dft(self):
        rng = random.Random(2)
        for _ in range(20):
            column = [rng.choice(FULL_WIDTH_INPUTS + [rng.getrandbits(64)] * 4) for _ in range(64)]
            self.assertEqual(m.column_transform(column), m.dft64(column))

    def test_impulses(self):
        for i in range(64):
            column = [0] * 64
            column[i] = 1
            self.assertEqual(m.column_transform(column), [m.power(8, i * k) for k in range(64)])

    def test_eight_is_a_primitive_64th_root(self):
        self.assertEqual(m.power(8, 64), 1)
        self.assertEqual(m.power(8, 32), m.P - 1)

    def test_transpose_addresses(self):
        addresses = {m.mid_transpose_address(b, c) for b in range(8) for c in range(8)}
        self.assertEqual(addresses, set(range(64)))
        locations = {m.output_transpose_location(half, k) for half in range(2) for k in range(64)}
        self.assertEqual(len(locations), 128)


class TileStoreTest(unittest.TestCase):

    def test_map_is_one_to_one(self):
        locations = {m.tile_location(s, p) for s in range(32) for p in range(32)}
        self.assertEqual(len(locations), 32 * 32)
        self.assertTrue(all(word < 256 for _, word in locations))

    def test_beat_pairs_use_three_banks(self):
        # consecutive pairs of one column, or the end of a slot and the start of the next
        for slot in range(31):
            stream = [(slot, p) for p in range(32)] + [(slot + 1, p) for p in range(3)]
            for start in range(len(stream) - 2):
                banks = {m.tile_location(*pair)[0] for pair in stream[start:start + 3]}
                self.assertEqual(len(banks), 3)

    def test_stage_one_reads_two_per_bank(self):
        for q in range(4):
            banks = [m.tile_location(0, p)[0] for p in m.stage_one_pairs(q)]
            self.assertEqual(sorted(banks), [0, 0, 1, 1, 2, 2, 3, 3])
            elements = {2 * p + e for p in m.stage_one_pairs(q) for e in range(2)}
            self.assertEqual(elements, {8 * a + b for a in range(8) for b in (2 * q, 2 * q + 1)})


if __name__ == "__main__":
    unittest.main()

# ============================================================================
# test_roots.py - pass root constraint tests
# ============================================================================
import random
import unittest

import ntt_model as m


class RootConstraintTestR20(unittest.TestCase):

    def test_transform_roots(self):
        for passes in range(1, 5):
            points = 64**passes
            root = m.transform_root(points)
            self.assertTrue(m.is_transform_root(root, points))
            self.assertEqual(m.multiplicative_order(root), points)
            self.assertEqual(m.power(root, points // 64), 8)

    def test_pass_roots_chain(self):
        for passes in range(1, 5):
            roots = m.pass_roots(passes)
            self.assertEqual(len(roots), passes)
            self.assertEqual(roots[-1], 8)
            for s in range(1, passes):
                self.assertEqual(roots[s], m.power(roots[s - 1], 64))
                self.assertTrue(m.is_transform_root(roots[s], 64 ** (passes - s)))

    def test_generator_root_fails_constraint(self):
        for passes in range(1, 5):
            points = 64**passes
            root = m.generator_root(points)
            self.assertEqual(m.multiplicative_order(root), points)
            self.assertEqual(m.power(root, points // 64), m.power(2, 39))
            self.assertEqual(m.power(2, 39), m.power(8, 13))
            self.assertFalse(m.is_transform_root(root, points))

    def test_generator_root_two_pass_mismatch(self):
        rng = random.Random(20)
        polynomial = [rng.randrange(m.P) for _ in range(4096)]
        root = m.generator_root(4096)
        engine = m.engine_transform([polynomial], 2, roots=m.pass_roots(2, root))[0]
        indices = list(range(0, 4096, 61))
        direct = m.direct_transform(polynomial, root, indices)
        mismatches = sum(engine[k] != x for k, x in zip(indices, direct))
        self.assertGreater(mismatches, len(indices) // 2)

    def test_stated_root_two_pass_match(self):
        rng = random.Random(21)
        polynomial = [rng.randrange(m.P) for _ in range(4096)]
        engine = m.engine_transform([polynomial], 2)[0]
        self.assertEqual(engine, m.direct_transform(polynomial, m.transform_root(4096)))


if __name__ == "__main__":
    unittest.main()

# ============================================================================
# test_multipass.py - multi-pass transform against direct transform
# ============================================================================
import random
import unittest

import ntt_model as m


def sparse_dft64(column):
    return m.dft64(column) if any(column) else [0] * 64


class MultiPassTest(unittest.TestCase):

    def test_pass_shapes(self):
        self.assertEqual([m.pass_shape(4, 16, s) for s in range(4)],
                         [(2**18, 16), (2**12, 1024), (64, 65536), (1, 2**22)])
        for passes in range(1, 5):
            for s in range(passes):
                rows, repeat = m.pass_shape(passes, 3, s)
                self.assertEqual(rows * repeat, 3 * 64 ** (passes - 1))

    def test_one_pass(self):
        rng = random.Random(30)
        polynomial = [rng.randrange(m.P) for _ in range(64)]
        self.assertEqual(m.engine_transform([polynomial], 1)[0],
                         m.direct_transform(polynomial, 8))

    def test_two_pass_batch_of_two(self):
        rng = random.Random(31)
        polynomials = [[rng.randrange(m.P) for _ in range(4096)] for _ in range(2)]
        root = m.transform_root(4096)
        engine = m.engine_transform(polynomials, 2)
        for polynomial, result in zip(polynomials, engine):
            self.assertEqual(result, m.direct_transform(polynomial, root))

    def test_three_pass_impulses(self):
        points = 64**3
        root = m.transform_root(points)
        position = 4099
        polynomial = [0] * points
        polynomial[position] = 1
        result = m.engine_transform([polynomial], 3, kernel=sparse_dft64)[0]
        for k in range(0, points, 997):
            self.assertEqual(result[k], m.power(root, position * k))

    def test_reorder_is_a_permutation(self):
        batch = 2
        results = [[(n, k) for k in range(64)] for n in range(batch * 64)]
        columns = m.next_pass_columns(results, 2, batch, 0)
        flat = [x for column in columns for x in column]
        self.assertEqual(len(set(flat)), len(flat))
        self.assertEqual(len(flat), batch * 4096)


if __name__ == "__main__":
    unittest.main()

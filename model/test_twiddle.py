# ============================================================================
# test_twiddle.py - twiddle generator, epoch and bank tests
# ============================================================================
import unittest

import ntt_model as m


class TwiddleGeneratorTestR14(unittest.TestCase):

    def test_rows_match_powers(self):
        for root in (m.transform_root(4096), m.transform_root(64**4), 8):
            rows, _ = m.generate_rows(root, 9)
            for c, row in enumerate(rows):
                self.assertEqual(row, m.twiddle_row(root, c))

    def test_products_per_row(self):
        rows, generator = m.generate_rows(m.transform_root(64**3), 12)
        self.assertEqual(len(generator.products), 12 * 65)
        self.assertEqual(m.PRODUCTS_PER_ROW, 65)
        kinds = [product["kind"] for product in generator.products[:65]]
        self.assertEqual(kinds.count("chain"), 56)
        self.assertEqual(kinds.count("step"), 1)
        self.assertEqual(kinds.count("seed"), 8)
        self.assertEqual(generator.setup_products, 7)

    def test_chains_eight_products_apart(self):
        _, generator = m.generate_rows(m.transform_root(64**4), 6)
        distances = []
        chain_distances = []
        for product in generator.products:
            for operand_slot in product["operand_slots"]:
                if operand_slot is None:
                    continue
                distance = product["slot"] - operand_slot
                distances.append(distance)
                if product["kind"] == "chain" and product["slot"] % 65 >= 8:
                    chain_distances.append(distance)
        self.assertEqual(min(distances), 8)
        self.assertIn(8, chain_distances)


class EpochBankTest(unittest.TestCase):

    def test_bank_toggles_across_the_job(self):
        shapes = [m.pass_shape(3, 16, s) for s in range(3)]
        columns = m.job_columns(shapes, 0x3F)
        previous = None
        for column in columns:
            if previous is not None and column["epoch"] != previous["epoch"]:
                self.assertEqual(column["epoch"], previous["epoch"] + 1)
                self.assertNotEqual(column["bank"], previous["bank"])
            previous = column
        self.assertEqual(columns[0]["bank"], 0)

    def test_epoch_rows(self):
        columns = m.job_columns([(5, 3), (1, 15)], 0x3F)
        self.assertEqual([c["epoch"] for c in columns[:15]], [0] * 12 + [1] * 3)
        self.assertEqual(columns[12]["bank_row"], 0)
        self.assertEqual(columns[11]["bank_row"], 3)
        self.assertEqual({c["epoch"] for c in columns[15:]}, {2})
        self.assertEqual({c["bank"] for c in columns[15:]}, {0})

    def test_epoch_sixteen_repeat_length(self):
        rows, repeat = m.pass_shape(4, 16, 0)
        self.assertEqual(repeat, 16)
        columns_per_epoch = m.ROWS_PER_EPOCH * repeat
        self.assertEqual(m.pass_beats(columns_per_epoch), 683)

    def test_epoch_only_to_receiving_partitions(self):
        columns = m.job_columns([(1, 2)], 0x3F)
        self.assertEqual(m.epoch_partitions(columns), {0: {0, 1}})


if __name__ == "__main__":
    unittest.main()

# ============================================================================
# test_link.py - link packing and dealer tests
# ============================================================================
import unittest

import ntt_model as m


class LinkPackingTestR21(unittest.TestCase):

    def test_beat_counts(self):
        expected = {1: (11, 4), 2: (22, 2), 3: (32, 6), 4: (43, 4), 5: (54, 2),
                    16: (171, 4), 17: (182, 2), 2**18: (2796203, 4)}
        for columns, (beats, lanes) in expected.items():
            self.assertEqual(m.pass_beats(columns), beats, columns)
            self.assertEqual(m.last_beat_lanes(columns), lanes, columns)

    def test_partial_beats_pad_and_round_trip(self):
        for count in (1, 2, 4, 5, 7, 8):
            columns = [[1000 * n + i + 1 for i in range(64)] for n in range(count)]
            beats = m.pack_pass(columns)
            lanes = m.last_beat_lanes(count)
            self.assertEqual(count % 3 != 0, lanes < 6)
            self.assertEqual(beats[-1][lanes:], [0] * (6 - lanes))
            self.assertNotIn(0, beats[-1][:lanes])
            self.assertEqual(m.unpack_pass(beats, count), columns)

    def test_each_pass_starts_at_lane_zero(self):
        first = [[1] * 64]
        second = [[2] * 64, [3] * 64]
        stream = m.pack_pass(first) + m.pack_pass(second)
        self.assertEqual(len(stream), 11 + 22)
        self.assertEqual(stream[10], [1, 1, 1, 1, 0, 0])
        self.assertEqual(stream[11][0], 2)

    def test_columns_start_on_even_lanes(self):
        self.assertEqual([m.column_start_lane(n) for n in range(6)], [0, 4, 2, 0, 4, 2])
        for beat in range(m.pass_beats(7)):
            for lane, column, pair in m.beat_pairs(beat, 7):
                self.assertEqual(6 * beat + 2 * lane, 64 * column + 2 * pair)
        self.assertEqual(m.beat_pairs(10, 1), [(0, 0, 30), (1, 0, 31)])


class DealerTest(unittest.TestCase):

    def test_round_robin_over_enabled(self):
        self.assertEqual([m.deal(n, 0b101010) for n in range(7)], [1, 3, 5, 1, 3, 5, 1])
        self.assertEqual([m.deal(n, 0x3F) for n in range(7)], [0, 1, 2, 3, 4, 5, 0])

    def test_each_pass_restarts(self):
        columns = m.job_columns([(1, 5), (1, 5)], 0x3F)
        self.assertEqual([c["partition"] for c in columns], [0, 1, 2, 3, 4] * 2)

    def test_no_partition_enabled(self):
        with self.assertRaises(AssertionError):
            m.deal(0, 0)


if __name__ == "__main__":
    unittest.main()

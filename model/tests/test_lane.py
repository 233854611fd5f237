"""Decoder, calibration, drift stage and binner tests"""

import unittest

from model import lane
from model.lane import PHOTON, REF, TOKEN, decode


def word_of(*runs):
    word = 0
    for low, high in runs:
        word |= (1 << high) - (1 << low)
    return word


class DecoderTest(unittest.TestCase):
    def test_clean_word(self):
        self.assertEqual(decode(word_of((20, 50), (80, 100))), (100, 80, 50, 20, True))

    def test_swapped_bubble_keeps_the_count(self):
        # bit 99 reads 0 and bit 101 reads 1 at the leading edge
        word = word_of((20, 50), (80, 100)) ^ (1 << 99) ^ (1 << 101)
        self.assertEqual(decode(word), (100, 80, 50, 20, True))

    def test_single_bubble_moves_one_edge(self):
        # bit 21 reads 0: a1 = 22, s1 = 26 and word[25:0] holds 21 zeros
        word = word_of((20, 50), (80, 100)) ^ (1 << 21)
        self.assertEqual(decode(word), (100, 80, 50, 21, True))

    def test_bubbles_on_every_edge(self):
        # one stray bit beside each edge, inside its region
        word = word_of((20, 50), (80, 100)) ^ (1 << 18) ^ (1 << 51) ^ (1 << 79) ^ (1 << 98)
        self.assertEqual(decode(word), (99, 79, 51, 19, True))

    def test_fewer_than_four_edges(self):
        self.assertFalse(decode(word_of((20, 60)))[4])
        self.assertFalse(decode(0)[4])
        # a second pulse of only 7 ones has no 8-bit run
        self.assertFalse(decode(word_of((20, 50), (80, 87)))[4])

    def test_leading_edge_off_the_line(self):
        # ones up to bit 127: pos0 = s3 + 24 = 128
        self.assertEqual(decode(word_of((20, 50), (100, 128))), (128, 100, 50, 20, False))

    def test_leading_edge_at_the_top(self):
        self.assertEqual(decode(word_of((20, 50), (100, 127))), (127, 100, 50, 20, True))

    def test_edge_three_at_tap_zero(self):
        self.assertEqual(decode(word_of((0, 30), (60, 90))), (90, 60, 30, 0, True))


class RebuildTest(unittest.TestCase):
    def test_small_k(self):
        # k = 2: entry = x << 15 with x = 2 * cum + h
        histogram = [0] * 512
        histogram[5], histogram[6] = 1, 3
        histogram[128 + 9] = 4
        table = lane.rebuild(histogram, 2)
        self.assertEqual(table[0:5], [0] * 5)
        self.assertEqual(table[5], 1 << 15)
        self.assertEqual(table[6], 5 << 15)
        self.assertEqual(table[7], (1 << 18) - 1)
        self.assertEqual(table[127], (1 << 18) - 1)
        self.assertEqual(table[128 + 8], 0)
        self.assertEqual(table[128 + 9], 4 << 15)
        self.assertEqual(table[128 + 10], (1 << 18) - 1)
        self.assertEqual(table[256:], [0] * 256)

    def test_k_17(self):
        histogram = [0] * 512
        histogram[0], histogram[1] = 3, (1 << 17) - 3
        table = lane.rebuild(histogram, 17)
        self.assertEqual(table[0], 3)
        self.assertEqual(table[1], (1 << 17) + 3)
        self.assertEqual(table[2], (1 << 18) - 1)

    def test_large_k(self):
        # k = 19: entry = x >> 2, truncating
        histogram = [0] * 512
        histogram[0], histogram[1] = 3, (1 << 19) - 3
        table = lane.rebuild(histogram, 19)
        self.assertEqual(table[0], 0)
        self.assertEqual(table[1], ((1 << 19) + 3) >> 2)
        self.assertEqual(table[2], (1 << 18) - 1)
        histogram[0], histogram[1] = 7, (1 << 19) - 7
        self.assertEqual(lane.rebuild(histogram, 19)[0], 1)

    def test_initial_table_and_phase(self):
        table = lane.initial_table()
        self.assertEqual(table[127], 127 << 11)
        self.assertEqual(table[128 + 5], 5 << 11)
        # (100 + 80 + 50 + 20) << 11 >> 3
        self.assertEqual(lane.phase_of(table, (100, 80, 50, 20)), 250 << 8)


class SwapTest(unittest.TestCase):
    POS = (100, 80, 50, 20)

    def test_swap_before_hit_n_plus_g_plus_1(self):
        channel = lane.ChannelCalibration(k=1, guard=2)
        initial = lane.phase_of(lane.initial_table(), self.POS)
        for hit in range(1, 5):
            self.assertEqual(channel.photon(self.POS), initial, f"hit {hit}")
            self.assertEqual(channel.active, 0)
        self.assertEqual(channel.rebuilds, 1)
        self.assertEqual(channel.histogram, [0] * 512)

        # hit 5 uses the rebuilt half: every edge sits at the midpoint of a single bin
        phase = channel.photon(self.POS)
        self.assertEqual(channel.active, 1)
        self.assertEqual(channel.swaps, 1)
        self.assertEqual(channel.hits, 1)
        self.assertEqual(phase, (4 * (2 << 16)) >> 3)
        self.assertEqual(channel.histogram[100], 1)

    def test_zero_guard(self):
        channel = lane.ChannelCalibration(k=2, guard=0)
        for _ in range(4):
            channel.photon(self.POS)
        self.assertEqual(channel.active, 0)
        channel.photon(self.POS)
        self.assertEqual(channel.active, 1)

    def test_k_and_g_latched_per_round(self):
        channel = lane.ChannelCalibration(k=1, guard=1)
        channel.photon(self.POS)
        channel.k, channel.guard = 2, 0
        channel.photon(self.POS)
        channel.photon(self.POS)
        self.assertEqual(channel.active, 0)
        # round 2 latches k = 2, G = 0 with its first hit
        channel.photon(self.POS)
        self.assertEqual((channel.active, channel.round_k, channel.round_guard), (1, 2, 0))
        for _ in range(3):
            channel.photon(self.POS)
        self.assertEqual(channel.active, 1)
        channel.photon(self.POS)
        self.assertEqual(channel.active, 0)

    def test_refs_and_bad_words_do_not_count(self):
        unit = lane.Lane(k=1, guard=0)
        good = word_of((20, 50), (80, 100))
        unit.push(PHOTON, 1000, 3, good)
        unit.push(REF, 1001, 3, good)
        unit.push(PHOTON, 1002, 3, word_of((20, 60)))
        self.assertEqual(unit.calibration[3].hits, 1)
        self.assertEqual(unit.decode_errors, 1)
        unit.push(PHOTON, 1003, 3, good)
        self.assertEqual(unit.calibration[3].rebuilds, 1)
        self.assertEqual(unit.calibration[3].active, 0)
        unit.push(PHOTON, 1004, 3, good)
        self.assertEqual(unit.calibration[3].active, 1)

    def test_core_reset_keeps_tables(self):
        channel = lane.ChannelCalibration(k=1, guard=0)
        for _ in range(3):
            channel.photon(self.POS)
        table = list(channel.tables[1])
        channel.core_reset()
        self.assertEqual((channel.active, channel.hits, channel.histogram), (1, 0, [0] * 512))
        self.assertEqual(channel.tables[1], table)


    def test_lane_core_reset(self):
        unit = lane.Lane(k=1, guard=0, drift_enable=True, drift_shift=1, expected_phase=0)
        good = word_of((20, 50), (80, 100))
        for coarse in range(3):
            unit.push(PHOTON, 100 + coarse, 2, good)
        unit.push(REF, 104, 2, good)
        self.assertNotEqual(unit.drift[2], 0)
        table = list(unit.calibration[2].tables[1])
        unit.core_reset()
        self.assertEqual(unit.drift, [0] * 8)
        self.assertEqual((unit.calibration[2].active, unit.calibration[2].hits), (1, 0))
        self.assertEqual(unit.calibration[2].tables[1], table)
        self.assertEqual(unit.drain(), [])


class DriftBinnerTest(unittest.TestCase):
    def test_slot_and_fine_for_negative_drift(self):
        unit = lane.Lane()
        unit.drift[2] = -200
        self.assertEqual(unit._bin(1000, 2, 100), (999, 2, (1 << 17) - 300))
        self.assertEqual(unit.fifos[1][-1], (999, 2, (1 << 17) - 300))

        # most negative drift and largest phase land two slots back
        unit.drift[2] = -((1 << 17) - 1)
        self.assertEqual(unit._bin(1000, 2, (1 << 17) - 1), (998, 2, 2))
        unit.drift[2] = 5
        self.assertEqual(unit._bin(1000, 2, 0), (1000, 2, 5))
        unit.drift[2] = 0
        self.assertEqual(unit._bin(1000, 2, 1), (999, 2, (1 << 17) - 1))

    def test_drift_update(self):
        unit = lane.Lane(drift_enable=True, drift_shift=2, expected_phase=1000)
        unit._track(0, 900)
        self.assertEqual(unit.drift[0], -25)
        # (e - d) = -75 - (-25) = -50, and -50 >>> 2 = -13
        unit._track(0, 925)
        self.assertEqual(unit.drift[0], -38)
        unit._track(0, 1003)
        self.assertEqual(unit.drift[0], -28)

    def test_drift_stays_in_range(self):
        # d moves toward e, and |e| < 2^17, so the clamp only guards the register
        unit = lane.Lane(drift_enable=True, drift_shift=1, expected_phase=(1 << 17) - 1)
        for _ in range(40):
            unit._track(1, 0)
        self.assertEqual(unit.drift[1], -((1 << 17) - 1))
        unit = lane.Lane(drift_enable=True, drift_shift=1, expected_phase=0)
        for _ in range(40):
            unit._track(1, (1 << 17) - 1)
        self.assertEqual(unit.drift[1], (1 << 17) - 2)

    def test_drift_zero_while_disabled(self):
        unit = lane.Lane(drift_enable=False, drift_shift=1, expected_phase=0)
        good = word_of((20, 50), (80, 100))
        unit.push(REF, 500, 4, good)
        self.assertEqual(unit.drift, [0] * 8)

    def test_photon_after_ref_uses_new_drift(self):
        good = word_of((20, 50), (80, 100))
        phase = lane.phase_of(lane.initial_table(), (100, 80, 50, 20))
        unit = lane.Lane(drift_enable=True, drift_shift=1, expected_phase=phase + 1000)
        before = unit.push(PHOTON, 700, 7, good)
        unit.push(REF, 701, 7, good)
        after = unit.push(PHOTON, 701, 7, good)
        self.assertEqual(unit.drift[7], -500)
        self.assertEqual(((after[0] - before[0]) << 17) + after[2] - before[2], (1 << 17) - 500)

    def test_release_in_slot_order(self):
        unit = lane.Lane()
        unit.fifos[0].extend([(10, 0, 1), (12, 0, 1)])
        unit.fifos[1].append((9, 1, 1))
        unit.fifos[2].extend([(9, 2, 1), (10, 2, 1)])
        unit._mark(11)
        self.assertEqual(unit.drain(), [(9, 1, 1), (9, 2, 1)])
        unit._mark(12)
        self.assertEqual(unit.drain(), [(10, 0, 1), (10, 2, 1)])
        unit.flush()
        self.assertEqual(unit.drain(), [(12, 0, 1)])

    def test_token_moves_watermark(self):
        unit = lane.Lane()
        good = word_of((20, 50), (80, 100))
        unit.push(PHOTON, 50, 0, good)
        self.assertEqual(unit.drain(), [])
        unit.push(TOKEN, 52)
        self.assertEqual(len(unit.drain()), 1)

    def test_restart_drops_held_tags(self):
        unit = lane.Lane()
        good = word_of((20, 50), (80, 100))
        unit.push(PHOTON, 500, 0, good)
        unit.push(PHOTON, 500, 1, good)
        self.assertEqual(len(unit.held()), 2)
        unit.push(lane.RESTART, 0)
        self.assertEqual((unit.restart_drops, unit.held(), unit.watermark), (2, [], 0))
        unit.push(TOKEN, 600)
        self.assertEqual(unit.drain(), [])

    def test_merge_ties_to_lower_lane(self):
        merged = lane.merge([[(5, 1, 10)], [(4, 0, 3), (5, 0, 7)], [], [(5, 7, 1)]])
        self.assertEqual(merged, [(4, 8, 3), (5, 1, 10), (5, 8, 7), (5, 31, 1)])

    def test_extend(self):
        self.assertEqual(lane.extend(100, 105), 100)
        self.assertEqual(lane.extend((1 << 20) - 3, (1 << 20) + 2), (1 << 20) - 3)
        self.assertEqual(lane.extend(2, (1 << 20) - 1), (1 << 20) + 2)
        self.assertEqual(lane.extend(10, 5000 + 20, offset=5000), 5010)


if __name__ == "__main__":
    unittest.main()

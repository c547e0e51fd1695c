#!/usr/bin/env python3
"""Self-test of the reference model."""

import os
import random
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "model"))

import kvc_model as kvc  # noqa: E402


def keys_in_set(count):
    return kvc.find_keys(0, 5, count)[0]


class SerialCompare(unittest.TestCase):
    def test_edges(self):
        cases = [
            (0x0001, 0x0000, True),
            (0x7FFF, 0x0000, True),
            (0x8000, 0x0000, False),
            (0x0000, 0x0000, False),
            (0xFFFF, 0xFFFF, False),
            (0x0000, 0xFFFF, True),
            (0x7FFE, 0xFFFF, True),
            (0x7FFF, 0xFFFF, False),
            (0xE000, 0x7000, True),
            (0xE000, 0x0000, False),
            (0x9000, 0x0000, False),
            (0x0000, 0x8000, False),
            (0x0001, 0x8000, False),
            (0x0000, 0x8001, True),
        ]
        for version, current, expected in cases:
            self.assertEqual(kvc.newer(version, current), expected, (hex(version), hex(current)))

    def test_held_nowhere_takes_any_version(self):
        model = kvc.Model()
        first, second = keys_in_set(2)
        self.assertTrue(model.request(1, first, 0x4000, 0).hit)
        for version in (0x0000, 0x7FFF, 0x8000, 0x9000, 0xFFFF):
            model.core_reset()
            self.assertTrue(model.request(1, second, version, 0).hit)
            model.core_reset()
            model.request(1, first, 0x4000, 0)
            response = model.request(1, second, version, 0)
            self.assertTrue(response.hit)
            self.assertEqual(response.version, version)
            self.assertIsNone(model.holder(first))

    def test_rejected_set_reports_held_version(self):
        model = kvc.Model()
        key = keys_in_set(1)[0]
        model.request(1, key, 0x0100, 1, 7, 0, 0xAB)
        response = model.request(1, key, 0x00F0, 0, 9, 0, 0xCD)
        self.assertEqual((response.hit, response.version, response.length, response.value), (False, 0x0100, 7, 0))
        self.assertEqual(model.holder(key), 1)
        self.assertEqual(model.way(key).value, 0xAB)


class Hash(unittest.TestCase):
    def test_fold_and_rotate(self):
        self.assertEqual(kvc.fold10(0), 0)
        self.assertEqual(kvc.fold10(1 << 129), 0x200)
        self.assertEqual(kvc.fold10((1 << 130) - 1), 0x3FF)
        self.assertEqual(kvc.rotl(1 << 127, 1), 1)
        self.assertEqual(kvc.slice_and_set(1 << 109), (0, 1))
        self.assertEqual(kvc.slice_and_set(1 << 117), (1, 0))
        column = tuple(sum(((kvc.ROW_MASKS[row][b] >> 5) & 1) << b for b in range(10)) for row in range(4))
        self.assertEqual(kvc.row_indices(1 << 5), column)

    def test_examples(self):
        # The Specification's examples under Hash
        examples = {
            0x00000000000000000000000000000001: ((0x100, 0x300, 0x182, 0x098), (2, 0x00)),
            0x0123456789ABCDEF0011223344556677: ((0x247, 0x076, 0x2FA, 0x19B), (0, 0xB4)),
        }
        for key, (rows, select) in examples.items():
            self.assertEqual(kvc.row_indices(key), rows, hex(key))
            self.assertEqual(kvc.slice_and_set(key), select, hex(key))

    def test_rows_are_linear(self):
        generator = random.Random(24)
        self.assertEqual(kvc.row_indices(0), (0, 0, 0, 0))
        for _ in range(200):
            first = generator.getrandbits(128)
            second = generator.getrandbits(128)
            combined = tuple(a ^ b for a, b in zip(kvc.row_indices(first), kvc.row_indices(second)))
            self.assertEqual(kvc.row_indices(first ^ second), combined)

    def test_low_bits_never_share_all_rows(self):
        # Rank 32 over key bits 0 to 31, so no nonzero difference there leaves all four indices unchanged
        basis = {}
        for bit in range(32):
            vector = sum(index << (10 * row) for row, index in enumerate(kvc.row_indices(1 << bit)))
            while vector:
                top = vector.bit_length() - 1
                if top not in basis:
                    basis[top] = vector
                    break
                vector ^= basis[top]
        self.assertEqual(len(basis), 32)

    def test_bits_ten_apart_change_a_row(self):
        for low in range(118):
            difference = (1 << low) | (1 << (low + 10))
            self.assertNotEqual(kvc.row_indices(difference), (0, 0, 0, 0), low)

    def test_two_bits_apart_not_promoted(self):
        generator = random.Random(25)
        hot_keys = [0, 1, 0x0123456789ABCDEF0011223344556677] + [generator.getrandbits(128) for _ in range(3)]
        for hot_key in hot_keys:
            for low in (10, 25, 50, 90):
                model = kvc.Model()
                model.axil_write(kvc.ADDR_PROMOTE_THRESHOLD, 50)
                for _ in range(60):
                    model.request(0, hot_key)
                self.assertEqual(model.take_reports(), [(hot_key, 50)])
                model.request(0, hot_key ^ (1 << low) ^ (1 << (low + 10)))
                self.assertEqual(model.take_reports(), [], (hex(hot_key), low))

    def test_find_keys(self):
        keys, _ = kvc.find_keys(3, 200, 3)
        self.assertEqual(len(set(keys)), 3)
        for key in keys:
            self.assertEqual(kvc.slice_and_set(key), (3, 200))


class Overlay(unittest.TestCase):
    def test_c1_set_over_then_other_way(self):
        model = kvc.Model()
        key, over = keys_in_set(2)
        model.request(1, key, 10, 1)
        self.assertTrue(model.request(1, over, 1, 1).hit)
        self.assertTrue(model.request(1, key, 11, 0).hit)
        self.assertEqual(model.holder(key), 0)
        self.assertEqual(model.holder(over), 1)

    def test_c1_pending_key_moves_way(self):
        model = kvc.Model()
        key, over = keys_in_set(2)
        model.request(1, over, 5, 1)
        self.assertTrue(model.request(1, key, 1, 0).hit)
        self.assertTrue(model.request(1, key, 2, 1).hit)
        self.assertEqual(model.holder(key), 1)
        self.assertIsNone(model.holder(over))
        self.assertFalse(model.slices[0].sets[5][0].valid)

    def test_c4_eviction_before_drain(self):
        model = kvc.Model()
        key, over = keys_in_set(2)
        model.request(1, key, 10, 0)
        for _ in range(kvc.MAY_MISS_WINDOW):
            model.request(2, over ^ 1)
        model.request(1, over, 1, 0)
        response = model.request(0, key)
        self.assertFalse(response.hit)
        self.assertFalse(response.may_miss)
        response = model.request(1, key, 5, 1)
        self.assertTrue(response.hit)
        self.assertEqual(response.version, 5)


class GetWindow(unittest.TestCase):
    def test_window_then_exact(self):
        model = kvc.Model()
        key = keys_in_set(1)[0]
        model.request(1, key, 1, 0, 3, 0, 0x55)
        flags = [model.request(0, key).may_miss for _ in range(100)]
        self.assertEqual(flags, [True] * kvc.MAY_MISS_WINDOW + [False] * (100 - kvc.MAY_MISS_WINDOW))
        response = model.request(0, key, tag=0x1234)
        self.assertEqual((response.tag, response.hit, response.version, response.length, response.value),
                         (0x1234, True, 1, 3, 0x55))

    def test_rejected_set_opens_window(self):
        model = kvc.Model()
        key = keys_in_set(1)[0]
        model.request(1, key, 5, 0)
        for _ in range(kvc.MAY_MISS_WINDOW):
            model.request(2, key ^ 1)
        self.assertFalse(model.request(1, key, 5, 0).hit)
        self.assertTrue(model.request(0, key).may_miss)

    def test_miss_in_window_is_exact(self):
        model = kvc.Model()
        key, over = keys_in_set(2)
        model.request(1, key, 5, 0)
        model.request(1, over, 5, 0)
        response = model.request(0, key)
        self.assertFalse(response.hit)
        self.assertFalse(response.may_miss)


class Sketch(unittest.TestCase):
    def test_count_and_estimate(self):
        model = kvc.Model()
        key = kvc.key_at(7)
        model.request(2, key)
        model.request(3, key, 1, 0)
        self.assertEqual(model.sketch.estimate(key), 0)
        model.request(0, key)
        model.request(1, key, 1, 0)
        self.assertEqual(model.sketch.estimate(key), 2)
        rows = kvc.row_indices(key)
        for row in range(kvc.ROWS):
            model.config[kvc.ADDR_SKETCH_INDEX] = row << 10 | rows[row]
            self.assertEqual(model.axil_read(kvc.ADDR_SKETCH_VALUE), (2, kvc.RESP_OKAY))

    def test_saturation(self):
        sketch = kvc.Sketch()
        key = kvc.key_at(3)
        for row, index in enumerate(kvc.row_indices(key)):
            sketch.rows[row][index] = 0xFFFE
        self.assertEqual(sketch.update(key), 0xFFFF)
        self.assertEqual(sketch.update(key), 0xFFFF)
        self.assertEqual(sketch.estimate(key), 0xFFFF)

    def test_minimum_over_rows(self):
        sketch = kvc.Sketch()
        key = kvc.key_at(4)
        rows = kvc.row_indices(key)
        for row, value in enumerate((50, 9, 70, 30)):
            sketch.rows[row][rows[row]] = value
        self.assertEqual(sketch.update(key), 10)

    def test_aging_halves(self):
        model = kvc.Model()
        sketch = model.sketch
        sketch.rows[0][0] = 0xFFFF
        sketch.rows[1][1023] = 7
        sketch.rows[3][512] = 1
        model.sweep()
        self.assertEqual((sketch.rows[0][0], sketch.rows[1][1023], sketch.rows[3][512]), (0x7FFF, 3, 0))
        model.sweep()
        self.assertEqual(sketch.rows[0][0], 0x3FFF)


class Promotion(unittest.TestCase):
    def hot(self, model, key, count):
        responses = [model.request(0, key) for _ in range(count)]
        return responses

    def test_report_once_at_threshold(self):
        model = kvc.Model()
        model.axil_write(kvc.ADDR_PROMOTE_THRESHOLD, 5)
        key = kvc.key_at(11)
        self.hot(model, key, 4)
        self.assertEqual(model.take_reports(), [])
        self.hot(model, key, 10)
        self.assertEqual(model.take_reports(), [(key, 5)])
        self.assertEqual(model.statistics["REPORTS"], 1)

    def test_estimate_jumping_past_threshold(self):
        model = kvc.Model()
        model.axil_write(kvc.ADDR_PROMOTE_THRESHOLD, 5)
        key = kvc.key_at(12)
        for row, index in enumerate(kvc.row_indices(key)):
            model.sketch.rows[row][index] = 9
        model.request(0, key)
        self.assertEqual(model.take_reports(), [(key, 10)])

    def test_hits_probes_and_sets_not_reported(self):
        model = kvc.Model()
        model.axil_write(kvc.ADDR_PROMOTE_THRESHOLD, 1)
        key = kvc.key_at(13)
        model.request(2, key)
        model.request(1, key, 1, 0)
        for _ in range(kvc.MAY_MISS_WINDOW):
            model.request(2, key ^ 1)
        self.assertTrue(model.request(0, key).hit)
        self.assertEqual(model.take_reports(), [])

    def test_threshold_zero_is_off(self):
        model = kvc.Model()
        model.axil_write(kvc.ADDR_PROMOTE_THRESHOLD, 0)
        self.hot(model, kvc.key_at(14), 100)
        self.assertEqual(model.take_reports(), [])

    def test_table_replaces_oldest_and_clears_at_sweep(self):
        model = kvc.Model()
        model.axil_write(kvc.ADDR_PROMOTE_THRESHOLD, 1)
        keys = [kvc.key_at(100 + index) for index in range(kvc.RECENT_DEPTH + 1)]
        for key in keys[:kvc.RECENT_DEPTH]:
            model.request(0, key)
        model.request(0, keys[0])
        self.assertEqual(len(model.take_reports()), kvc.RECENT_DEPTH)
        model.request(0, keys[-1])
        model.request(0, keys[0])
        model.request(0, keys[2])
        self.assertEqual([report[0] for report in model.take_reports()], [keys[-1], keys[0]])
        model.sweep()
        model.request(0, keys[1])
        model.request(0, keys[1])
        self.assertEqual([report[0] for report in model.take_reports()], [keys[1]])

    def test_full_queue_drops_without_entering_table(self):
        model = kvc.Model()
        model.axil_write(kvc.ADDR_PROMOTE_THRESHOLD, 1)
        model.stall_report_consumer(True)
        keys = [kvc.key_at(200 + index) for index in range(kvc.PRM_DEPTH + 2)]
        for key in keys:
            model.request(0, key)
        self.assertEqual(model.statistics["REPORTS"], kvc.PRM_DEPTH)
        self.assertEqual(model.statistics["REPORT_DROPS"], 2)
        self.assertNotIn(keys[-1], model.promoter.recent)
        model.stall_report_consumer(False)
        self.assertEqual(len(model.take_reports()), kvc.PRM_DEPTH)
        model.request(0, keys[-1])
        self.assertEqual(model.take_reports(), [(keys[-1], 2)])

    def test_may_miss_hit_flags_promotion(self):
        model = kvc.Model()
        model.axil_write(kvc.ADDR_PROMOTE_THRESHOLD, 1)
        key = kvc.key_at(15)
        model.request(1, key, 1, 0)
        model.request(0, key)
        self.assertTrue(model.promotion_ambiguous)


class Registers(unittest.TestCase):
    def test_reset_values_and_errors(self):
        model = kvc.Model()
        self.assertEqual(model.axil_read(kvc.ADDR_ID), (0x4B564331, kvc.RESP_OKAY))
        self.assertEqual(model.axil_read(kvc.ADDR_PROMOTE_THRESHOLD), (0x0040, kvc.RESP_OKAY))
        self.assertEqual(model.axil_read(kvc.ADDR_AGING_INTERVAL), (0, kvc.RESP_OKAY))
        self.assertEqual(model.axil_read(kvc.ADDR_STATUS), (1, kvc.RESP_OKAY))
        self.assertEqual(model.axil_read(0x010), (0, kvc.RESP_SLVERR))
        self.assertEqual(model.axil_read(0xFFC), (0, kvc.RESP_SLVERR))
        self.assertEqual(model.axil_write(kvc.ADDR_ID, 1), kvc.RESP_SLVERR)
        self.assertEqual(model.axil_write(kvc.ADDR_REQUESTS, 1), kvc.RESP_SLVERR)
        self.assertEqual(model.axil_write(0x048, 1), kvc.RESP_SLVERR)
        self.assertEqual(model.axil_read(kvc.ADDR_ID)[0], 0x4B564331)

    def test_strobes_and_widths(self):
        model = kvc.Model()
        model.axil_write(kvc.ADDR_PROMOTE_THRESHOLD, 0xFFFFFFFF, 0b0001)
        self.assertEqual(model.axil_read(kvc.ADDR_PROMOTE_THRESHOLD)[0], 0x00FF)
        model.axil_write(kvc.ADDR_AGING_INTERVAL, 0xFFFFFFFF)
        self.assertEqual(model.axil_read(kvc.ADDR_AGING_INTERVAL)[0], 0xFFFFFF)
        model.axil_write(kvc.ADDR_SKETCH_INDEX, 0xFFFFFFFF)
        self.assertEqual(model.axil_read(kvc.ADDR_SKETCH_INDEX)[0], 0xFFF)
        model.axil_reset()
        self.assertEqual(model.axil_read(kvc.ADDR_PROMOTE_THRESHOLD)[0], 0x0040)

    def test_statistics(self):
        model = kvc.Model()
        key = keys_in_set(1)[0]
        model.request(1, key, 1, 0)
        model.request(1, key, 1, 0)
        model.request(3, key, 2, 1)
        for _ in range(kvc.MAY_MISS_WINDOW):
            model.request(2, key ^ 1)
        model.request(0, key)
        counts = {name: model.axil_read(address)[0] for address, name in kvc.STATISTICS.items()}
        self.assertEqual(counts, {"REQUESTS": 68, "GETS": 65, "GET_HITS": 1, "SETS": 3, "SETS_KEPT": 2,
                                  "REPORTS": 0, "REPORT_DROPS": 0, "STALL_CYCLES": 0})
        model.core_reset()
        self.assertEqual(model.axil_read(kvc.ADDR_REQUESTS)[0], 0)


if __name__ == "__main__":
    unittest.main()

#!/usr/bin/env python3
# Reference model self-test

import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pchd_model as model


def ideal_banks(coded, half):
    banks = model.new_banks()
    for position, bits in enumerate(model.interleave(coded)):
        model.write_bank(banks, position, half, [-127 if bit else 127 for bit in bits])
    return banks


def random_data(seed):
    rng = random.Random(seed)
    return [rng.randrange(2) for _ in range(model.DATA_BITS)]


class TrainingTest(unittest.TestCase):
    def test_table_has_ideal_autocorrelation(self):
        self.assertEqual(model.check_training_sequences(), [])

    def test_check_finds_a_damaged_sequence(self):
        saved = list(model.TRAINING_SEQUENCES)
        try:
            damaged = list(saved[3])
            damaged[10] = "1" if damaged[10] == "0" else "0"
            model.TRAINING_SEQUENCES[3] = "".join(damaged)
            self.assertTrue(any(tsc == 3 for tsc, shift, total in model.check_training_sequences()))
        finally:
            model.TRAINING_SEQUENCES[:] = saved


class CodeTest(unittest.TestCase):
    def test_fire_generator_is_the_product(self):
        product = 0
        first = (1 << 23) | 1
        second = (1 << 17) | (1 << 3) | 1
        for bit in range(24):
            if (first >> bit) & 1:
                product ^= second << bit
        self.assertEqual(product, model.FIRE_GENERATOR)

    def test_fire_accepts_good_parity(self):
        for seed in range(5):
            data = random_data(seed)
            bits = data + model.fire_parity(data)
            self.assertEqual(model.fire_remainder(bits), model.FIRE_ONES)

    def test_fire_rejects_bad_parity_and_data(self):
        data = random_data(11)
        parity = model.fire_parity(data)
        for index in (0, 17, 39):
            bad = list(parity)
            bad[index] ^= 1
            self.assertNotEqual(model.fire_remainder(data + bad), model.FIRE_ONES)
        bad_data = list(data)
        bad_data[100] ^= 1
        self.assertNotEqual(model.fire_remainder(bad_data + parity), model.FIRE_ONES)

    def test_encoder_follows_the_code_equations(self):
        data = random_data(3)
        inputs = data + model.fire_parity(data) + [0, 0, 0, 0]
        coded = model.encode(data)

        def u(k):
            return inputs[k] if k >= 0 else 0

        for k in range(model.CODER_STEPS):
            self.assertEqual(coded[2 * k], u(k) ^ u(k - 3) ^ u(k - 4))
            self.assertEqual(coded[2 * k + 1], u(k) ^ u(k - 1) ^ u(k - 3) ^ u(k - 4))

    def test_interleaver_is_a_permutation(self):
        seen = set(model.interleave_position(k) for k in range(model.CODED_BITS))
        expected = set((position, j) for position in range(4)
                       for j in range(model.BURST_CODED_BITS))
        self.assertEqual(seen, expected)

    def test_burst_layout(self):
        bits = model.burst_bits(list(range(114)), 2)
        self.assertEqual(len(bits), model.BURST_BITS)
        self.assertEqual(bits[60], 1)
        self.assertEqual(bits[87], 1)
        self.assertEqual(bits[61:87], model.training_bits(2))
        for j in range(114):
            self.assertEqual(bits[model.burst_bit_index(j)], j)


class DecoderTest(unittest.TestCase):
    def test_clean_blocks_decode_with_every_burst(self):
        for seed in range(3):
            data = random_data(seed + 20)
            result = model.decode(ideal_banks(model.encode(data), seed % 2), 0xF, seed % 2)
            self.assertTrue(result["passed"])
            self.assertEqual(result["data"], data)
            self.assertEqual(result["metric"], 0)

    def test_clean_blocks_decode_with_two_bursts(self):
        data = random_data(30)
        banks = ideal_banks(model.encode(data), 0)
        for mask in (0x3, 0x5, 0x6, 0x9, 0xA, 0xC):
            result = model.decode(banks, mask, 0)
            self.assertTrue(result["passed"], "mask %x" % mask)
            self.assertEqual(result["data"], data)

    def test_one_burst_is_not_enough(self):
        banks = ideal_banks(model.encode(random_data(31)), 0)
        self.assertFalse(model.decode(banks, 0x1, 0)["passed"])

    def test_wrong_parity_fails_with_correct_data(self):
        data = random_data(32)
        parity = model.fire_parity(data)
        parity[5] ^= 1
        result = model.decode(ideal_banks(model.encode(data, parity), 1), 0xF, 1)
        self.assertFalse(result["passed"])
        self.assertEqual(result["data"], data)

    def test_other_half_is_not_read(self):
        data = random_data(33)
        banks = ideal_banks(model.encode(data), 0)
        for position in range(4):
            model.write_bank(banks, position, 1, [127] * model.BURST_CODED_BITS)
        self.assertTrue(model.decode(banks, 0xF, 0)["passed"])

    def test_metric_stays_under_bound(self):
        banks = model.new_banks()
        for position in range(4):
            model.write_bank(banks, position, 0, [-127] * model.BURST_CODED_BITS)
        self.assertLessEqual(model.decode(banks, 0xF, 0)["metric"], 57912)


class EqualizerTest(unittest.TestCase):
    def test_clean_channel_gives_the_coded_bits(self):
        data = random_data(40)
        coded = model.encode(data)
        for offset in (-1, 0, 1):
            taps = [50 + 10j, 30 - 20j, -15 + 5j, 8j, 4]
            bursts = model.transmit_block(coded, 5, taps, offset, 0.0, 1)
            banks = model.new_banks()
            for position, samples in enumerate(bursts):
                result = model.equalize(samples, 5)
                self.assertEqual(result["w0"], offset)
                hard = [1 if value < 0 else 0 for value in result["soft"]]
                self.assertEqual(hard, model.interleave(coded)[position])
                model.write_bank(banks, position, 0, result["soft"])
            decoded = model.decode(banks, 0xF, 0)
            self.assertTrue(decoded["passed"])
            self.assertEqual(decoded["data"], data)

    def test_soft_values_in_range_for_every_depth(self):
        coded = model.encode(random_data(41))
        samples = model.transmit_block(coded, 0, [40, 20j, -10, 5, 0], 0, 25.0, 2)[0]
        for depth in (8, 12, 20):
            soft = model.equalize(samples, 0, depth)["soft"]
            self.assertEqual(len(soft), model.BURST_CODED_BITS)
            self.assertTrue(all(-127 <= value <= 127 for value in soft))


class FrontEndTest(unittest.TestCase):
    def test_malformed_packets_are_dropped(self):
        samples = [0x0100_0100] * 156
        entries = []
        entries += model.burst_packet(1, 0, samples[:100])
        entries += model.config_packet([(1, 3), (1, 4)], count=1)
        entries.append((0, 0, 0x1234))
        entries += model.burst_packet(1, 1, samples)
        entries += model.config_packet([(1, 6)])
        events = list(model.FrontEnd().events(entries))
        self.assertEqual([event[0] for event in events], ["burst", "config"])
        self.assertEqual(events[0][2], 1)
        self.assertEqual(events[1][1], [(1, 6)])

    def test_reset_drops_the_open_packet(self):
        samples = [0] * 156
        entries = model.burst_packet(2, 0, samples)
        gap, action, data = entries[50]
        entries[50] = (gap, 2, data)
        entries += model.burst_packet(2, 1, samples)
        events = list(model.FrontEnd().events(entries))
        self.assertEqual([event[0] for event in events], ["fe_reset", "burst"])
        self.assertEqual(events[1][2], 1)


if __name__ == "__main__":
    suite = unittest.defaultTestLoader.loadTestsFromModule(sys.modules[__name__])
    result = unittest.TextTestRunner(verbosity=2).run(suite)
    failed = len(result.failures) + len(result.errors)
    print("%d passed, %d failed" % (result.testsRun - failed, failed))
    sys.exit(1 if failed else 0)

#!/usr/bin/env python3
# Test-case generator

import argparse
import filecmp
import os
import random
import shutil
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pchd_model as model

CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

CHANNELS = {
    "a": ([50 + 10j, 30 - 20j, -15 + 5j, 8j, 4], 0),
    "b": ([20 - 45j, 35 + 10j, 10j, -12 + 6j, 5 - 5j], 1),
    "c": ([-40 + 30j, -10 - 25j, 15, 6 + 6j, -3j], -1),
    "strong": ([90 + 20j, 15 - 10j, 0, 0, 0], 0),
}

# Noise levels in 8-bit sample units, chosen by trial on channel "a"
QUIET = 4.0
NOISY_PASS_2 = 22.0
NOISY_PASS_3 = 30.0
NOISY_FAIL = 60.0

# Noise on channel "b" at which the survivor paths of neighboring states often stay apart for
# half the soft-output window. Entries deep in the exchange then reach the final metric.
NOISY_UNMERGED = 70.0

HEADER_GAP = 100
RESET_GAP = 400

PASS_AT_1 = {0x3: True}
PASS_AT_2 = {0x3: False, 0x7: True}
PASS_AT_3 = {0x3: False, 0x7: False, 0xF: True}
FAIL_ALL = {0x3: False, 0x7: False, 0xF: False}


class Block:
    """Four transmitted bursts of one block and the data behind them."""

    def __init__(self, seed, tsc=0, channel="a", sigma=QUIET, wrong_parity=False,
                 random_coded=False, coded=None):
        rng = random.Random(seed)
        self.tsc = tsc
        self.data = [rng.randrange(2) for _ in range(model.DATA_BITS)]
        parity = model.fire_parity(self.data)
        if wrong_parity:
            parity[0] ^= 1
            parity[21] ^= 1
        if random_coded:
            coded = [rng.randrange(2) for _ in range(model.CODED_BITS)]
        elif coded is None:
            coded = model.encode(self.data, parity)
        taps, offset = CHANNELS[channel]
        self.bursts = model.transmit_block(coded, tsc, taps, offset, sigma, seed + 7919)

    def outcome(self, masks, depth):
        banks = model.new_banks()
        for position, samples in enumerate(self.bursts):
            model.write_bank(banks, position, 0, model.equalize(samples, self.tsc, depth)["soft"])
        return {mask: model.decode(banks, mask, 0)["passed"] for mask in masks}


def find_block(target, first_seed, depth, tries=200, **settings):
    """Return the first block from first_seed on whose attempts pass as target asks."""
    for seed in range(first_seed, first_seed + tries):
        block = Block(seed, **settings)
        if block.outcome(target, depth) == target:
            return block
    raise SystemExit("no seed from %d gives %s with %s" % (first_seed, target, settings))


class Stimulus:
    def __init__(self, header_gap=HEADER_GAP):
        self.entries = []
        self.header_gap = header_gap

    def burst(self, tag, position, samples, gap=None, header_extra=0):
        first_gap = self.header_gap if gap is None else gap
        packet = model.burst_packet(tag, position, samples, first_gap=first_gap)
        gap0, action, header = packet[0]
        packet[0] = (gap0, action, header | header_extra)
        self.entries += packet
        return packet

    def block(self, tag, block, positions=(0, 1, 2, 3)):
        for position in positions:
            self.burst(tag, position, block.bursts[position])

    def config(self, writes, gap=None, count=None):
        first_gap = self.header_gap if gap is None else gap
        self.entries += model.config_packet(writes, first_gap=first_gap, count=count)

    def word(self, data, gap=0, action=0):
        self.entries.append((gap, action, data))

    def mark(self, index_from_end, gap, action):
        """Put a long gap and a reset action on a word already added."""
        index = len(self.entries) - index_from_end
        data = self.entries[index][2]
        self.entries[index] = (gap, action, data)


# Case files

def write_lines(path, lines):
    with open(path, "w") as handle:
        for line in lines:
            handle.write(line + "\n")


def write_case(name, stimulus, chip):
    base = os.path.join(CASES_DIR, name)
    write_lines(base + ".words.hex",
                ["%012x" % model.stimulus_word(data, gap, action)
                 for gap, action, data in stimulus.entries])
    write_lines(base + ".rec.hex", ["%08x" % word for record in chip.records for word in record])
    write_lines(base + ".att.hex", ["%04x" % attempt for attempt in chip.attempts])
    write_lines(base + ".count.hex", ["%08x" % len(stimulus.entries), "%08x" % len(chip.records),
                                      "%08x" % len(chip.attempts)])
    write_lines(base + ".soft.hex",
                [line for result in chip.equalizations for line in model.soft_lines(result)])
    write_lines(base + ".dec.hex",
                [line for result in chip.decodes for line in model.decode_lines(result)])


def attempt_tuples(chip):
    return [(attempt >> 8, (attempt >> 4) & 15, attempt & 1) for attempt in chip.attempts]


def finish(name, stimulus, depth, expected_attempts, expected_records):
    """Run the model on the stimulus, check the intended attempts and write the files."""
    chip = model.run_stimulus(stimulus.entries, depth)
    attempts = attempt_tuples(chip)
    record_tags = [record[0] >> 24 for record in chip.records]
    problems = []
    if attempts != expected_attempts:
        problems.append("attempts %s, intended %s" % (
            [("%02x" % t, "%x" % m, p) for t, m, p in attempts],
            [("%02x" % t, "%x" % m, p) for t, m, p in expected_attempts]))
    if record_tags != expected_records:
        problems.append("record tags %s, intended %s" % (
            ["%02x" % tag for tag in record_tags], ["%02x" % tag for tag in expected_records]))
    write_case(name, stimulus, chip)
    status = "ok" if not problems else "NOT AS INTENDED"
    print("%-12s %5d words %3d bursts equalized %2d attempts %2d records  %s" %
          (name, len(stimulus.entries), len(chip.equalizations), len(chip.attempts),
           len(chip.records), status))
    for problem in problems:
        print("  " + problem)
    return chip, not problems


# Cases

def case_workload(depth):
    stimulus = Stimulus(header_gap=0)
    blocks = [
        (0x10, find_block(PASS_AT_1, 100, depth, sigma=QUIET)),
        (0x11, find_block(PASS_AT_2, 200, depth, sigma=NOISY_PASS_2)),
        (0x12, find_block(PASS_AT_3, 300, depth, sigma=NOISY_PASS_3)),
        (0x13, find_block(FAIL_ALL, 400, depth, sigma=NOISY_FAIL)),
        (0x14, find_block(PASS_AT_1, 500, depth, channel="c", sigma=QUIET)),
        (0x15, find_block(PASS_AT_2, 600, depth, channel="b", sigma=NOISY_PASS_2)),
    ]
    for tag, block in blocks:
        stimulus.block(tag, block)
    expected = [(0x10, 0x3, 1),
                (0x11, 0x3, 0), (0x11, 0x7, 1),
                (0x12, 0x3, 0), (0x12, 0x7, 0), (0x12, 0xF, 1),
                (0x13, 0x3, 0), (0x13, 0x7, 0), (0x13, 0xF, 0),
                (0x14, 0x3, 1),
                (0x15, 0x3, 0), (0x15, 0x7, 1)]
    return stimulus, expected, [tag for tag, block in blocks]


def case_early_pass(depth):
    stimulus = Stimulus()
    stimulus.block(0x20, find_block(PASS_AT_1, 1100, depth, sigma=QUIET))
    stimulus.block(0x21, find_block(PASS_AT_3, 1200, depth, sigma=NOISY_PASS_3))
    stimulus.block(0x22, find_block(PASS_AT_2, 1300, depth, channel="c", sigma=NOISY_PASS_2))
    stimulus.block(0x23, find_block(PASS_AT_1, 1400, depth, channel="b", sigma=QUIET))
    expected = [(0x20, 0x3, 1),
                (0x21, 0x3, 0), (0x21, 0x7, 0), (0x21, 0xF, 1),
                (0x22, 0x3, 0), (0x22, 0x7, 1),
                (0x23, 0x3, 1)]
    return stimulus, expected, [0x20, 0x21, 0x22, 0x23]


def case_final_fail(depth):
    stimulus = Stimulus()
    stimulus.block(0x30, Block(2100, sigma=QUIET, wrong_parity=True))
    stimulus.config([(0x00, 0)])
    stimulus.block(0x31, Block(2200, channel="b", sigma=QUIET, wrong_parity=True), (0, 1, 2))
    stimulus.config([(0x00, 1)])
    stimulus.block(0x32, Block(2300, sigma=QUIET))

    # Failing blocks under heavy noise
    stimulus.block(0x33, Block(2631, channel="b", sigma=NOISY_UNMERGED))
    stimulus.block(0x34, Block(2649, channel="b", sigma=NOISY_UNMERGED))
    expected = [(0x30, 0x3, 0), (0x30, 0x7, 0), (0x30, 0xF, 0),
                (0x31, 0x7, 0),
                (0x32, 0x3, 1),
                (0x33, 0x3, 0), (0x33, 0x7, 0), (0x33, 0xF, 0),
                (0x34, 0x3, 0), (0x34, 0x7, 0), (0x34, 0xF, 0)]
    return stimulus, expected, [0x30, 0x31, 0x32, 0x33, 0x34]


def case_missing(depth):
    stimulus = Stimulus()

    # Position 0 missing
    stimulus.block(0x50, Block(3100, sigma=QUIET), (1, 2, 3))

    # Position 2 missing after a failed early attempt
    noisy = find_block({0x3: False, 0xB: True}, 3200, depth, sigma=NOISY_PASS_2)
    stimulus.block(0x51, noisy, (0, 1, 3))

    # Positions 1 and 2 missing
    stimulus.block(0x52, Block(3300, channel="b", sigma=QUIET), (0, 3))

    # Only position 0, ended by the next block
    stimulus.block(0x53, Block(3400, sigma=QUIET), (0,))

    # Position 2 missing with early decoding off
    stimulus.config([(0x00, 0)])
    stimulus.block(0x54, Block(3500, channel="c", sigma=QUIET), (0, 1, 3))
    stimulus.config([(0x00, 1)])

    # Only position 3
    stimulus.block(0x55, Block(3600, sigma=QUIET), (3,))
    stimulus.block(0x56, Block(3700, sigma=QUIET))
    expected = [(0x50, 0x2, 0), (0x50, 0x6, 1),
                (0x51, 0x3, 0), (0x51, 0xB, 1),
                (0x52, 0x9, 1),
                (0x53, 0x1, 0),
                (0x54, 0xB, 1),
                (0x55, 0x8, 0),
                (0x56, 0x3, 1)]
    return stimulus, expected, [0x50, 0x51, 0x52, 0x53, 0x54, 0x55, 0x56]


def case_tag_end(depth):
    stimulus = Stimulus()

    # Final attempt at a new tag whose first burst is position 2
    stimulus.config([(0x00, 0)])
    stimulus.block(0x60, Block(4100, sigma=QUIET), (0, 1, 2))
    stimulus.config([(0x00, 1)])
    stimulus.block(0x61, Block(4200, channel="b", sigma=QUIET), (2, 3))

    # Final attempt at a new tag whose first burst is position 1
    stimulus.config([(0x00, 0)])
    stimulus.block(0x62, Block(4300, channel="c", sigma=QUIET, wrong_parity=True), (0, 1, 2))
    stimulus.config([(0x00, 1)])
    stimulus.block(0x63, Block(4400, sigma=QUIET), (1, 2, 3))

    # Set already attempted, held record sent at the new tag
    stimulus.block(0x64, Block(4500, sigma=QUIET, wrong_parity=True), (0, 1, 2))
    stimulus.block(0x65, Block(4600, channel="b", sigma=QUIET))
    expected = [(0x60, 0x7, 1), (0x61, 0x4, 0), (0x61, 0xC, 1),
                (0x62, 0x7, 0), (0x63, 0x2, 0), (0x63, 0x6, 1),
                (0x64, 0x3, 0), (0x64, 0x7, 0),
                (0x65, 0x3, 1)]
    return stimulus, expected, [0x60, 0x61, 0x62, 0x63, 0x64, 0x65]


def case_config(depth):
    stimulus = Stimulus()

    # New training sequence
    stimulus.config([(0x01, 5)])
    stimulus.block(0x70, Block(5100, tsc=5, sigma=QUIET))

    # Unknown address and two writes to one register
    stimulus.config([(0x07, 0x1234), (0x01, 1), (0x02, 0x0100), (0x01, 6)])
    stimulus.block(0x71, Block(5200, tsc=6, channel="b", sigma=QUIET))

    # Early decoding off for a whole block, switched on inside it
    stimulus.config([(0x00, 0)])
    block = Block(5300, tsc=6, channel="c", sigma=QUIET)
    stimulus.block(0x72, block, (0, 1))
    stimulus.config([(0x00, 1)])
    stimulus.block(0x72, block, (2, 3))

    # Training sequence changed inside a block
    first = Block(5400, tsc=6, sigma=QUIET)
    second = Block(5400, tsc=2, sigma=QUIET)
    stimulus.burst(0x73, 0, first.bursts[0])
    stimulus.config([(0x01, 2)])
    stimulus.block(0x73, second, (1, 2, 3))

    # Bits above the register widths
    stimulus.config([(0x01, 0xFFF3), (0x00, 0xFFFE), (0x03, 0x01AB), (0xFF, 0x0001)])
    stimulus.block(0x74, Block(5500, tsc=3, sigma=QUIET))
    stimulus.config([(0x00, 0x0001)])
    stimulus.block(0x75, Block(5600, tsc=3, channel="b", sigma=QUIET))
    expected = [(0x70, 0x3, 1),
                (0x71, 0x3, 1),
                (0x72, 0xF, 1),
                (0x73, 0x3, 1),
                (0x74, 0xF, 1),
                (0x75, 0x3, 1)]
    return stimulus, expected, [0x70, 0x71, 0x72, 0x73, 0x74, 0x75]


def case_malformed(depth):
    stimulus = Stimulus()

    # Stray word, then a burst that ends early
    first = Block(6100, sigma=QUIET, wrong_parity=True)
    stimulus.burst(0x80, 0, first.bursts[0])
    stimulus.word(0x1_2345_6789, gap=HEADER_GAP)
    stimulus.burst(0x80, 1, first.bursts[1][:119])
    stimulus.burst(0x80, 2, first.bursts[2])
    stimulus.burst(0x80, 3, first.bursts[3])

    # Burst without its last mark, then a header inside an open burst
    second = Block(6200, channel="b", sigma=QUIET)
    stimulus.burst(0x81, 0, second.bursts[0] + second.bursts[0][:3])
    stimulus.burst(0x81, 1, second.bursts[1])
    stimulus.entries += model.burst_packet(0x81, 2, second.bursts[2], first_gap=HEADER_GAP)[:81]
    stimulus.burst(0x81, 3, second.bursts[3], gap=0)

    # Configuration packets whose length disagrees with the header
    stimulus.config([(0x01, 7), (0x01, 7), (0x01, 7)], count=2)
    stimulus.config([(0x00, 0), (0x01, 4)], count=3)

    # Unknown kinds and a header that is also a last word
    third = Block(6300, channel="c", sigma=QUIET)
    packet = model.burst_packet(0x82, 0, third.bursts[0], first_gap=HEADER_GAP)
    gap, action, data = packet[0]
    packet[0] = (gap, action, (data & ~(15 << 28)) | (3 << 28))
    stimulus.entries += packet
    stimulus.word((1 << 33) | (0 << 28) | 0x82_0000, gap=HEADER_GAP)
    stimulus.word(0x0000_1111)
    stimulus.word((1 << 32) | 0x0000_2222)
    stimulus.word((1 << 33) | (1 << 32) | (1 << 28) | (1 << 24) | (0x82 << 16), gap=HEADER_GAP)
    stimulus.block(0x82, third, (1, 2, 3))

    # Ignored header bits set
    fourth = Block(6400, sigma=QUIET)
    for position in range(4):
        stimulus.burst(0x83, position, fourth.bursts[position], header_extra=0x0C00_A5A5)
    expected = [(0x80, 0x5, 0), (0x80, 0xD, 0),
                (0x81, 0x2, 0), (0x81, 0xA, 1),
                (0x82, 0x2, 0), (0x82, 0x6, 1),
                (0x83, 0x3, 1)]
    return stimulus, expected, [0x80, 0x81, 0x82, 0x83]


def far_from_code():
    """Pick each pair of coded bits to keep the smallest decoder path distance highest."""
    distances = [0] + [1 << 20] * 15
    coded = []
    for step in range(model.CODER_STEPS):
        best = None
        for pair in ((0, 0), (0, 1), (1, 0), (1, 1)):
            new_distances = []
            for target in range(16):
                x = target >> 3
                p0 = 2 * (target % 8)
                sums = []
                for state in (p0, p0 + 1):
                    c0, c1 = model.code_bits(state, x)
                    sums.append(distances[state] + (c0 != pair[0]) + (c1 != pair[1]))
                new_distances.append(min(sums))
            score = new_distances[0] if step >= model.CODER_STEPS - 4 else min(new_distances)
            if best is None or score > best[0]:
                best = (score, pair, new_distances)
        coded += list(best[1])
        distances = best[2]
    return coded


def case_full_scale(depth):
    stimulus = Stimulus()
    stimulus.block(0x90, Block(7100, channel="strong", sigma=0.0, coded=far_from_code()))
    stimulus.block(0x91, Block(7200, channel="strong", sigma=0.0, random_coded=True))
    stimulus.block(0x92, Block(7300, channel="strong", sigma=0.0))
    expected = [(0x90, 0x3, 0), (0x90, 0x7, 0), (0x90, 0xF, 0),
                (0x91, 0x3, 0), (0x91, 0x7, 0), (0x91, 0xF, 0),
                (0x92, 0x3, 1)]
    return stimulus, expected, [0x90, 0x91, 0x92]


def case_backpressure(depth):
    stimulus = Stimulus(header_gap=20)
    stimulus.block(0xA0, Block(8100, sigma=QUIET))
    stimulus.block(0xA1, Block(8200, channel="b", sigma=QUIET, wrong_parity=True))
    stimulus.block(0xA2, Block(8300, channel="c", sigma=QUIET))
    stimulus.block(0xA3, find_block(PASS_AT_3, 8400, depth, sigma=NOISY_PASS_3))
    stimulus.block(0xA4, Block(8500, sigma=QUIET))
    stimulus.block(0xA5, Block(8600, channel="b", sigma=QUIET))
    expected = [(0xA0, 0x3, 1),
                (0xA1, 0x3, 0), (0xA1, 0x7, 0), (0xA1, 0xF, 0),
                (0xA2, 0x3, 1),
                (0xA3, 0x3, 0), (0xA3, 0x7, 0), (0xA3, 0xF, 1),
                (0xA4, 0x3, 1),
                (0xA5, 0x3, 1)]
    return stimulus, expected, [0xA0, 0xA1, 0xA2, 0xA3, 0xA4, 0xA5]


def case_fe_reset(depth):
    stimulus = Stimulus()
    stimulus.config([(0x01, 4)])

    # Reset inside a burst of a block with a held failed attempt
    block = find_block({0x3: False, 0xB: True}, 9100, depth, tsc=4, sigma=NOISY_PASS_2)
    stimulus.block(0xB0, block, (0, 1))
    stimulus.burst(0xB0, 2, block.bursts[2], gap=RESET_GAP)
    stimulus.mark(80, RESET_GAP, 2)
    stimulus.block(0xB0, block, (3,))

    # Reset inside a configuration packet
    stimulus.config([(0x00, 0), (0x01, 0), (0x01, 0)], gap=RESET_GAP)
    stimulus.mark(1, RESET_GAP, 2)
    stimulus.block(0xB1, Block(9200, tsc=4, channel="b", sigma=QUIET))

    # Reset just before a header, which must be taken
    block = Block(9300, tsc=4, channel="c", sigma=QUIET)
    stimulus.burst(0xB2, 0, block.bursts[0])
    stimulus.mark(157, RESET_GAP, 2)
    stimulus.block(0xB2, block, (1, 2, 3))
    expected = [(0xB0, 0x3, 0), (0xB0, 0xB, 1),
                (0xB1, 0x3, 1),
                (0xB2, 0x3, 1)]
    return stimulus, expected, [0xB0, 0xB1, 0xB2]


def case_core_reset(depth):
    stimulus = Stimulus()
    stimulus.config([(0x00, 0), (0x01, 2)])
    stimulus.block(0xC0, Block(10100, tsc=2, sigma=QUIET))

    # Reset inside a burst of an open block
    block = Block(10200, tsc=2, channel="b", sigma=QUIET)
    stimulus.block(0xC1, block, (0, 1))
    stimulus.burst(0xC1, 2, block.bursts[2], gap=RESET_GAP)
    stimulus.mark(100, RESET_GAP, 1)

    # Defaults after the reset
    stimulus.block(0xC2, Block(10300, sigma=QUIET))

    # Reset just before a header, after a block whose record was sent
    block = Block(10400, channel="c", sigma=QUIET)
    stimulus.burst(0xC3, 0, block.bursts[0])
    stimulus.mark(157, RESET_GAP, 1)
    stimulus.block(0xC3, block, (1, 2, 3))
    expected = [(0xC0, 0xF, 1),
                (0xC2, 0x3, 1),
                (0xC3, 0x3, 1)]
    return stimulus, expected, [0xC0, 0xC2, 0xC3]


def case_fe_pulse(depth):
    stimulus = Stimulus()

    # Pulse inside a burst, which is dropped
    block = Block(12100, channel="c", sigma=QUIET)
    stimulus.block(0xE0, block, (0,))
    stimulus.burst(0xE0, 1, block.bursts[1], gap=RESET_GAP)
    stimulus.mark(80, RESET_GAP, 2)
    stimulus.block(0xE0, block, (2, 3))

    # Pulse inside a configuration packet, which is lost
    stimulus.config([(0x00, 0), (0x01, 5)], gap=RESET_GAP)
    stimulus.mark(1, RESET_GAP, 2)
    stimulus.block(0xE1, Block(12200, sigma=QUIET))

    # Pulse just before a header, which must be taken
    block = Block(12300, channel="b", sigma=QUIET)
    stimulus.burst(0xE2, 0, block.bursts[0])
    stimulus.mark(157, RESET_GAP, 2)
    stimulus.block(0xE2, block, (1, 2, 3))
    expected = [(0xE0, 0x5, 1),
                (0xE1, 0x3, 1),
                (0xE2, 0x3, 1)]
    return stimulus, expected, [0xE0, 0xE1, 0xE2]


# Clk_fe cycles from the last word of a lone burst to the clk_core reset that lands while the
# channel estimator sums the correlation energies of its training window (energy_valid high)
ESTIMATOR_RESET_GAPS = (6, 6, 6, 6, 5, 6, 6)


def case_estimator_reset(depth):
    stimulus = Stimulus()
    stimulus.config([(0x01, 3)])

    # Reset during the estimation of each lone burst, which leaves no attempt to drop
    for index, gap in enumerate(ESTIMATOR_RESET_GAPS):
        lone = Block(11100 + 100 * index, tsc=3, channel="abc"[index % 3], sigma=QUIET)
        stimulus.burst(0xD0 + index, 0, lone.bursts[0])
        stimulus.config([(0x01, 3)], gap=gap)
        stimulus.mark(2, gap, 1)

    # Block after the last reset, on the training sequence written again
    stimulus.block(0xD7, Block(11900, tsc=3, channel="b", sigma=QUIET))
    expected = [(0xD7, 0x3, 1)]
    return stimulus, expected, [0xD7]


def case_idle(depth):
    stimulus = Stimulus(header_gap=10)
    stimulus.config([(0x02, 0x0800)])
    return stimulus, [], []


CASES = [
    ("workload", case_workload),
    ("early_pass", case_early_pass),
    ("final_fail", case_final_fail),
    ("missing", case_missing),
    ("tag_end", case_tag_end),
    ("config", case_config),
    ("malformed", case_malformed),
    ("full_scale", case_full_scale),
    ("backpressure", case_backpressure),
    ("fe_reset", case_fe_reset),
    ("core_reset", case_core_reset),
    ("estimator_reset", case_estimator_reset),
    ("fe_pulse", case_fe_pulse),
    ("idle", case_idle),
]


def main():
    parser = argparse.ArgumentParser(description="Write the test cases into tests/cases.")
    parser.add_argument("--depth", type=int, default=model.SOVA_DEPTH,
                        help="soft-output window depth (default %(default)s)")
    parser.add_argument("--check", action="store_true",
                        help="write into a scratch folder and compare with tests/cases")
    parser.add_argument("names", nargs="*", help="cases to write (default all)")
    args = parser.parse_args()

    global CASES_DIR
    committed_dir = CASES_DIR
    if args.check:
        CASES_DIR = tempfile.mkdtemp(prefix="cases-")

    failing = model.check_training_sequences()
    print("training sequences: %s" % ("all ideal" if not failing else failing))

    os.makedirs(CASES_DIR, exist_ok=True)
    good = True
    for name, build in CASES:
        if args.names and name not in args.names:
            continue
        stimulus, expected_attempts, expected_records = build(args.depth)
        chip, matched = finish(name, stimulus, args.depth, expected_attempts, expected_records)
        good = good and matched
        if name == "full_scale":
            good = check_full_scale(chip) and good
    print("all cases as intended" if good else "some cases not as intended")
    if args.check:
        good = compare_cases(CASES_DIR, committed_dir) and good
        shutil.rmtree(CASES_DIR)
    return 0 if good else 1


def compare_cases(written_dir, committed_dir):
    """Compare freshly written case files with the committed ones."""
    differing = []
    for name in sorted(os.listdir(written_dir)):
        committed = os.path.join(committed_dir, name)
        if not os.path.exists(committed) or not filecmp.cmp(os.path.join(written_dir, name), committed,
                                                              shallow=False):
            differing.append(name)
    if differing:
        print("cases differ from the committed files: %s" % " ".join(differing))
    else:
        print("committed cases equal the generator's output")
    return not differing


def check_full_scale(chip):
    saturated = sum(1 for result in chip.equalizations[:8]
                    for value in result["soft"] if abs(value) == 127)
    metrics = [record[1] for record in chip.records[:2]]
    print("full_scale   %d of 912 soft values at full scale, metrics %s, bound 57912" %
          (saturated, metrics))
    return saturated == 912 and max(metrics) <= 57912


if __name__ == "__main__":
    sys.exit(main())

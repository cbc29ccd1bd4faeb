#!/usr/bin/env python3
# PCHD reference model

import argparse
import math
import os
import random
import sys

SOVA_DEPTH = 19

TRAINING_SEQUENCES = [
    "00100101110000100010010111",
    "00101101110111100010110111",
    "01000011101110100100001110",
    "01000111101101000100011110",
    "00011010111001000001101011",
    "01001110101100000100111010",
    "10100111110110001010011111",
    "11101111000100101110111100",
]

FIRE_GENERATOR = (1 << 40) | (1 << 26) | (1 << 23) | (1 << 17) | (1 << 3) | 1
FIRE_ONES = (1 << 40) - 1

DATA_BITS = 184
PARITY_BITS = 40
CODER_STEPS = 228
CODED_BITS = 456
BURST_CODED_BITS = 114
BURST_BITS = 148
BURST_SAMPLES = 156
EQUALIZER_STEPS = 152

KIND_BURST = 1
KIND_CONFIG = 2
BURST_PACKET_WORDS = 157

REGISTER_DEFAULTS = {"early": 1, "tsc": 0, "page_thr": 0xFFFF, "erase_thr": 0}


# Arithmetic helpers

def saturate(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, value))


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def neg8(value):
    return 127 if value == -128 else -value


def training_bits(tsc):
    return [int(bit) for bit in TRAINING_SEQUENCES[tsc]]


def check_training_sequences():
    """Return the codes whose bits 5 to 20 lack ideal autocorrelation for shifts up to 5."""
    failing = []
    for tsc in range(8):
        symbols = [1 - 2 * bit for bit in training_bits(tsc)]
        for shift in range(-5, 6):
            total = sum(symbols[5 + m] * symbols[5 + m + shift] for m in range(16))
            expected = 16 if shift == 0 else 0
            if total != expected:
                failing.append((tsc, shift, total))
    return failing


# Fire code

def polynomial_remainder(value, generator):
    degree = generator.bit_length() - 1
    while value.bit_length() - 1 >= degree:
        value ^= generator << (value.bit_length() - 1 - degree)
    return value


def block_polynomial(bits):
    """Bit k of the list carries D^(223 - k)."""
    value = 0
    for bit in bits:
        value = (value << 1) | bit
    return value


def fire_parity(data):
    remainder = polynomial_remainder(block_polynomial(data) << PARITY_BITS, FIRE_GENERATOR)
    parity = remainder ^ FIRE_ONES
    return [(parity >> (PARITY_BITS - 1 - i)) & 1 for i in range(PARITY_BITS)]


def fire_remainder(bits224):
    return polynomial_remainder(block_polynomial(bits224), FIRE_GENERATOR)


# Convolutional code

def code_bits(state, x):
    c0 = x ^ ((state >> 1) & 1) ^ (state & 1)
    c1 = x ^ ((state >> 3) & 1) ^ ((state >> 1) & 1) ^ (state & 1)
    return c0, c1


def convolutional_encode(inputs):
    coded = []
    state = 0
    for x in inputs:
        c0, c1 = code_bits(state, x)
        coded += [c0, c1]
        state = 8 * x + (state >> 1)
    return coded


def encode(data, parity=None):
    if parity is None:
        parity = fire_parity(data)
    inputs = list(data) + list(parity) + [0, 0, 0, 0]
    return convolutional_encode(inputs)


# Interleaving

def interleave_position(k):
    return k % 4, 2 * ((49 * k) % 57) + ((k % 8) // 4)


def interleave(coded):
    bursts = [[None] * BURST_CODED_BITS for _ in range(4)]
    for k, bit in enumerate(coded):
        position, j = interleave_position(k)
        bursts[position][j] = bit
    return bursts


def burst_bit_index(j):
    return 3 + j if j < 57 else 31 + j


# Transmitter

def burst_bits(coded114, tsc):
    return ([0, 0, 0] + list(coded114[:57]) + [1] + training_bits(tsc) + [1]
            + list(coded114[57:]) + [0, 0, 0])


def modulate(bits, taps, offset):
    """Linearized GMSK through a five-tap channel whose first tap arrives offset symbols late."""
    def symbol(m):
        bit = bits[m] if 0 <= m < BURST_BITS else 0
        return 1 - 2 * bit

    samples = []
    for n in range(BURST_SAMPLES):
        total = 0j
        for k, tap in enumerate(taps):
            m = n - k - offset
            total += tap * (1j ** (m % 4)) * symbol(m)
        samples.append(total)
    return samples


def quantize(samples, noise_sigma, rng):
    words = []
    for value in samples:
        noisy_i = value.real + rng.gauss(0.0, noise_sigma)
        noisy_q = value.imag + rng.gauss(0.0, noise_sigma)
        i16 = saturate(int(math.floor(noisy_i * 256 + 0.5)), 16)
        q16 = saturate(int(math.floor(noisy_q * 256 + 0.5)), 16)
        words.append(((i16 & 0xFFFF) << 16) | (q16 & 0xFFFF))
    return words


def transmit_block(coded456, tsc, taps, offset, noise_sigma, seed):
    """Return the four bursts of one block as lists of 156 sample words."""
    rng = random.Random(seed)
    bursts = []
    for coded114 in interleave(coded456):
        bits = burst_bits(coded114, tsc)
        bursts.append(quantize(modulate(bits, taps, offset), noise_sigma, rng))
    return bursts


# Derotation

def sample_bytes(word):
    return signed(word >> 16, 16) >> 8, signed(word, 16) >> 8


def derotate(words):
    rotated = []
    for n, word in enumerate(words):
        i8, q8 = sample_bytes(word)
        phase = n % 4
        if phase == 0:
            rotated.append((i8, q8))
        elif phase == 1:
            rotated.append((q8, neg8(i8)))
        elif phase == 2:
            rotated.append((neg8(i8), neg8(q8)))
        else:
            rotated.append((neg8(q8), i8))
    return rotated


# Channel estimation

def estimate_channel(z, tsc):
    def sample(n):
        return z[n] if 0 <= n < len(z) else (0, 0)

    bits = training_bits(tsc)
    reference = [1 - 2 * bits[5 + m] for m in range(16)]
    correlation = {}
    for lag in range(-1, 6):
        sum_i = sum(sample(66 + m + lag)[0] * reference[m] for m in range(16))
        sum_q = sum(sample(66 + m + lag)[1] * reference[m] for m in range(16))
        correlation[lag] = (sum_i, sum_q)

    energy = {}
    for start in (-1, 0, 1):
        energy[start] = sum(abs(correlation[start + k][0]) + abs(correlation[start + k][1])
                            for k in range(5))
    w0 = -1
    for start in (0, 1):
        if energy[start] > energy[w0]:
            w0 = start

    taps = [(saturate(correlation[w0 + k][0] >> 4, 8), saturate(correlation[w0 + k][1] >> 4, 8))
            for k in range(5)]
    peak = min(energy[w0] >> 4, 255)
    return {"correlation": correlation, "energy": energy, "w0": w0, "taps": taps, "peak": peak}


def reference_table(taps):
    table = []
    for index in range(16):
        sum_i, sum_q = taps[0]
        for k in range(1, 5):
            sign = 1 - 2 * ((index >> (4 - k)) & 1)
            sum_i += sign * taps[k][0]
            sum_q += sign * taps[k][1]
        table.append((sum_i, sum_q))
    return table


# Sequence estimator

def better_modular(m0, m1):
    return (m1 - m0) % 4096 < 2048


def equalize(words, tsc, depth=SOVA_DEPTH):
    """Equalize one burst of 156 sample words into 114 soft values and the peak."""
    z = derotate(words)
    estimate = estimate_channel(z, tsc)
    w0 = estimate["w0"]
    table = reference_table(estimate["taps"])

    def sample(n):
        return z[n] if 0 <= n < len(z) else (0, 0)

    def expected(state, x):
        if x == 0:
            return table[state]
        entry = table[state ^ 15]
        return (-entry[0], -entry[1])

    metrics = [0] + [512] * 15
    registers = [[(0, 0)] * depth for _ in range(16)]
    decided = {}
    for n in range(EQUALIZER_STEPS):
        z_i, z_q = sample(n + w0)
        branch = {}
        for state in range(16):
            for x in (0, 1):
                e_i, e_q = expected(state, x)
                branch[state, x] = min((abs(z_i - e_i) + abs(z_q - e_q)) >> 1, 255)

        new_metrics = [0] * 16
        new_registers = [None] * 16
        for target in range(16):
            x = target >> 3
            p0 = 2 * (target % 8)
            p1 = p0 + 1
            m0 = (metrics[p0] + branch[p0, x]) % 4096
            m1 = (metrics[p1] + branch[p1, x]) % 4096
            if better_modular(m0, m1):
                survivor, loser, metric = p0, p1, m0
            else:
                survivor, loser, metric = p1, p0, m1
            difference = min(min((m0 - m1) % 4096, (m1 - m0) % 4096), 127)

            entries = [(survivor & 1, difference)]
            for i in range(1, depth):
                bit, reliability = registers[survivor][i - 1]
                other_bit = registers[loser][i - 1][0]
                if other_bit != bit and difference < reliability:
                    reliability = difference
                entries.append((bit, reliability))
            new_metrics[target] = metric
            new_registers[target] = entries
        metrics = new_metrics
        registers = new_registers

        oldest = n - 3 - depth
        if oldest >= 0:
            decided[oldest] = registers[0][depth - 1]

    # Flush state 0
    for i in range(depth - 2, -1, -1):
        decided[147 - i] = registers[0][i]

    soft = []
    for j in range(BURST_CODED_BITS):
        bit, reliability = decided[burst_bit_index(j)]
        soft.append(-reliability if bit else reliability)

    estimate.update({"table": table, "soft": soft, "decided": decided,
                     "final_metrics": metrics})
    return estimate


# Soft-value banks

def new_banks():
    return [[0] * 256 for _ in range(4)]


def write_bank(banks, position, half, soft):
    for j, value in enumerate(soft):
        banks[position][128 * half + j] = value


def read_block(banks, mask, half):
    values = []
    for k in range(CODED_BITS):
        position, j = interleave_position(k)
        values.append(banks[position][128 * half + j] if (mask >> position) & 1 else 0)
    return values


# Viterbi decoder and traceback

def penalty(code_bit, soft):
    return max(soft, 0) if code_bit else max(-soft, 0)


def decode(banks, mask, half):
    """Run one attempt over the bank half of a block with the bursts in mask."""
    soft = read_block(banks, mask, half)
    metrics = [0] + [4096] * 15
    decisions = []
    for i in range(CODER_STEPS):
        s0 = soft[2 * i]
        s1 = soft[2 * i + 1]
        new_metrics = [0] * 16
        word = 0
        for target in range(16):
            x = target >> 3
            p0 = 2 * (target % 8)
            p1 = p0 + 1
            sums = []
            for state in (p0, p1):
                c0, c1 = code_bits(state, x)
                sums.append(metrics[state] + penalty(c0, s0) + penalty(c1, s1))
            if sums[0] <= sums[1]:
                new_metrics[target] = sums[0]
            else:
                new_metrics[target] = sums[1]
                word |= 1 << target
        for value in new_metrics:
            if value > 0xFFFF:
                raise OverflowError("decoder metric exceeds 16 bits")
        metrics = new_metrics
        decisions.append(word)

    state = 0
    inputs = [0] * CODER_STEPS
    for k in range(CODER_STEPS - 1, -1, -1):
        inputs[k] = state >> 3
        state = 2 * (state % 8) + ((decisions[k] >> state) & 1)

    remainder = fire_remainder(inputs[:DATA_BITS + PARITY_BITS])
    return {"metric": metrics[0], "data": inputs[:DATA_BITS], "inputs": inputs,
            "remainder": remainder, "passed": remainder == FIRE_ONES,
            "decisions": decisions, "soft": soft}


def data_words(data):
    words = []
    for w in range(6):
        value = 0
        for b in range(32):
            index = 32 * w + b
            if index < DATA_BITS and data[index]:
                value |= 1 << b
        words.append(value)
    return words


# Packets

def stimulus_word(data, gap=0, action=0):
    return (gap << 36) | (action << 34) | data


def burst_header(tag, position, extra=0):
    return (1 << 33) | (KIND_BURST << 28) | (position << 24) | (tag << 16) | extra


def burst_packet(tag, position, samples, gap=0, first_gap=None):
    """Stimulus entries (gap, action, data) for one burst packet."""
    entries = [(gap if first_gap is None else first_gap, 0, burst_header(tag, position))]
    for index, sample in enumerate(samples):
        last = 1 << 32 if index == len(samples) - 1 else 0
        entries.append((gap, 0, last | sample))
    return entries


def config_packet(writes, gap=0, first_gap=None, count=None):
    count = len(writes) if count is None else count
    last_header = 1 << 32 if not writes else 0
    entries = [(gap if first_gap is None else first_gap, 0,
                (1 << 33) | last_header | (KIND_CONFIG << 28) | (count & 15))]
    for index, (address, value) in enumerate(writes):
        last = 1 << 32 if index == len(writes) - 1 else 0
        entries.append((gap, 0, last | (address << 24) | (value & 0xFFFF)))
    return entries


class FrontEnd:
    """Packet framing: yields ('burst', tag, position, samples), ('config', writes) and resets."""

    def __init__(self):
        self.open = None
        self.dropped = []

    def drop_open(self, reason):
        if self.open is not None:
            self.dropped.append(reason)
        self.open = None

    def events(self, entries):
        for gap, action, data in entries:
            if action == 1:
                self.drop_open("core reset")
                yield ("core_reset",)
            elif action == 2:
                self.drop_open("fe reset")
                yield ("fe_reset",)

            header = (data >> 33) & 1
            last = (data >> 32) & 1
            if header:
                self.drop_open("header inside packet")
                self.open = [data]
            elif self.open is None:
                self.dropped.append("word outside packet")
                continue
            else:
                self.open.append(data)

            packet = self.open
            kind = (packet[0] >> 28) & 15
            if kind == KIND_BURST:
                length = BURST_PACKET_WORDS
            elif kind == KIND_CONFIG:
                length = (packet[0] & 15) + 1
            else:
                self.drop_open("unknown kind")
                continue

            if last:
                self.open = None
                if len(packet) != length:
                    self.dropped.append("length")
                    continue
                yield self.decode_packet(packet, kind)
            elif len(packet) >= length:
                self.drop_open("no last mark")

    @staticmethod
    def decode_packet(packet, kind):
        header = packet[0]
        if kind == KIND_BURST:
            samples = [word & 0xFFFFFFFF for word in packet[1:]]
            return ("burst", (header >> 16) & 0xFF, (header >> 24) & 3, samples)
        writes = [((word >> 24) & 0xFF, word & 0xFFFF) for word in packet[1:]]
        return ("config", writes)


# Sequencer

class Block:
    def __init__(self, tag, half, early):
        self.tag = tag
        self.half = half
        self.early = early
        self.highest = -1
        self.mask = 0
        self.peaks = [0, 0, 0, 0]
        self.closed = False
        self.attempted = set()
        self.held = None


class Chip:
    """Event-level model of the block with blk_ready high and every burst processed in time."""

    def __init__(self, depth=SOVA_DEPTH, log=None):
        self.depth = depth
        self.log = log
        self.banks = new_banks()
        self.records = []
        self.attempts = []
        self.equalizations = []
        self.decodes = []
        self.dropped_bursts = 0
        self.core_reset()

    def note(self, text):
        if self.log:
            self.log(text)

    def core_reset(self):
        self.config = dict(REGISTER_DEFAULTS)
        self.block = None
        self.last_half = 1

    def apply(self, event):
        if event[0] == "core_reset":
            self.note("core reset")
            self.core_reset()
        elif event[0] == "fe_reset":
            self.note("fe reset")
        elif event[0] == "config":
            self.configure(event[1])
        else:
            self.burst(event[1], event[2], event[3])

    def configure(self, writes):
        for address, value in writes:
            if address == 0x00:
                self.config["early"] = value & 1
            elif address == 0x01:
                self.config["tsc"] = value & 7
            elif address == 0x02:
                self.config["page_thr"] = value & 0xFFFF
            elif address == 0x03:
                self.config["erase_thr"] = value & 0xFF
        self.note("config %s -> %s" % (writes, self.config))

    def burst(self, tag, position, samples):
        block = self.block
        if block is None or tag != block.tag:
            self.end_block()
            self.last_half ^= 1
            block = Block(tag, self.last_half, self.config["early"])
            self.block = block
            self.note("block %02x starts, half %d, early %d" % (tag, block.half, block.early))
        elif block.closed or position <= block.highest:
            self.dropped_bursts += 1
            self.note("burst %02x/%d dropped" % (tag, position))
            return

        block.highest = position
        result = equalize(samples, self.config["tsc"], self.depth)
        write_bank(self.banks, position, block.half, result["soft"])
        block.mask |= 1 << position
        block.peaks[position] = result["peak"]
        self.equalizations.append(result)
        self.note("burst %02x/%d tsc %d w0 %d peak %d" %
                  (tag, position, self.config["tsc"], result["w0"], result["peak"]))

        if position == 3 or (block.early and position in (1, 2)):
            self.attempt(block, ended=False)

    def end_block(self):
        block = self.block
        if block is None or block.closed:
            return
        if block.mask not in block.attempted:
            self.attempt(block, ended=True)
        elif block.held is not None:
            self.send(block.held)
        block.closed = True

    def attempt(self, block, ended):
        result = decode(self.banks, block.mask, block.half)
        block.attempted.add(block.mask)
        passed = result["passed"]
        highest = block.mask.bit_length() - 1 if block.mask else 0
        rise = int(passed and not ended)

        peaks = 0
        for position in range(4):
            if (block.mask >> position) & 1:
                peaks |= block.peaks[position] << (8 * position)
        record = [(block.tag << 24) | (block.mask << 20) | (int(passed) << 19),
                  result["metric"], peaks] + data_words(result["data"])

        self.decodes.append(result)
        self.attempts.append((block.tag << 8) | (block.mask << 4) | (highest << 2)
                             | (rise << 1) | int(passed))
        self.note("attempt %02x mask %x metric %d %s%s" %
                  (block.tag, block.mask, result["metric"], "pass" if passed else "fail",
                   " (final)" if ended else ""))

        if passed or ended or highest == 3:
            block.closed = True
            block.held = None
            self.send(record)
        else:
            block.held = record

    def send(self, record):
        self.records.append(record)


def run_stimulus(entries, depth=SOVA_DEPTH, log=None):
    chip = Chip(depth, log)
    front_end = FrontEnd()
    for event in front_end.events(entries):
        chip.apply(event)
    chip.front_end_drops = front_end.dropped
    return chip


# Case files

def read_words(path):
    entries = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line:
                value = int(line, 16)
                entries.append((value >> 36, (value >> 34) & 3, value & ((1 << 34) - 1)))
    return entries


def soft_lines(result):
    return ["%02x" % (value & 0xFF) for value in result["soft"]] + ["%02x" % result["peak"]]


def decode_lines(result):
    return (["%04x" % result["metric"]] + ["%08x" % word for word in data_words(result["data"])]
            + ["%x" % int(result["passed"])])


# Command line

def print_equalization(result, index):
    print("burst %d: w0 %d peak %d" % (index, result["w0"], result["peak"]))
    print("  energy   " + " ".join("%d:%d" % (w, result["energy"][w]) for w in (-1, 0, 1)))
    print("  correlation " + " ".join("%d:(%d,%d)" % (lag, *result["correlation"][lag])
                                      for lag in range(-1, 6)))
    print("  taps     " + " ".join("(%d,%d)" % tap for tap in result["taps"]))
    print("  table    " + " ".join("(%d,%d)" % entry for entry in result["table"]))
    soft = result["soft"]
    for start in range(0, BURST_CODED_BITS, 19):
        print("  soft %3d " % start + " ".join("%4d" % value for value in soft[start:start + 19]))


def print_decode(result, index):
    print("attempt %d: metric %d remainder %010x %s" %
          (index, result["metric"], result["remainder"], "pass" if result["passed"] else "fail"))
    print("  data     " + " ".join("%08x" % word for word in data_words(result["data"])))
    print("  bits     " + "".join(str(bit) for bit in result["inputs"]))


def case_path(case, suffix):
    if os.path.exists(case):
        return case
    root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    return os.path.join(root, "%s.%s" % (case, suffix))


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Reference model of the paging-channel equalizer and decoder.")
    parser.add_argument("--depth", type=int, default=SOVA_DEPTH,
                        help="soft-output window depth (default %(default)s)")
    commands = parser.add_subparsers(dest="command", required=True)

    run = commands.add_parser("run", help="run a case and print every event")
    run.add_argument("case", help="case name in tests/cases or a .words.hex path")

    show = commands.add_parser("equalize", help="print the equalization of bursts of a case")
    show.add_argument("case")
    show.add_argument("--burst", type=int, help="index of the equalized burst (default all)")

    attempt = commands.add_parser("decode", help="print the decode attempts of a case")
    attempt.add_argument("case")
    attempt.add_argument("--attempt", type=int, help="index of the attempt (default all)")

    commands.add_parser("training", help="check the training sequence table")

    args = parser.parse_args(argv)

    failing = check_training_sequences()
    for tsc, shift, total in failing:
        print("training sequence %d: correlation %d at shift %d" % (tsc, total, shift),
              file=sys.stderr)
    if args.command == "training":
        print("training sequences: %s" % ("all ideal" if not failing else "%d faults" % len(failing)))
        return 1 if failing else 0

    entries = read_words(case_path(args.case, "words.hex"))
    chip = run_stimulus(entries, args.depth, print if args.command == "run" else None)

    if args.command == "run":
        print("%d words, %d records, %d attempts, %d bursts dropped by the sequencer, "
              "%d front-end drops" % (len(entries), len(chip.records), len(chip.attempts),
                                      chip.dropped_bursts, len(chip.front_end_drops)))
        for record in chip.records:
            print("record " + " ".join("%08x" % word for word in record))
    elif args.command == "equalize":
        for index, result in enumerate(chip.equalizations):
            if args.burst is None or args.burst == index:
                print_equalization(result, index)
    else:
        for index, result in enumerate(chip.decodes):
            if args.attempt is None or args.attempt == index:
                print_decode(result, index)
    return 0


if __name__ == "__main__":
    sys.exit(main())

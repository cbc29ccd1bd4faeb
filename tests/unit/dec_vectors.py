#!/usr/bin/env python3
# Decoder unit vectors

import random
import sys
from pathlib import Path

STEPS = 228
FIRE_GENERATOR = (1 << 40) | (1 << 26) | (1 << 23) | (1 << 17) | (1 << 3) | 1
ALL_ONES = (1 << 40) - 1
UNREACHED = 4096

# Flags of a case
REUSE_BANKS = 1
LATE_BANK3 = 2
RESET_DURING = 4


def poly_mod(value, generator):
    width = generator.bit_length() - 1
    while value.bit_length() - 1 >= width:
        value ^= generator << (value.bit_length() - 1 - width)
    return value


def fire_remainder(bits):
    """Remainder of u(0) D^223 + ... + u(223) D^0 by g(D)."""
    value = 0
    for k in range(224):
        if bits[k]:
            value |= 1 << (223 - k)
    return poly_mod(value, FIRE_GENERATOR)


def fire_parity(data):
    head = 0
    for k in range(184):
        if data[k]:
            head |= 1 << (223 - k)
    parity = poly_mod(head, FIRE_GENERATOR) ^ ALL_ONES
    return [(parity >> (39 - i)) & 1 for i in range(40)]


def encode(inputs):
    def u(k):
        return inputs[k] if k >= 0 else 0
    coded = []
    for k in range(STEPS):
        coded.append(u(k) ^ u(k - 3) ^ u(k - 4))
        coded.append(u(k) ^ u(k - 1) ^ u(k - 3) ^ u(k - 4))
    return coded


def place(k):
    return k % 4, 2 * ((49 * k) % 57) + ((k % 8) // 4)


def penalty(code_bit, soft):
    return max(soft, 0) if code_bit else max(-soft, 0)


def viterbi(pairs):
    metrics = [0] + [UNREACHED] * 15
    words = []
    for s0, s1 in pairs:
        new = [0] * 16
        word = 0
        for t in range(16):
            x = t >> 3
            sums = []
            for p in (2 * (t % 8), 2 * (t % 8) + 1):
                c0 = x ^ ((p >> 1) & 1) ^ (p & 1)
                c1 = x ^ ((p >> 3) & 1) ^ ((p >> 1) & 1) ^ (p & 1)
                sums.append(metrics[p] + penalty(c0, s0) + penalty(c1, s1))
            if sums[1] < sums[0]:
                word |= 1 << t
                new[t] = sums[1]
            else:
                new[t] = sums[0]
        assert max(new) < 1 << 16
        metrics = new
        words.append(word)
    state = 0
    bits = [0] * STEPS
    for k in range(STEPS - 1, -1, -1):
        bits[k] = state >> 3
        state = 2 * (state % 8) + ((words[k] >> state) & 1)
    return words, metrics[0], bits


def build_block(rng, good_parity):
    data = [rng.randrange(2) for _ in range(184)]
    parity = fire_parity(data)
    if not good_parity:
        parity[rng.randrange(40)] ^= 1
    return data + parity + [0, 0, 0, 0]


def soft_banks(rng, coded, amplitude, noise, flip_all=False):
    banks = [[0] * 114 for _ in range(4)]
    for k, c in enumerate(coded):
        position, j = place(k)
        sign = -1 if c else 1
        if flip_all:
            sign = -sign
        value = sign * amplitude + rng.randint(-noise, noise)
        banks[position][j] = max(-127, min(127, value))
    return banks


def write_case(folder, name, rng, mask, half, flags, banks):
    # Bursts outside the mask hold junk, which the reader must not see
    stored = [row[:] for row in banks]
    for position in range(4):
        if not (mask >> position) & 1 and not flags & LATE_BANK3:
            stored[position] = [rng.randint(-127, 127) or 1 for _ in range(114)]
    pairs = []
    for i in range(STEPS):
        step = []
        for k in (2 * i, 2 * i + 1):
            position, j = place(k)
            step.append(banks[position][j] if (mask >> position) & 1 else 0)
        pairs.append(tuple(step))
    words, metric, bits = viterbi(pairs)
    passed = fire_remainder(bits) == ALL_ONES
    lines = [f"{mask:x}", f"{half:x}", f"{flags:x}"]
    lines += [f"{v & 0xff:02x}" for row in stored for v in row]
    lines += [f"{v & 0xff:02x}" for pair in pairs for v in pair]
    lines += [f"{w:04x}" for w in words]
    lines.append(f"{metric:04x}")
    for w in range(6):
        value = 0
        for b in range(32):
            index = 32 * w + b
            if index < 184 and bits[index]:
                value |= 1 << b
        lines.append(f"{value:08x}")
    lines.append(f"{int(passed):x}")
    (folder / f"{name}.vec.hex").write_text("\n".join(lines) + "\n")
    print(f"dec_vectors: {name} mask {mask:04b} half {half} metric {metric} pass {int(passed)}")
    return bits, metric, passed


def main():
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    rng = random.Random(20240611)
    names = []

    def add(name, mask, half, flags, banks):
        names.append(name)
        return write_case(folder, name, rng, mask, half, flags, banks)

    # Clean blocks with good and bad parity
    block = build_block(rng, True)
    coded = encode(block)
    bits, metric, passed = add("clean_pass", 0xf, 0, 0, soft_banks(rng, coded, 100, 0))
    assert bits == block and metric == 0 and passed

    block = build_block(rng, False)
    coded = encode(block)
    bits, metric, passed = add("clean_fail", 0xf, 1, 0, soft_banks(rng, coded, 100, 0))
    assert bits == block and metric == 0 and not passed

    # Noisy blocks with bursts missing
    block = build_block(rng, True)
    coded = encode(block)
    banks = soft_banks(rng, coded, 60, 70)
    add("noisy_two", 0x3, 1, 0, banks)
    add("noisy_three", 0x7, 0, RESET_DURING, banks)
    bits, metric, passed = add("noisy_four", 0xf, 1, 0, banks)
    print(f"dec_vectors: noisy_four recovers the block: {bits == block}")

    # Early attempt while the last burst is written, then the full block
    block = build_block(rng, True)
    coded = encode(block)
    banks = soft_banks(rng, coded, 40, 90)
    add("overlap_three", 0x7, 0, LATE_BANK3, banks)
    add("overlap_four", 0xf, 0, REUSE_BANKS, banks)

    # Odd bursts only and no bursts at all
    add("odd_only", 0xa, 1, 0, banks)
    add("erased", 0x0, 0, 0, banks)

    # Full scale, every value against the code
    block = build_block(rng, True)
    coded = encode(block)
    bits, metric, passed = add("full_scale", 0xf, 1, 0, soft_banks(rng, coded, 127, 0, flip_all=True))
    assert metric > 5000
    banks = [[rng.choice((-127, 127)) for _ in range(114)] for _ in range(4)]
    bits, metric, passed = add("full_scale_random", 0xf, 0, 0, banks)
    assert metric > 5000

    # Random soft values
    for n in range(3):
        banks = [[rng.randint(-127, 127) for _ in range(114)] for _ in range(4)]
        add(f"random_{n}", rng.randrange(1, 16), n % 2, 0, banks)

    (folder / "cases.txt").write_text("\n".join(names) + "\n")
    print(f"dec_vectors: {len(names)} cases in {folder}")


if __name__ == "__main__":
    main()

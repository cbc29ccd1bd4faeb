#!/usr/bin/env python3
"""Equalizer unit vectors

Builds bursts through random channels, equalizes them by the arithmetic of the
specification, and writes readmemh files for eq_tb at each soft-output depth.
"""

import random
import sys
from pathlib import Path

TRAINING = [
    "00100101110000100010010111",
    "00101101110111100010110111",
    "01000011101110100100001110",
    "01000111101101000100011110",
    "00011010111001000001101011",
    "01001110101100000100111010",
    "10100111110110001010011111",
    "11101111000100101110111100",
]
DEPTHS = (8, 12, 20)
SAMPLES = 156
STEPS = 152
UNREACHED = 512


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def sat(value, width):
    return max(-(1 << (width - 1)), min((1 << (width - 1)) - 1, value))


def neg8(value):
    return 127 if value == -128 else -value


def derotate(n, word):
    """z(n) of one sample word, (0, 0) outside the burst."""
    if n < 0 or n >= SAMPLES:
        return 0, 0
    i8 = signed(word >> 24, 8)
    q8 = signed(word >> 8, 8)
    return [(i8, q8), (q8, neg8(i8)), (neg8(i8), neg8(q8)), (neg8(q8), i8)][n % 4]


def estimate(words, tsc):
    """Window, peak and 16 reference entries of one burst."""
    t = [1 - 2 * int(TRAINING[tsc][5 + m]) for m in range(16)]
    corr = []
    for lag in range(-1, 6):
        ci = sum(derotate(66 + m + lag, words[66 + m + lag])[0] * t[m] for m in range(16))
        cq = sum(derotate(66 + m + lag, words[66 + m + lag])[1] * t[m] for m in range(16))
        corr.append((ci, cq))
    energy = [sum(abs(corr[w + k][0]) + abs(corr[w + k][1]) for k in range(5)) for w in range(3)]
    best = max(energy)
    window = energy.index(best)
    taps = [(sat(corr[window + k][0] >> 4, 8), sat(corr[window + k][1] >> 4, 8)) for k in range(5)]
    peak = min(best >> 4, 255)
    table = []
    for e in range(16):
        ri, rq = taps[0]
        for k in range(1, 5):
            sign = 1 - 2 * ((e >> (4 - k)) & 1)
            ri += sign * taps[k][0]
            rq += sign * taps[k][1]
        table.append((ri, rq))
    return window - 1, peak, table


def equalize(words, tsc, depth):
    """Soft values of coded bits 0 to 113 and the peak."""
    w0, peak, table = estimate(words, tsc)
    metric = [0] + [UNREACHED] * 15
    hard = [[0] * depth for _ in range(16)]
    rel = [[0] * depth for _ in range(16)]
    decided = {}
    for n in range(STEPS):
        zi, zq = derotate(n + w0, words[n + w0] if 0 <= n + w0 < SAMPLES else 0)
        new_metric = [0] * 16
        new_hard = [None] * 16
        new_rel = [None] * 16
        for state in range(16):
            p0 = 2 * (state % 8)
            bit = state >> 3
            sums = []
            for pred in (p0, p0 + 1):
                if bit == 0:
                    ei, eq = table[pred]
                else:
                    ei, eq = -table[pred ^ 15][0], -table[pred ^ 15][1]
                branch = min((abs(zi - ei) + abs(zq - eq)) >> 1, 255)
                sums.append((metric[pred] + branch) % 4096)
            if (sums[1] - sums[0]) % 4096 < 2048:
                p, q = p0, p0 + 1
            else:
                p, q = p0 + 1, p0
            new_metric[state] = sums[p - p0]
            dist = min((sums[0] - sums[1]) % 4096, (sums[1] - sums[0]) % 4096, 127)
            new_hard[state] = [p % 2] + hard[p][:depth - 1]
            new_rel[state] = [dist] + [
                min(rel[p][i], dist) if hard[q][i] != hard[p][i] else rel[p][i]
                for i in range(depth - 1)
            ]
        metric, hard, rel = new_metric, new_hard, new_rel
        decided[n - 3 - depth] = (hard[0][depth - 1], rel[0][depth - 1])
    for i in range(depth - 2, -1, -1):
        decided[147 - i] = (hard[0][i], rel[0][i])
    soft = []
    for j in range(114):
        b, r = decided[3 + j if j < 57 else 31 + j]
        soft.append(-r if b else r)
    return soft, peak, w0, table


def burst_bits(rng, tsc):
    bits = [0] * SAMPLES
    for n in list(range(3, 60)) + list(range(88, 145)):
        bits[n] = rng.getrandbits(1)
    bits[60] = 1
    bits[87] = 1
    for m in range(26):
        bits[61 + m] = int(TRAINING[tsc][m])
    return bits


def channel_words(rng, bits, taps, offset, noise, scale):
    """y(n) = sum h(k) j^(n-k) a(n-k) plus noise, as 16-bit sample words."""
    rot = [(1, 0), (0, 1), (-1, 0), (0, -1)]
    words = []
    for n in range(SAMPLES):
        yi = yq = 0.0
        for k, (hi, hq) in enumerate(taps):
            m = n - k - offset
            if 0 <= m < 148:
                a = 1 - 2 * bits[m]
                ri, rq = rot[m % 4]
                si, sq = a * ri, a * rq
                yi += hi * si - hq * sq
                yq += hi * sq + hq * si
        yi = yi * scale + rng.gauss(0, noise)
        yq = yq * scale + rng.gauss(0, noise)
        vi = max(-32768, min(32767, int(round(yi * 256))))
        vq = max(-32768, min(32767, int(round(yq * 256))))
        words.append(((vi & 0xFFFF) << 16) | (vq & 0xFFFF))
    return words


def make_cases(seed):
    rng = random.Random(seed)
    cases = []
    # Channels of one to five taps at three timing offsets
    for index in range(12):
        tsc = index % 8
        bits = burst_bits(rng, tsc)
        count = rng.randint(1, 5)
        taps = [(rng.gauss(0, 1), rng.gauss(0, 1)) for _ in range(count)]
        power = sum(hi * hi + hq * hq for hi, hq in taps) ** 0.5
        taps = [(hi / power, hq / power) for hi, hq in taps]
        offset = rng.choice((-1, 0, 1))
        noise = rng.choice((0.0, 4.0, 12.0, 30.0))
        cases.append((f"channel_{index}", tsc, channel_words(rng, bits, taps, offset, noise, 60.0)))
    # Full-scale noise drives every saturation and the metric wrap
    for index in range(3):
        words = [rng.getrandbits(32) for _ in range(SAMPLES)]
        cases.append((f"noise_{index}", rng.randrange(8), words))
    # Extreme samples exercise neg8 of -128
    words = [rng.choice((0x80008000, 0x7FFF7FFF, 0x80007FFF, 0x7FFF8000)) for _ in range(SAMPLES)]
    cases.append(("extreme", 5, words))
    return cases


def main():
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    cases = make_cases(20240)
    stimulus = []
    for name, tsc, words in cases:
        stimulus.append(f"{tsc:08x}")
        stimulus.extend(f"{word:08x}" for word in words)
    (folder / "eq_stimulus.hex").write_text("\n".join(stimulus) + "\n")
    (folder / "eq_count.hex").write_text(f"{len(cases):08x}\n")
    for depth in DEPTHS:
        expected = []
        for name, tsc, words in cases:
            soft, peak, w0, table = equalize(words, tsc, depth)
            expected.extend(f"{value & 0xFF:02x}" for value in soft)
            expected.append(f"{peak:02x}")
            if depth == DEPTHS[0]:
                print(f"eq_vectors: {name} tsc {tsc} window {w0:+d} peak {peak}")
        (folder / f"eq_soft_{depth}.hex").write_text("\n".join(expected) + "\n")
        tables = []
        for name, tsc, words in cases:
            w0, peak, table = estimate(words, tsc)
            tables.extend(f"{ri & 0x7FF:03x}{rq & 0x7FF:03x}" for ri, rq in table)
        (folder / "eq_table.hex").write_text("\n".join(tables) + "\n")
    print(f"eq_vectors: {len(cases)} cases at depths {DEPTHS} in {folder}")


if __name__ == "__main__":
    main()

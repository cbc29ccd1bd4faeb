#!/usr/bin/env python3
# Decoder vectors from the model's cases

import copy
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import pchd_model  # noqa: E402

from dec_vectors import STEPS  # noqa: E402


def read_hex(path):
    return [int(line, 16) for line in path.read_text().split()]


def main():
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    cases = ROOT / "tests" / "cases"
    names = []
    mismatches = 0
    plain_decode = pchd_model.decode

    for words in sorted(cases.glob("*.words.hex")):
        case = words.name[: -len(".words.hex")]
        captured = []

        # Record the banks, mask and half of every attempt
        def capture(banks, mask, half):
            result = plain_decode(banks, mask, half)
            captured.append((copy.deepcopy(banks), mask, half, result))
            return result

        pchd_model.decode = capture
        chip = pchd_model.run_stimulus(pchd_model.read_words(words))
        pchd_model.decode = plain_decode

        # Check the case files against the model as it runs now
        soft = read_hex(cases / f"{case}.soft.hex")
        expected_soft = []
        for result in chip.equalizations:
            expected_soft += [value & 0xFF for value in result["soft"]] + [result["peak"]]
        if soft != expected_soft:
            print(f"dec_cases: {case}: soft.hex differs from the model's equalization")
            mismatches += 1
        decoded = read_hex(cases / f"{case}.dec.hex")
        if len(decoded) != 8 * len(captured):
            print(f"dec_cases: {case}: {len(decoded) // 8} attempts in dec.hex, model makes {len(captured)}")
            mismatches += 1
            continue

        # Write one vector file for each attempt
        for n, (banks, mask, half, result) in enumerate(captured):
            name = f"{case}_{n}"
            expected = decoded[8 * n: 8 * n + 8]
            if expected[:7] != [result["metric"]] + pchd_model.data_words(result["data"]) \
                    or expected[7] != int(result["passed"]):
                print(f"dec_cases: {name}: dec.hex differs from the model's decode")
                mismatches += 1
            lines = [f"{mask:x}", f"{half:x}", "0"]
            for position in range(4):
                lines += [f"{banks[position][128 * half + j] & 0xff:02x}" for j in range(114)]
            lines += [f"{value & 0xff:02x}" for value in result["soft"]]
            lines += [f"{word:04x}" for word in result["decisions"]]
            assert len(result["decisions"]) == STEPS
            lines.append(f"{expected[0]:04x}")
            lines += [f"{word:08x}" for word in expected[1:7]]
            lines.append(f"{expected[7]:x}")
            (folder / f"{name}.vec.hex").write_text("\n".join(lines) + "\n")
            names.append(name)
        print(f"dec_cases: {case}: {len(captured)} attempts")

    (folder / "cases.txt").write_text("\n".join(names) + "\n")
    print(f"dec_cases: {len(names)} attempts in {folder}, {mismatches} mismatches with the case files")
    return 1 if mismatches else 0


if __name__ == "__main__":
    sys.exit(main())

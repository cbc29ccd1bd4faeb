#!/usr/bin/env python3
"""Equalizer vectors from the reference model's cases

Runs every case of tests/cases through the reference model, keeps each burst that
it equalizes, checks the model's soft values against the case's soft file and
against this folder's own reading of the arithmetic, and writes the bursts in
eq_tb's format.
"""

import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests" / "unit"))

import pchd_model  # noqa: E402
import eq_vectors  # noqa: E402

DEPTHS = (8, 12, 20)


def captured_bursts(path):
    """The (samples, tsc) of every equalization that the model runs for a case."""
    bursts = []
    original = pchd_model.equalize

    def recording(words, tsc, depth=pchd_model.SOVA_DEPTH):
        bursts.append((list(words), tsc))
        return original(words, tsc, depth)

    pchd_model.equalize = recording
    try:
        pchd_model.run_stimulus(pchd_model.read_words(path))
    finally:
        pchd_model.equalize = original
    return bursts


def main():
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    failures = 0
    bursts = []
    for path in sorted((ROOT / "tests" / "cases").glob("*.words.hex")):
        name = path.name[:-len(".words.hex")]
        found = captured_bursts(path)
        lines = []
        for words, tsc in found:
            lines.extend(pchd_model.soft_lines(pchd_model.equalize(words, tsc, 12)))
        soft_file = path.with_name(name + ".soft.hex")
        stored = [line.strip() for line in soft_file.read_text().split()]
        if stored != lines:
            print(f"eq_cases: {name} model output differs from {soft_file.name}")
            failures += 1
        print(f"eq_cases: {name} {len(found)} bursts")
        bursts.extend(found)

    # Compare the model with this folder's own reading at every depth
    for depth in DEPTHS:
        expected = []
        for index, (words, tsc) in enumerate(bursts):
            model = pchd_model.equalize(words, tsc, depth)
            soft, peak, w0, table = eq_vectors.equalize(words, tsc, depth)
            if model["soft"] != soft or model["peak"] != peak or model["w0"] != w0:
                print(f"eq_cases: burst {index} depth {depth} disagrees with eq_vectors")
                failures += 1
            expected.extend(pchd_model.soft_lines(model))
        (folder / f"eq_soft_{depth}.hex").write_text("\n".join(expected) + "\n")

    stimulus = []
    tables = []
    for words, tsc in bursts:
        stimulus.append(f"{tsc:08x}")
        stimulus.extend(f"{word:08x}" for word in words)
        table = pchd_model.equalize(words, tsc, 8)["table"]
        tables.extend(f"{ri & 0x7FF:03x}{rq & 0x7FF:03x}" for ri, rq in table)
    (folder / "eq_stimulus.hex").write_text("\n".join(stimulus) + "\n")
    (folder / "eq_table.hex").write_text("\n".join(tables) + "\n")
    (folder / "eq_count.hex").write_text(f"{len(bursts):08x}\n")
    print(f"eq_cases: {len(bursts)} bursts in {folder}, {failures} disagreements")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

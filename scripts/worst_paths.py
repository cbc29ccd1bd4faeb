#!/usr/bin/env python3
"""Worst paths of sign-off runs."""

import argparse
import csv
import sys
from pathlib import Path

CHECKS = {"max": ("setup", "output setup", "recovery"), "min": ("hold", "output hold", "removal")}


def read_slacks(path, kind):
    """Read the endpoint slacks of one kind from a sign-off timing table."""
    rows = []
    with open(path, newline="") as handle:
        for fields in csv.reader(handle, delimiter="\t"):
            if len(fields) >= 7 and fields[0] == "slack" and fields[1] == kind and fields[2] in CHECKS[kind]:
                rows.append((float(fields[4]), fields[5], fields[6], fields[2]))
    return sorted(rows)


def main():
    parser = argparse.ArgumentParser(description="List the worst endpoints of sign-off runs as tables.")
    parser.add_argument("runs", nargs="+", help="LEVEL=FOLDER, a sign-off run's output folder")
    parser.add_argument("--count", type=int, default=5)
    args = parser.parse_args()

    tables = [("setup", "max", "func", "slow_1p08V_125C"), ("setup", "max", "shift", "slow_1p08V_125C"),
              ("hold", "min", "func", "fast_1p32V_m40C"), ("hold", "min", "shift", "fast_1p32V_m40C")]
    failed = False
    for run in args.runs:
        level, folder = run.split("=", 1)
        for name, kind, mode, corner in tables:
            path = Path(folder) / "timing" / mode / corner / "sta.tsv"
            if not path.is_file():
                print(f"worst_paths: {path} is missing", file=sys.stderr)
                failed = True
                continue
            rows = read_slacks(path, kind)
            if not rows:
                print(f"worst_paths: no {name} slack in {path}", file=sys.stderr)
                failed = True
                continue
            print(f"\n{level}, {name}, {mode} mode, {corner}\n")
            print(".. list-table::\n   :header-rows: 1\n")
            print("   * - Start\n     - End\n     - Check\n     - Slack (ns)")
            for slack, end, start, check in rows[:args.count]:
                print(f"   * - ``{start}``\n     - ``{end}``\n     - {check}\n     - {slack:.3f}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

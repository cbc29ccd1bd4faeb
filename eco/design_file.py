#!/usr/bin/env python3
# ECO design file

import argparse
import json
import os

PATH_KEYS = ("files", "inc", "verilog", "spec", "model")
BENCH_PATH_KEYS = ("files", "inc", "data")
FLOW_PATH_KEYS = ("config", "sdc")


def moved(value, copy):
    """Give each path that the copy holds its place in the copy, and keep the others."""
    if isinstance(value, list):
        return [moved(path, copy) for path in value]
    if value is None:
        return None
    candidate = os.path.join(copy, value)
    return candidate if os.path.exists(candidate) else value


def main():
    parser = argparse.ArgumentParser(
        description="Write the design file of a patched copy of the sources.")
    parser.add_argument("copy", help="the copy, relative to the repository root")
    parser.add_argument("output", help="design file to write")
    args = parser.parse_args()

    with open(os.path.join(args.copy, "design.json")) as handle:
        design = json.load(handle)

    # Point the sources, bench, specification and model at the copy
    # The flow's settings and constraints are not copied, because the ECO changes neither, so
    # their paths stay in the repository.
    for key in PATH_KEYS:
        if key in design:
            design[key] = moved(design[key], args.copy)
    for key in BENCH_PATH_KEYS:
        if key in design["bench"]:
            design["bench"][key] = moved(design["bench"][key], args.copy)
    for key in FLOW_PATH_KEYS:
        if key in design["flow"]:
            design["flow"][key] = moved(design["flow"][key], args.copy)

    # Read the cases of the copy in every bench run
    # The sign-off runs take a second copy of the bench whose default is the copy's cases, as
    # seen from the repository root, so that each run keeps the name of its test alone, which
    # the power run of the limits names. The copy's own bench stays as it is for its runs in
    # the copy.
    cases = os.path.join(args.copy, "tests", "cases")
    bench = os.path.join(args.copy, "tb", "pchd_tb.sv")
    with open(bench) as handle:
        text = handle.read()
    default = 'case_dir = "tests/cases";'
    if text.count(default) != 1:
        raise SystemExit("design_file: no single default case folder in %s" % bench)
    signoff_bench = os.path.join(os.path.dirname(args.output), "signoff_tb", "pchd_tb.sv")
    os.makedirs(os.path.dirname(signoff_bench), exist_ok=True)
    with open(signoff_bench, "w") as handle:
        handle.write(text.replace(default, 'case_dir = "%s";' % cases))
    design["bench"]["files"] = [signoff_bench if path == bench else path for path in design["bench"]["files"]]

    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print("design_file: wrote %s with the cases of %s" % (args.output, cases))


if __name__ == "__main__":
    main()

#!/bin/sh
# Integration checks
set -u
cd "$(dirname "$0")/.."
log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0

# Run one step, keep its log, and show the tail of a failure
step() {
  name=$1
  shift
  echo "ci: $name"
  start=$(date +%s)
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    echo "ci: $name FAILED in $(( $(date +%s) - start )) s"
    tail -40 "$log_dir/$name.log"
  fi
}

# Check that every tool the steps call is installed
for tool in python3 verilator make signoff openroad; do
  if ! command -v "$tool" > /dev/null 2>&1; then
    echo "ci: $tool is not installed"
    failed=$((failed + 1))
  fi
done
make -s tools-present || failed=$((failed + 1))

step model python3 model/test_model.py
step cases python3 model/gen_cases.py --check
step cases-bench make bench
step bench signoff run signoff/pchd.toml --only lock,design,bench,mutants,coverage -j 8 --out build/signoff/ci-function
step flow make flow
step equiv make equiv EQ_NETLIST=build/flow/place.v
step early signoff run signoff/pchd.toml --early build/flow/place.def -j 8 --out build/signoff/ci-early

# Lay out the ECO levels, each on the routed database before it, and check each early on its
# routed layout, where the scan chains are stitched
step eco-layout make eco3
for level in eco1 eco2 eco3; do
  step "early-$level" signoff run signoff/pchd.toml -D variant=$level --early "build/$level/final.def" -j 8 \
    --out "build/signoff/ci-early-$level"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

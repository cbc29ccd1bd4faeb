#!/bin/sh
# Idle against full-load standard-cell power
set -u
cd "$(dirname "$0")/.."

netlist=${1:-build/flow/place.v}
# Take the slow corner at which every target is stated. Its leakage at 125 C also gives idle
# its largest share of full load.
corner=${POWER_CORNER:-slow_1p08V_125C}
sdc=${POWER_SDC:-constraints/pchd_func.sdc}
spef=${POWER_SPEF:-}
limit=0.15
limit_w=0.60e-3
figures=${POWER_FIGURES:-build/checks/idle_power.txt}
# An ECO level runs its own patched bench and cases, whose records differ from the base's
source=${POWER_SOURCE:-.}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$(dirname "$figures")"
: > "$figures"

fail() {
  echo "idle_power: $1"
  echo "idle_power: FAIL"
  exit 1
}

# Read the design's parasitics when the layout left them beside the netlist
[ -f "$netlist" ] || fail "no netlist $netlist"
if [ -z "$spef" ] && [ -f "${netlist%.v}.spef" ]; then
  spef=${netlist%.v}.spef
fi
sh scripts/cell_models.sh || fail "no cell models"

# Build the testbench on the netlist, with activity recording in the wrapper
sources="tests/power/pchd_power_top.sv $source/tb/pchd_tb.sv tests/scan/sg13g2_slgcp_1.sv build/cells/sg13g2_stdcell.v $netlist"
digest=$( (cat $sources; echo "${SIM_VERILATE:-verilator}") | sha256sum | cut -c1-12)
build=build/power/$(basename "$netlist" .v)_$digest
binary=$build/obj/pchd_power
mkdir -p "$build"
if [ ! -x "$binary" ]; then
  echo "idle_power: building the bench on $netlist in $build"
  ${SIM_VERILATE:-verilator} --binary --timing -j 4 --top-module pchd_power_top --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style --trace-saif --trace-underscore \
    --x-initial unique --x-assign unique -Mdir "$build/obj" -o pchd_power $sources \
    "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; fail "build failed"; }
fi

# Run each case once to check it and find its window
for run in idle workload; do
  "$binary" +test=$run +period_ns=7.299 +cases="$source/tests/cases" +verilator+rand+reset+2 > "$build/$run.log" 2>&1
  grep -q '^BENCH PASS' "$build/$run.log" || { tail -10 "$build/$run.log"; fail "the $run run fails on $netlist"; }
  echo "idle_power: the $run run passes on the netlist"
done
idle_from=$(sed -n 's/^FIGURE idle_start_ns //p' "$build/idle.log")
idle_to=$(sed -n 's/^FIGURE idle_end_ns //p' "$build/idle.log")
load_from=$(sed -n 's/^FIGURE load_start_ns //p' "$build/workload.log")
load_to=$(sed -n 's/^FIGURE load_end_ns //p' "$build/workload.log")

# Record each window's activity
# The simulator writes the duration from time zero, however late recording starts, so the
# duration is set to the window itself before the activity is read.
record() {
  run=$1
  from=$2
  to=$3
  echo "idle_power: recording the $run run from $from ns to $to ns"
  "$binary" +test=$run +period_ns=7.299 +cases="$source/tests/cases" +verilator+rand+reset+2 +activity="$build/$run.saif" \
    +from_ns="$from" +to_ns="$to" > "$build/${run}_activity.log" 2>&1
  grep -q '^(TIMESCALE 1ps)' "$build/$run.saif" || fail "the $run activity is not in picoseconds"
  sed -i "s/^(DURATION [0-9]*)/(DURATION $(( (to - from) * 1000 )))/" "$build/$run.saif"
}
record idle "$idle_from" "$idle_to"
record workload "$load_from" "$load_to"

# Report the power of both runs
echo "idle_power: power at $corner${spef:+ with $spef}, SRAM macros excluded"
POWER_NETLIST=$netlist POWER_SDC=$sdc POWER_SPEF=$spef POWER_CORNER=$corner POWER_DIR=$build \
  sta -no_splash -exit scripts/idle_power.tcl > "$build/power.log" 2>&1 || { tail -10 "$build/power.log"; fail "power analysis failed"; }
awk -v limit=$limit -v limit_w=$limit_w -v figures="$figures" '
  /^Activity of the/ { run = $4 }
  /^unannotated/ { unannotated[run] = $2 }
  /^Macro / { macro[run] = $5 }
  /^Total / { total[run] = $5 }
  END {
    bad = 0
    for (r in total) {
      cell[r] = total[r] - macro[r]
      printf "idle_power: %s run %.4g W total, %.4g W in SRAM macros, %.4g W in standard cells, %d pins unannotated\n", r, total[r], macro[r], cell[r], unannotated[r]
      if (unannotated[r] != 0) bad = 1
    }
    if (!("idle" in total) || !("workload" in total) || cell["workload"] <= 0) exit 1
    ratio = cell["idle"] / cell["workload"]
    printf "idle_cell_power_w %.4e\nload_cell_power_w %.4e\nidle_macro_power_w %.4e\nload_macro_power_w %.4e\nidle_power_ratio %.4f\n", cell["idle"], cell["workload"], macro["idle"], macro["workload"], ratio > figures
    printf "idle_power: idle is %.1f%% of full load, limit %.0f%%\n", 100 * ratio, 100 * limit
    printf "idle_power: idle standard-cell power is %.3f mW, limit %.2f mW\n", 1000 * cell["idle"], 1000 * limit_w
    exit (bad || ratio > limit || cell["idle"] > limit_w) ? 2 : 0
  }' "$build/power.log"
case $? in
  0) echo "idle_power: PASS" ;;
  1) fail "no power figures in $build/power.log" ;;
  *) echo "idle_power: FAIL"; exit 1 ;;
esac

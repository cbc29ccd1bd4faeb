#!/bin/sh
# Top-level testbench runs
set -u
cd "$(dirname "$0")/.."

build=${BUILD_DIR:-build/tb}
period=${PERIOD_NS:-7.299}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$build"

# Build the bench with the RTL and the kit's memory and cell models
echo "run.sh: building in $build with ${SIM_VERILATE:-verilator}"
${SIM_VERILATE:-verilator} --binary --timing -j 4 --top-module pchd_tb --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Mdir "$build/obj" -o pchd_tb \
  tb/pchd_tb.sv rtl/*.sv \
  "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
  > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -20 "$build/build.log"
  echo "run.sh: build failed"
  exit 1
fi

# Run the named cases, or all of them
cases=${*:-"workload early_pass final_fail missing tag_end config malformed full_scale backpressure fe_reset core_reset estimator_reset fe_pulse idle"}
passed=0
failed=0
for name in $cases; do
  log=$build/$name.log
  "$build/obj/pchd_tb" +test="$name" +period_ns="$period" > "$log" 2>&1
  result=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
  if [ "$result" = "BENCH PASS" ] && ! grep -q -E '^(BENCH FAIL|%Error)' "$log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  echo "$name: ${result:-no verdict, see $log}"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

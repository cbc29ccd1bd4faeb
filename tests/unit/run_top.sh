#!/bin/sh
# Top-level smoke test
set -e
cd "$(dirname "$0")/../.."
build=build/unit_top
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p $build

# List the sources for every simulator
{
  echo "+define+FUNCTIONAL"
  echo "$cells/sg13g2_udp.v"
  echo "$cells/sg13g2_stdcell.v"
  echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  echo "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  ls rtl/*.sv
  echo "tests/unit/top_smoke_tb.sv"
} > $build/files.f

echo "run_top: building with Verilator"
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module top_smoke_tb --Mdir $build/obj_dir -o top_smoke_tb -f $build/files.f \
  > $build/verilator_build.log 2>&1 || { tail -30 $build/verilator_build.log; exit 1; }

# Run the directed checks and every generated case
tests=${*:-"directed workload early_pass final_fail missing tag_end config malformed full_scale backpressure fe_reset core_reset estimator_reset fe_pulse idle"}
failed=0
for test in $tests; do
  echo "run_top: $test"
  $build/obj_dir/top_smoke_tb +test=$test > $build/$test.log 2>&1 || true
  grep "top_smoke: \(FAIL\|PASS\)" $build/$test.log | head -20
  grep -q "top_smoke: PASS" $build/$test.log || failed=$((failed + 1))
done
echo "run_top: $failed of $(echo $tests | wc -w) runs failed"
[ $failed -eq 0 ]

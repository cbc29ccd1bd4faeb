#!/bin/sh
# Decoder unit test
set -e
cd "$(dirname "$0")/../.."
build=build/unit_dec
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p $build

echo "run_dec: writing vectors"
python3 tests/unit/dec_vectors.py $build/own
python3 tests/unit/dec_cases.py $build/model

# List the sources once for both simulators
cat > $build/files.f <<LIST
+define+FUNCTIONAL
$cells/sg13g2_udp.v
$cells/sg13g2_stdcell.v
$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v
rtl/pchd_icg.sv
rtl/pchd_sram_1p.sv
rtl/pchd_deint.sv
rtl/pchd_vit.sv
rtl/pchd_tb_fire.sv
tests/unit/dec_tb.sv
LIST

echo "run_dec: building with Verilator"
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module dec_tb --Mdir $build/obj_dir -o dec_tb -f $build/files.f > $build/verilator_build.log 2>&1 \
  || { tail -30 $build/verilator_build.log; exit 1; }
for set in own model; do
  echo "run_dec: running the $set vectors in Verilator"
  $build/obj_dir/dec_tb +vectors=$build/$set > $build/verilator_$set.log 2>&1 \
    || { grep -v "^dec_tb: [a-z_0-9]* *mask" $build/verilator_$set.log | tail -30; exit 1; }
  grep "dec_tb: [0-9]* cases\|PASS" $build/verilator_$set.log
done

# Run again in the four-state simulator that the make include names
if [ -z "$SIM_FOUR_STATE" ]; then
  echo "run_dec: four-state runs not done (SIM_FOUR_STATE is not set; make unit-dec sets it)"
  exit 0
fi
for set in own model; do
  echo "run_dec: running the $set vectors in the four-state simulator"
  $SIM_FOUR_STATE -f $build/files.f --top dec_tb +vectors=$build/$set > $build/four_state_$set.log 2>&1 \
    || { grep -v "^dec_tb: [a-z_0-9]* *mask" $build/four_state_$set.log | tail -30; exit 1; }
  grep "dec_tb: [0-9]* cases\|PASS" $build/four_state_$set.log
done

#!/bin/sh
# Equalizer unit test
set -e
cd "$(dirname "$0")/../.."
build=build/unit_eq
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
depths="${DEPTHS:-8 12 20}"
mkdir -p $build

echo "run_eq: writing channel vectors"
python3 tests/unit/eq_vectors.py $build/vectors
echo "run_eq: taking the bursts of the model's cases"
python3 tests/unit/eq_cases.py $build/cases

# List the sources once for both simulators
cat > $build/files.f <<LIST
+define+FUNCTIONAL
$cells/sg13g2_udp.v
$cells/sg13g2_stdcell.v
$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v
rtl/pchd_icg.sv
rtl/pchd_sram_2p.sv
rtl/pchd_chan_est.sv
rtl/pchd_bmu.sv
rtl/pchd_sova.sv
tests/unit/eq_tb.sv
LIST

for depth in $depths; do
  echo "run_eq: building with Verilator at depth $depth"
  verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -GDEPTH=$depth --top-module eq_tb --Mdir $build/obj_dir_$depth -o eq_tb -f $build/files.f \
    > $build/verilator_build_$depth.log 2>&1 || { tail -30 $build/verilator_build_$depth.log; exit 1; }
  for set in vectors cases; do
    echo "run_eq: running $set in Verilator at depth $depth"
    $build/obj_dir_$depth/eq_tb +verilator+error+limit+50 +vectors=$build/$set > $build/verilator_${set}_$depth.log
    grep -v "soft values checked" $build/verilator_${set}_$depth.log | grep "eq_tb:"
    grep -q "eq_tb: PASS" $build/verilator_${set}_$depth.log
  done
done

# Run again in the four-state simulator that the make include names
if [ -z "$SIM_FOUR_STATE" ]; then
  echo "run_eq: four-state runs not done (SIM_FOUR_STATE is not set; make unit-eq sets it)"
  exit 0
fi
echo "run_eq: running in the four-state simulator at depth 12"
root=$(pwd)
cd $build
sed -e "s|^rtl/|$root/rtl/|" -e "s|^tests/|$root/tests/|" files.f > files_here.f
for set in vectors cases; do
  $SIM_FOUR_STATE -f files_here.f --top eq_tb +vectors=$set > four_state_$set.log 2>&1 || { tail -30 four_state_$set.log; exit 1; }
  grep -v "soft values checked" four_state_$set.log | grep "eq_tb:"
  grep -q "eq_tb: PASS" four_state_$set.log
done

#!/bin/sh
# Unknown control outputs after reset
set -u
cd "$(dirname "$0")/.."

netlist=${1:-build/flow/place.v}
simulator=${FOUR_STATE_SIM:-tools/four_state.sh}
build=build/xprop/$(basename "$netlist" .v)
figures=${XPROP_FIGURES:-build/checks/xprop.txt}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
root=$(pwd)
mkdir -p "$build" "$(dirname "$figures")"
: > "$figures"
failed=0

if [ ! -f "$netlist" ]; then
  echo "xprop: no netlist $netlist"
  echo "xprop: FAIL"
  exit 1
fi

# List the kit's models and the bench once
cat > "$build/common.f" <<LIST
$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$root/tests/xprop/pchd_xprop_tb.sv
LIST
{ cat "$build/common.f"; ls "$root"/rtl/*.sv; } > "$build/rtl.f"
{ cat "$build/common.f"; realpath "$netlist"; } > "$build/netlist.f"

# Run the RTL and the netlist from unknown registers through reset, idle and one packet
for design in rtl netlist; do
  log=$build/$design.log
  echo "xprop: simulating the $design"
  (cd "$build" && "$root/$simulator" "$design.f" pchd_xprop_tb +words="$root/tests/cases/idle.words.hex") > "$log" 2>&1
  status=$?
  grep -E '^(xprop:|XPROP)' "$log"
  unknowns=$(sed -n 's/^xprop: [0-9]* samples, \([0-9]*\) with an unknown.*/\1/p' "$log")
  samples=$(sed -n 's/^xprop: \([0-9]*\) samples,.*/\1/p' "$log")
  echo "xprop_${design}_samples ${samples:-none}" >> "$figures"
  echo "xprop_${design}_unknown_samples ${unknowns:-none}" >> "$figures"
  if [ $status -ne 0 ] || ! grep -q '^XPROP PASS' "$log"; then
    echo "xprop: the $design failed, see $log"
    [ -n "$samples" ] || tail -20 "$log"
    failed=1
  fi
done

if [ $failed -ne 0 ]; then
  echo "xprop: FAIL"
  exit 1
fi
echo "xprop: PASS, no unknown on smp_ready, blk_valid or rf_ctrl after reset in the RTL or $netlist"

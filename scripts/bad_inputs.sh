#!/bin/sh
# Broken netlist copies for the verification scripts
set -eu
cd "$(dirname "$0")/.."

netlist=${1:-build/flow/place.v}
out=${2:-build/cases}
mkdir -p "$out"

# Tie chain 3's gated scan input low at its loads, the first flop or a hold buffer before it
perl -pe 's/\.(SCD|A)\(scan_in_gated_3\)/.$1(1\x27b0)/g' "$netlist" > "$out/scan_scd_tied.v"

# Tie the scan enable of the thousandth scan flop low, which leaves the chain's wiring intact
perl -0777 -pe '$n = 0; s/(sg13g2_sdfrbpq_1 [^;]*?\.SCE\()[^)]*\)/++$n == 1000 ? "${1}1\x27b0)" : $&/ge' "$netlist" > "$out/scan_sce_tied.v"

# Take the reset off the rf_ctrl[2] register
perl -0777 -pe 's/(\\u_result\.rf_ctrl\[2\]\S* +\([^;]*?\.RESET_B\()[^)]*\)/${1}1\x27b1)/' "$netlist" > "$out/rf_ctrl_no_reset.v"

# Hold the trunk gate and every unit's clock gate open
perl -0777 -pe 's/(sg13g2_slgcp_1 \\u_(\w+\.u_icg|trunk_icg)\.u_cell [^;]*?\.GATE\()[^)]*\)/${1}1\x27b1)/g' "$netlist" > "$out/unit_gates_open.v"

# Check that every edit found its target
for copy in scan_scd_tied scan_sce_tied rf_ctrl_no_reset unit_gates_open; do
  if cmp -s "$netlist" "$out/$copy.v"; then
    echo "bad_inputs: the edit for $copy changed nothing in $netlist"
    exit 1
  fi
  echo "bad_inputs: wrote $out/$copy.v"
done

#!/bin/sh
# Kit cell models from the Liberty
set -u
cd "$(dirname "$0")/.."

models=build/cells/sg13g2_stdcell.v
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
if [ -f "$models" ]; then
  exit 0
fi
mkdir -p build/cells

# Write a model of every cell with a function
# The clock gate is described by a state table, which is left out here, so the
# benches compile tests/scan/sg13g2_slgcp_1.sv beside these models.
echo "cell_models: writing $models from $(basename "$liberty")"
if ! yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $models.part" > build/cells/models.log 2>&1; then
  tail -10 build/cells/models.log
  echo "cell_models: FAIL"
  exit 1
fi
mv "$models.part" "$models"

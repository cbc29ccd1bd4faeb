#!/bin/sh
# Trunk gate enables that the bench must reject
set -u
cd "$(dirname "$0")/.."

out=${1:-build/checks/trunk_enable}
status=0

# Run the bench on a copy of the RTL whose trunk enable is replaced, and expect a message
# $1 is the copy's name, $2 the new enable, $3 the cases, $4 the message the bench must print
check() {
  name=$1
  enable=$2
  cases=$3
  message=$4
  copy=$out/$name
  rm -rf "$copy"
  mkdir -p "$copy/tests"
  cp -r rtl tb "$copy/"
  cp -r tests/cases "$copy/tests/"
  perl -0777 -i -pe "s/assign trunk_en = [^;]*;/assign trunk_en = $enable;/" "$copy/rtl/pchd.sv"
  if cmp -s rtl/pchd.sv "$copy/rtl/pchd.sv"; then
    echo "trunk_enable_bad: no trunk enable was found to replace"
    status=1
    return
  fi
  echo "trunk_enable_bad: $name, enable $enable"
  (cd "$copy" && BUILD_DIR=$(pwd)/build sh tb/run.sh $cases) > "$copy/run.log" 2>&1
  for case in $cases; do
    if grep -q '^BENCH PASS' "$copy/build/$case.log"; then
      echo "trunk_enable_bad: $case passed with $name"
      status=1
    elif ! grep -q "$message" "$copy/build/$case.log"; then
      echo "trunk_enable_bad: $case failed with $name, but not with: $message"
      status=1
    else
      echo "trunk_enable_bad: $case failed with $name as expected"
    fi
  done
}

# Open the trunk only for busy units and waiting bursts, as first planned
check busy_only "(|buf_full) | cfg_req | chan_est_req | bmu_req | sova_req | deint_req | vit_req | tb_fire_req | (|sbank_req) | tbmem_req | (|bbuf_req)" \
  "core_reset fe_reset" "smp_ready still low"

# Leave the result unit's request out, so that an rf_ctrl pulse waits for other traffic
check no_result "~rst_n | pkt_rd_req | cfg_req | chan_est_req | bmu_req | sova_req | deint_req | vit_req | tb_fire_req | seq_req | (|sbank_req) | tbmem_req | (|bbuf_req)" \
  "early_pass" "rf_ctrl\[1\] high for more than one cycle"

[ $status -eq 0 ] && echo "trunk_enable_bad: PASS" || echo "trunk_enable_bad: FAIL"
exit $status

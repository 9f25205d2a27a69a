#!/bin/bash
# Four-state reset check in Icarus: run.sh hcu_top|hcu_lane [iverilog options, e.g. -DLEAVE_X_INPUT]
set -uo pipefail
cd "$(dirname "$0")/../.."

level=${1:?usage: run.sh hcu_top|hcu_lane [iverilog options]}
shift
case $level in
  hcu_top) bench=reset_x_top_tb ;;
  hcu_lane) bench=reset_x_lane_tb ;;
  *) echo "RESET_X FAIL: unknown level $level"; exit 2 ;;
esac

out=build/checks/reset_x/$level${1:+_variant}
mkdir -p "$out"
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" designs/$level.json) || {
  echo "RESET_X FAIL $level: cannot read the file list of designs/$level.json"; exit 1; }

iverilog -g2012 -DFUNCTIONAL "$@" -s $bench -o "$out/$bench.vvp" \
  tests/models/sg13g2_slgcp_1.v \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  $files tests/reset_x/$bench.sv > "$out/build.log" 2>&1
status=$?

# Icarus widens the sensitivity of some always_comb blocks and says so with
# "sorry"; the result is the same, so those lines are counted, not shown.
widened=$(grep -c "sorry: constant selects in always_\* processes" "$out/build.log")
grep -v "sorry: constant selects in always_\* processes" "$out/build.log"
echo "iverilog: $widened warnings on widened always_comb sensitivity (see $out/build.log)"
if [ $status -ne 0 ]; then
  echo "RESET_X FAIL $level: iverilog stopped with status $status"
  exit 1
fi

timeout 600 vvp -n "$out/$bench.vvp" > "$out/run.log" 2>&1
status=$?
cat "$out/run.log"
if [ $status -ne 0 ]; then
  echo "RESET_X FAIL $level: vvp stopped with status $status"
  exit 1
fi
grep -q "^RESET_X PASS $level" "$out/run.log"

#!/bin/bash
# Scan shift through every chain of a level's stitched netlist.
# Usage: tests/scan_shift/run.sh hcu_lane|hcu_top [CHAIN_FILE]
set -euo pipefail
cd "$(dirname "$0")/../.."

level=${1:?give hcu_lane or hcu_top}
case "$level" in
  hcu_lane)
    netlists="build/pnr/hcu_lane/final.v"
    chain_count=5
    defines="" ;;
  hcu_top)
    # The top's netlist (TOP_NETLIST, by default release 1.0's) instantiates
    # the routed lane's
    netlists="${TOP_NETLIST:-build/pnr/hcu_top/final.v} build/pnr/hcu_lane/final.v"
    chain_count=8
    defines="+define+TOP_LEVEL" ;;
  *)
    echo "SCAN SHIFT FAIL: unknown level $level"; exit 1 ;;
esac
chains=${2:-build/pnr/$level/scan_chains.txt}
out=build/tests/scan_shift/$level
mkdir -p "$out"

for file in $netlists "$chains"; do
  [ -f "$file" ] || { echo "SCAN SHIFT FAIL: missing $file"; exit 1; }
done

# Chain lengths from the chain description
plusargs=$(awk -v count="$chain_count" '$1 == "chain" { printf "+length%d=%d ", $2, $5; found++ }
  END { if (found != count) exit 1 }' "$chains") || {
  echo "SCAN SHIFT FAIL: $chains does not describe $chain_count chains"; exit 1; }

# Cell models from the restricted Liberty. Yosys leaves out the clock gate,
# whose behaviour the project models itself.
yosys -q -p "read_liberty -ignore_miss_func build/cells/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
  write_verilog -noattr $out/cells.v" > "$out/cells.log" 2>&1 || {
  echo "SCAN SHIFT FAIL: cell models"; tail -5 "$out/cells.log"; exit 1; }

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 $defines \
  --top-module scan_shift_tb -Mdir "$out/obj" \
  "$out/cells.v" tests/models/sg13g2_slgcp_1.v tests/scan_shift/stubs.v \
  $netlists tests/scan_shift/scan_shift_tb.sv > "$out/build.log" 2>&1 || {
  echo "SCAN SHIFT FAIL: build"; tail -20 "$out/build.log"; exit 1; }

"$out/obj/Vscan_shift_tb" $plusargs | tee "$out/run.log"
grep -q "^SCAN SHIFT PASS" "$out/run.log"

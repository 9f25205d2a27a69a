#!/bin/bash
# Scan shift through every chain of a stitched lane netlist.
# Usage: tests/scan_shift/run.sh [NETLIST] [CHAIN_FILE]
set -euo pipefail
cd "$(dirname "$0")/../.."

netlist=${1:-build/pnr/hcu_lane/final.v}
chains=${2:-build/pnr/hcu_lane/scan_chains.txt}
out=build/tests/scan_shift
mkdir -p "$out"

for file in "$netlist" "$chains"; do
  [ -f "$file" ] || { echo "SCAN SHIFT FAIL: missing $file"; exit 1; }
done

# Chain lengths from the chain description
plusargs=$(awk '$1 == "chain" { printf "+length%d=%d ", $2, $5; count++ }
  END { if (count != 5) exit 1 }' "$chains") || {
  echo "SCAN SHIFT FAIL: $chains does not describe 5 chains"; exit 1; }

# Cell models from the restricted Liberty. Yosys leaves out the clock gate,
# whose behaviour the project models itself.
yosys -q -p "read_liberty -ignore_miss_func build/cells/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
  write_verilog -noattr $out/cells.v" > "$out/cells.log" 2>&1 || {
  echo "SCAN SHIFT FAIL: cell models"; tail -5 "$out/cells.log"; exit 1; }

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --top-module scan_shift_tb -Mdir "$out/obj" \
  "$out/cells.v" tests/models/sg13g2_slgcp_1.v tests/scan_shift/stubs.v \
  "$netlist" tests/scan_shift/scan_shift_tb.sv > "$out/build.log" 2>&1 || {
  echo "SCAN SHIFT FAIL: build"; tail -20 "$out/build.log"; exit 1; }

"$out/obj/Vscan_shift_tb" $plusargs | tee "$out/run.log"
grep -q "^SCAN SHIFT PASS" "$out/run.log"

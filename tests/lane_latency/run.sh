#!/bin/bash
# Builds and runs the lane latency test; extra arguments go to Verilator (for example -GLIMIT=20)
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/tests/lane_latency
mkdir -p "$out"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
files=$(python3 -c "import json; print(' '.join(json.load(open('designs/hcu_lane.json'))['files']))")

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --top-module lane_latency_tb -Mdir "$out/obj" "$@" \
  +define+FUNCTIONAL \
  tests/models/sg13g2_slgcp_1.v \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  $files tests/lane_latency/lane_latency_tb.sv > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }

"$out/obj/Vlane_latency_tb" | tee "$out/run.log"
grep -q "^LATENCY PASS" "$out/run.log"

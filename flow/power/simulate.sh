#!/bin/bash
# Workload run of a level's final netlist in Verilator, with the values dumped over the bench's window
# Usage: flow/power/simulate.sh hcu_lane|hcu_top OUT_DIR LANE_NETLIST [TOP_NETLIST]
set -uo pipefail
cd "$(dirname "$0")/../.."

level=${1:?give hcu_lane or hcu_top}
out=${2:?give the output folder}
lane_netlist=${3:?give the lane netlist}
top_netlist=${4:-}
mkdir -p "$out"

fail() {
  echo "POWER SIM FAIL $level: $*"
  exit 1
}

json_list() {
  python3 -c 'import json, sys
entry = json.load(open(sys.argv[1]))
for key in sys.argv[2:]:
    entry = entry[key]
print(" ".join(entry))' "$@"
}

# Sources
# The lane is simulated inside the top's RTL, where it stands as dut.u_lane0
# and the other three lanes: the lane's RTL is left out except for the
# packages and common blocks that the top's RTL needs. The top's netlist
# takes only the packages, which the bench imports.
case "$level" in
  hcu_lane)
    design_files=$(json_list designs/hcu_lane.json files) || fail "no file list in designs/hcu_lane.json"
    rtl=
    for file in $design_files; do
      grep -qE "^\s*module\s+hcu_lane\b" "$file" || rtl="$rtl $file"
    done
    bench=$(json_list designs/hcu_lane.json bench files) || fail "no bench files in designs/hcu_lane.json"
    netlists="$lane_netlist"
    scope=hcu_tb.dut.u_lane0 ;;
  hcu_top)
    [ -n "$top_netlist" ] || fail "no top netlist given"
    design_files=$(json_list designs/hcu_top.json files) || fail "no file list in designs/hcu_top.json"
    rtl=
    for file in $design_files; do
      ! grep -qE "^\s*package\s" "$file" || rtl="$rtl $file"
    done
    bench=$(json_list designs/hcu_top.json bench files) || fail "no bench files in designs/hcu_top.json"
    netlists="$top_netlist $lane_netlist"
    scope=hcu_tb.dut ;;
  *)
    fail "unknown level" ;;
esac

for file in $netlists tests/models/sg13g2_slgcp_1.v tests/cases/calib_vectors.hex build/cells/lib/sg13g2_stdcell_typ_1p20V_25C.lib; do
  [ -f "$file" ] || fail "missing $file"
done

# Cell models
# From the restricted Liberty, as in the scan shift test. The clock gate
# is not among them and takes the project's own model.
yosys -q -p "read_liberty -ignore_miss_func build/cells/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
  write_verilog -noattr $out/cells.v" > "$out/cells.log" 2>&1 || fail "cell models, see $out/cells.log"

# Build
# Only the level's instance is dumped. Names that begin with an underscore
# are most of a synthesized netlist's, and Verilator leaves them out of the
# dump unless told. The model is compiled without optimization, which takes
# a fraction of the compile time for a run of seconds.
cat > "$out/dump.vlt" <<VLT
\`verilator_config
tracing_off -scope "hcu_tb*"
tracing_on -scope "$scope*"
VLT
start=$(date +%s)
verilator --binary --timing --trace-vcd --trace-underscore -Wno-fatal -Wno-lint -Wno-style -j 4 \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --top-module hcu_tb -Mdir "$out/obj" "$out/dump.vlt" \
  "$out/cells.v" tests/models/sg13g2_slgcp_1.v tb/sram_models/*.v \
  $rtl $netlists $bench flow/power/window.sv > "$out/build.log" 2>&1 || {
  tail -20 "$out/build.log"; fail "Verilator build, see $out/build.log"; }
echo "build $(( $(date +%s) - start )) s"

# Workload
start=$(date +%s)
rm -f "$out/full.vcd"
timeout 7200 "$out/obj/Vhcu_tb" +test=workload +vcd="$out/full.vcd" > "$out/run.log" 2>&1
status=$?
echo "run $(( $(date +%s) - start )) s"
grep -E "^(BENCH|FIGURE|POWER WINDOW)" "$out/run.log"
[ $status -eq 0 ] || fail "the bench stopped with status $status, see $out/run.log"
grep -q "^BENCH PASS" "$out/run.log" || fail "the bench did not pass on the netlist, see $out/run.log"
grep -q "^POWER WINDOW CLOSE" "$out/run.log" || fail "the bench never closed its window, see $out/run.log"
[ -s "$out/full.vcd" ] || fail "no dump written"
echo "POWER SIM PASS $level"

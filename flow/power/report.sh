#!/bin/bash
# Power report of one level: workload run, window dump, OpenSTA at three corners, summary
# Usage: flow/power/report.sh hcu_lane|hcu_top (inputs from the environment, set by flow/power.mk)
set -uo pipefail
cd "$(dirname "$0")/../.."

level=${1:?give hcu_lane or hcu_top}
work=${POWER_WORK:-build/power/$level}
reports=${POWER_REPORTS:-build/reports/$level}
lane_netlist=${POWER_LANE_NETLIST:?}
lane_spef=${POWER_LANE_SPEF:?}
top_netlist=${POWER_TOP_NETLIST:-}
top_spef=${POWER_TOP_SPEF:-}
dump=${POWER_DUMP:-}
mkdir -p "$work" "$reports"
rm -f "$reports"/power_{slow,typ,fast}.rpt "$reports/power_summary.txt"

case "$level" in
  hcu_lane)
    inputs="$lane_netlist $lane_spef"
    instance=hcu_tb.dut.u_lane0 ;;
  hcu_top)
    inputs="$top_netlist $top_spef $lane_netlist $lane_spef"
    instance=hcu_tb.dut ;;
  *)
    echo "FAIL  power report $level: unknown level"; exit 1 ;;
esac
scope=${POWER_VCD_SCOPE:-${instance//./\/}}

failed=()
times=()
window=
summarize() {
  local joined
  joined=$(printf '%s, ' "${times[@]}")
  flow/power/summary.py "$level" "$reports" --window "$window" --times "${joined%, }" \
    "${failed[@]/#/--failed=}"
}

# Inputs
# Only final files are read, and none is built here
for file in $inputs; do
  [ -f "$file" ] || failed+=("missing $file, which this report does not build")
done
[ ${#failed[@]} -eq 0 ] || { summarize; exit 1; }

# Workload run and its window
if [ -z "$dump" ]; then
  start=$(date +%s)
  flow/power/simulate.sh "$level" "$work" "$lane_netlist" $top_netlist > "$work/simulate.log" 2>&1
  status=$?
  cat "$work/simulate.log"
  times+=("simulation $(( $(date +%s) - start )) s")
  if [ $status -ne 0 ]; then
    failed+=("the workload run failed, see $work/simulate.log")
    summarize; exit 1
  fi
  start=$(date +%s)
  dump=$work/window.vcd
  if ! python3 flow/power/window_vcd.py "$work/full.vcd" "$work/run.log" --scope "$instance" \
       --out "$dump" > "$work/window.log" 2>&1; then
    cat "$work/window.log"
    failed+=("the window dump failed, see $work/window.log")
    summarize; exit 1
  fi
  cat "$work/window.log"
  rm -f "$work/full.vcd"
  times+=("window dump $(( $(date +%s) - start )) s")
fi
window=$(sed -n 's/^window \([0-9.]*\) to \([0-9.]*\) ns.*/\1 to \2 ns/p' "$(dirname "$dump")/window.log" 2>/dev/null)

# OpenSTA
start=$(date +%s)
POWER_LEVEL=$level POWER_REPORTS=$reports POWER_WORK=$work POWER_VCD=$dump POWER_VCD_SCOPE=$scope \
  POWER_LANE_NETLIST=$lane_netlist POWER_LANE_SPEF=$lane_spef \
  POWER_TOP_NETLIST=$top_netlist POWER_TOP_SPEF=$top_spef \
  sta -no_init -no_splash -threads 4 -exit flow/power/power.tcl > "$work/sta.log" 2>&1
status=$?
times+=("OpenSTA $(( $(date +%s) - start )) s")
grep -E "^(FAIL|power report|read |Annotated)" "$work/sta.log"
reason=$(sed -n "s/^FAIL  power report $level: //p" "$work/sta.log" | head -1)
if [ -n "$reason" ]; then
  failed+=("$reason")
elif [ $status -ne 0 ] || ! grep -q "^power report $level:" "$work/sta.log"; then
  failed+=("OpenSTA stopped, see $work/sta.log")
fi

summarize

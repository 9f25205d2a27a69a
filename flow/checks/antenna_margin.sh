#!/usr/bin/env bash
# Antenna margin report under the stricter antenna deck (a report, not a check)
set -uo pipefail
if [ $# -lt 4 ] || [ $# -gt 5 ]; then
  echo "usage: antenna_margin.sh LEVEL GDS DEF WORK [FRACTION]" >&2; exit 2
fi
level=$1 gds=$(realpath -m "$2") def=$(realpath -m "$3") work=$(realpath -m "$4") fraction=${5:-0.25}
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
fail() { echo "FAIL  antenna margin $level: $*"; exit 1; }

[ -f "$deck_dir/antenna.drc" ] || fail "no kit antenna deck at $deck_dir/antenna.drc"
[ -f "$gds" ] || fail "no GDS at $gds"
[ -f "$def" ] || fail "no DEF at $def"
command -v klayout > /dev/null || fail "klayout not found"
[[ "$fraction" =~ ^0?\.[0-9]+$ ]] || fail "FRACTION $fraction is not a number between 0 and 1"
mkdir -p "$work" && rm -f "$work/margin.drc" "$work/antenna.lyrdb"

# The stricter deck as strict_antenna.sh derives it, and the limits of Ant.b
# and Ant.d scaled by FRACTION. Ant.a and Ant.c (poly and contact, which no
# diode can guard and whose markers carry no ratio) keep the kit's limits.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" \
    -e "s/^\(ant_[bd]_ratio = drc_rules\['Ant_[bd]'\]\.to_f\)/\1 * $fraction/" \
    "$deck_dir/antenna.drc" > "$work/margin.drc"
changed=$(diff "$deck_dir/antenna.drc" "$work/margin.drc" | grep -c '^>')
[ "$changed" -eq 6 ] || fail "the derivation changed $changed lines of the kit's deck, not 6"

start=$(date +%s)
klayout -b -r "$work/margin.drc" -rd input="$gds" -rd topcell="$level" -rd report="$work/antenna.lyrdb" -rd threads=4 \
  > "$work/deck.log" 2>&1 || fail "the deck stopped (exit $?), see $work/deck.log"
echo "antenna margin deck (limits x $fraction) on $gds: $(( $(date +%s) - start )) s"
# Lists the largest ratios at own gates and the marked gates that the antenna joins
# gave a diode. Besides a deck that can't run, it fails only where an own
# gate reaches the kit's limit.
"${PYTHON_EXE:-python3}" "$(dirname "$0")/antenna_margin.py" --level "$level" --gds "$gds" --def "$def" \
  --lef "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef" --fraction "$fraction" "$work/antenna.lyrdb"

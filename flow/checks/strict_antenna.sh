#!/usr/bin/env bash
# Own check: the stricter copy of the kit's antenna deck on a final GDS
set -uo pipefail
if [ $# -ne 4 ]; then
  echo "usage: strict_antenna.sh LEVEL GDS DEF WORK" >&2; exit 2
fi
level=$1 gds=$(realpath -m "$2") def=$(realpath -m "$3") work=$(realpath -m "$4")
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
fail() { echo "FAIL  strict antenna $level: $*"; exit 1; }

[ -f "$deck_dir/antenna.drc" ] || fail "no kit antenna deck at $deck_dir/antenna.drc"
[ -f "$gds" ] || fail "no GDS at $gds"
[ -f "$def" ] || fail "no DEF at $def"
command -v klayout > /dev/null || fail "klayout not found"
mkdir -p "$work" && rm -f "$work/strict.drc" "$work/antenna.lyrdb"

# Derived at run time from the installed kit's deck as 'signoff help closing'
# gives it, and never committed. A diffusion counts only at the layers that
# join it to the gate.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$work/strict.drc"
# The derivation changes four lines of the kit's deck: the diode flag, the
# ratio's inputs and its formula, and the deck's own folder. Any other count
# means the kit's deck is not the one the derivation was written for.
changed=$(diff "$deck_dir/antenna.drc" "$work/strict.drc" | grep -c '^>')
[ "$changed" -eq 4 ] || fail "the derivation changed $changed lines of the kit's deck, not 4"

start=$(date +%s)
klayout -b -r "$work/strict.drc" -rd input="$gds" -rd topcell="$level" -rd report="$work/antenna.lyrdb" -rd threads=4 \
  > "$work/deck.log" 2>&1 || fail "the deck stopped (exit $?), see $work/deck.log"
echo "strict antenna deck on $gds: $(( $(date +%s) - start )) s"
# A marker at a gate of the project's own logic fails. One inside a kit SRAM
# layout is listed with its ratio and place only.
"${PYTHON_EXE:-python3}" "$(dirname "$0")/strict_antenna.py" --level "$level" --gds "$gds" --def "$def" \
  --lef "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef" "$work/antenna.lyrdb"

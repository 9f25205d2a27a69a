#!/usr/bin/env bash
# Own check: the stricter copy of the kit's antenna deck on a final GDS
set -uo pipefail
if [ $# -lt 4 ]; then
  echo "usage: strict_antenna.sh NAME GDS DEF WORK [CELL=DEF ...]" >&2; exit 2
fi
name=$1 gds=$(realpath -m "$2") def=$(realpath -m "$3") work=$(realpath -m "$4")
shift 4
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
sram_ref=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
fail() { echo "FAIL  strict antenna $name: $*"; exit 1; }

[ -f "$deck_dir/antenna.drc" ] || fail "no kit antenna deck at $deck_dir/antenna.drc"
[ -d "$sram_ref/gds" ] || fail "no kit SRAM layouts at $sram_ref/gds"
[ -f "$gds" ] || fail "no GDS at $gds"
[ -f "$def" ] || fail "no DEF at $def"
# NAME only labels the run's lines. The top cell is the design that the DEF names.
top=$(awk '$1 == "DESIGN" { print $2; exit }' "$def")
[ -n "$top" ] || fail "no DESIGN line in $def"
cell_defs=()
for entry in "$@"; do
  [[ "$entry" == ?*=?* ]] || fail "$entry is not CELL=DEF"
  cell_def=$(realpath -m "${entry#*=}")
  [ -f "$cell_def" ] || fail "no DEF at $cell_def for cell ${entry%%=*}"
  cell_defs+=(--cell-def "${entry%%=*}=$cell_def")
done
command -v klayout > /dev/null || fail "klayout not found"
mkdir -p "$work" && rm -rf "$work/strict.drc" "$work/antenna.lyrdb" "$work/sram"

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
klayout -b -r "$work/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$work/antenna.lyrdb" -rd threads=4 \
  > "$work/deck.log" 2>&1 || fail "the deck stopped (exit $?), see $work/deck.log"
echo "strict antenna deck on $gds: $(( $(date +%s) - start )) s"

# A marker at a gate of the project's own logic fails. One inside a kit
# SRAM passes only if the same deck marks it on the SRAM master's own GDS,
# which the sorting runs once per master into $work/sram.
"${PYTHON_EXE:-python3}" "$(dirname "$0")/strict_antenna.py" --level "$name" --top "$top" --gds "$gds" --def "$def" "${cell_defs[@]}" \
  --lef "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef" --deck "$work/strict.drc" --sram-ref "$sram_ref" \
  --work "$work" "$work/antenna.lyrdb"

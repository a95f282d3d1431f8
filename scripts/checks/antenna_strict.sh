#!/usr/bin/env bash
# Stricter antenna check of one GDS: the kit's antenna deck, edited at run time so that a driver that joins a net
# only through a higher metal no longer protects the gates below it (the abstract of a hardened partition hides
# such nets from the router and from the kit's deck). The edited deck is written to the output folder only.
# Usage: antenna_strict.sh GDS TOPCELL OUTDIR THREADS
set -euo pipefail
gds=$1 topcell=$2 out=$3 threads=$4
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
mkdir -p "$out"
gds=$(realpath "$gds") out=$(realpath "$out")
rm -f "$out/antenna.lyrdb" "$out/antenna.rpt"
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$out/strict.drc"
# Each edit must have taken, or the deck would be the kit's own
grep -q '"d" => diode, var =>' "$out/strict.drc" || { echo "deck edit failed: diode variable"; exit 1; }
grep -q 'area(d) > 0.16 ? 0 : area(' "$out/strict.drc" || { echo "deck edit failed: diode area"; exit 1; }
grep -q "script_dir = '$deck_dir'" "$out/strict.drc" || { echo "deck edit failed: script folder"; exit 1; }
if grep -q 'area(d) > 0.16 ? 1 : 0' "$out/strict.drc"; then echo "deck edit failed: driver protection"; exit 1; fi
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$topcell" -rd report="$out/antenna.lyrdb" \
  -rd threads="$threads" > "$out/klayout.log" 2>&1
python3 "$(dirname "$0")/antenna_report.py" --label "$topcell $gds" --report "$out/antenna.rpt" "$out/antenna.lyrdb"

#!/usr/bin/env bash
# Antenna check of a layout's GDS with the kit's antenna deck, made strict:
# a diode or a driver counts for a net only from the metal layer that joins
# it to the gate, and every net is held to the ratio limits without diode
# (Ant.b for metal, Ant.d for vias). The kit's deck counts a diode that
# only a higher metal joins, and the sign-off command does not run this
# deck, so nets into the SRAMs can break the rule unseen by either.
#
#   scripts/antenna_strict.sh GDS ODB OUT_DIR [THREADS]
#
# The deck is generated into OUT_DIR from the installed kit's antenna.drc
# (three edits; the script stops if any of them no longer applies). The
# report lists each marked gate with the instance and pin at that place in
# ODB, and the check fails on any marker, on a klayout error, or on a
# missing or unreadable report.
set -euo pipefail
cd "$(dirname "$0")/.."
# klayout resolves a relative report path from the GDS's folder
gds=$(realpath -m "$1")
odb=$(realpath -m "$2")
out=$(realpath -m "$3")
threads=${4:-4}
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$gds" ] || { echo "ANTENNA FAIL: no GDS $gds"; exit 1; }
[ -f "$odb" ] || { echo "ANTENNA FAIL: no database $odb"; exit 1; }
[ -f "$deck_dir/antenna.drc" ] || { echo "ANTENNA FAIL: no kit deck $deck_dir/antenna.drc"; exit 1; }
mkdir -p "$out"
rm -f "$out/antenna.lyrdb" "$out/markers.txt" "$out/report.txt"

# the strict deck
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$out/strict.drc"
for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' "area(d) > 0.16 ? 0 : area(#{var})" "script_dir = '$deck_dir'"; do
    grep -qF "$edit" "$out/strict.drc" || { echo "ANTENNA FAIL: the kit's deck no longer takes the edit: $edit"; exit 1; }
done

klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell=tnr -rd report="$out/antenna.lyrdb" \
    -rd threads="$threads" > "$out/klayout.log" 2>&1 || { tail -5 "$out/klayout.log"; echo "ANTENNA FAIL: klayout stopped"; exit 1; }
if grep -q "ERROR" "$out/klayout.log" || [ ! -s "$out/antenna.lyrdb" ]; then
    grep -m 3 "ERROR" "$out/klayout.log"
    echo "ANTENNA FAIL: klayout reported an error or wrote no report"
    exit 1
fi
python3 scripts/antenna_markers.py "$out/antenna.lyrdb" > "$out/markers.txt"
openroad -no_init -exit -threads 1 <(cat <<TCL
read_db $odb
source scripts/antenna_where.tcl
antenna_where $out/markers.txt $out/places.txt
TCL
) > "$out/where.log" 2>&1 || { tail -5 "$out/where.log"; echo "ANTENNA FAIL: the markers could not be placed in $odb"; exit 1; }
python3 scripts/antenna_markers.py "$out/antenna.lyrdb" --places "$out/places.txt" | tee "$out/report.txt"

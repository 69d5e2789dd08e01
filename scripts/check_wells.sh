#!/usr/bin/env bash
# words: GDS, output folder
# The kit's n-well and n-buried-layer tables on the merged layout, SRAMs included, so that the
# wells of every SRAM keep their ties. Any marker, or a report that is missing, fails.
set -uo pipefail

gds=$(realpath "$1")
out=$2
deck=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py

rm -rf "$out"
mkdir -p "$out"
out=$(realpath "$out")
if [[ ! -s $gds ]]; then
    echo "check_wells: FAIL, no layout at $1"
    exit 1
fi

"${LAYOUT_PYTHON:-python3}" "$deck" --path="$gds" --topcell=vychegda_rpt --run_dir="$out/run" \
    --table=nwell --table=nbulay --mp=1 --no_density > "$out/run.log" 2>&1

reports=("$out"/run/*.lyrdb)
if [[ ! -f ${reports[0]} ]]; then
    echo "check_wells: FAIL, the deck wrote no report (see $out/run.log)"
    exit 1
fi

markers=0
for report in "${reports[@]}"; do
    count=$(grep -c '<item>' "$report")
    markers=$((markers + count))
    grep -o "<category>[^<]*</category>" "$report" | sort | uniq -c | sed 's/^/check_wells:   /'
done
echo "check_wells: $markers markers in the n-well and n-buried-layer tables"
[[ $markers -eq 0 ]]

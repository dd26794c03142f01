#!/bin/bash
# usage: compare.sh OLD_LAYOUT_DIR NEW_LAYOUT_DIR OUTPUT_DIR
# Each layout folder holds final.def and final.spef. PATH_FROM and PATH_TO pick the path (scan_en into bank 1's
# first macro by default), CHANGED_NETS a list of the nets that the change touched, THRESHOLD_PS the move that counts.
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
old=${1:?old layout folder}
new=${2:?new layout folder}
out=${3:?output folder}
from=${PATH_FROM:-scan_en}
to=${PATH_TO:-u_vrf.g_bank[1].u_bank.g_macro[0].u_sram.u_macro/ren_in}
sdc=${SDC:-$here/../../constraints/func.sdc}
threshold=${THRESHOLD_PS:-0.05}
changed=${CHANGED_NETS:-$new/9_1_cones_nets.txt}
[ -f "$changed" ] || changed=""

for layout in "$old" "$new"; do
    for file in final.def final.spef; do
        if [ ! -f "$layout/$file" ]; then echo "compare: $layout/$file is missing" >&2; exit 2; fi
    done
done
mkdir -p "$out/old" "$out/new"

# path and reference register in each layout
trace() {
    TRACE_DEF=$1/final.def TRACE_SPEF=$1/final.spef TRACE_SDC=$sdc TRACE_FROM=$from TRACE_TO=$to TRACE_OUT=$2 \
        PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7} openroad -no_splash -no_init -threads 2 -exit "$here/path.tcl" > "$2/log.txt" 2>&1
}
trace "$old" "$out/old" & old_job=$!
trace "$new" "$out/new" & new_job=$!
status=0
wait $old_job || status=1
wait $new_job || status=1
for side in old new; do
    if [ $status -ne 0 ] || grep -q "^Error" "$out/$side/log.txt" || ! grep -q "data arrival time" "$out/$side/path.txt"; then
        echo "compare: the timer found no path from $from to $to in the $side layout, see $out/$side/log.txt" >&2
        exit 2
    fi
done

# extraction and wires of the path's nets, then of their neighbours
nets=$(cat "$out/old/path.txt" "$out/new/path.txt" | awk '$2 == "(net)" { print $1 }' | sort -u | paste -sd,)
python3 "$here/spef_nets.py" "$old/final.spef" "$nets" > "$out/old/spef_nets.json" &
python3 "$here/spef_nets.py" "$new/final.spef" "$nets" > "$out/new/spef_nets.json" &
python3 "$here/def_nets.py" "$old/final.def" "$nets" > "$out/old/def_nets.json" &
python3 "$here/def_nets.py" "$new/final.def" "$nets" > "$out/new/def_nets.json" &
wait
neighbours=$(python3 -c '
import json, sys
names = set()
for side in sys.argv[1:]:
    for net in json.load(open(side)).values():
        names.update(net["coupling"])
print(",".join(sorted(names)))' "$out/old/spef_nets.json" "$out/new/spef_nets.json")
python3 "$here/def_nets.py" "$old/final.def" "$neighbours" > "$out/new/neighbours_old.json" &
python3 "$here/def_nets.py" "$new/final.def" "$neighbours" > "$out/new/neighbours_new.json" &
wait

python3 "$here/compare.py" "$out/old" "$out/new" "$(basename "$old")" "$(basename "$new")" "$threshold" "$changed" \
    | tee "$out/compare.txt"

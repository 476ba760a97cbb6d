#!/bin/sh
# flat timing and lane-alone port timing, one session per level, mode and corner, at most THREADS at once
set -e
lane=$1
slice=$2
out=$3
mkdir -p "$out/lane" "$out/flat"
for file in "$lane/layout/final.v" "$lane/parasitics/SS.spef" "$lane/parasitics/FF.spef" \
            "$slice/layout/final.v" "$slice/parasitics/SS.spef" "$slice/parasitics/FF.spef"; do
  [ -f "$file" ] || { echo "missing $file"; exit 1; }
done

for level in lane flat; do
  for mode in func shift; do
    for corner in ss ff; do
      echo "$level $mode $corner"
    done
  done
done | xargs -P "${THREADS:-4}" -L 1 sh -c '
  level=$0 mode=$1 corner=$2
  upper=$(echo "$corner" | tr a-z A-Z)
  LEVEL=$level MODE=$mode CORNER=$corner OUT='"$out"'/$level \
    LANE_NETLIST='"$lane"'/layout/final.v LANE_SPEF='"$lane"'/parasitics/$upper.spef \
    SLICE_NETLIST='"$slice"'/layout/final.v SLICE_SPEF='"$slice"'/parasitics/$upper.spef \
    sta -no_init -exit scripts/flat_timing.tcl > '"$out"'/$level/${mode}_${corner}.log 2>&1 \
    || { echo "$level $mode $corner failed, see '"$out"'/$level/${mode}_${corner}.log"; exit 255; }
  grep -q "^hold_tns_ps" '"$out"'/$level/${mode}_${corner}.txt \
    || { echo "$level $mode $corner wrote no summary"; exit 255; }
'

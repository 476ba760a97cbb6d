#!/bin/sh
# runs every bench entry of design.json (or of the lane's extra bench), as the sign-off tool does, and stops at
# the first failure
set -eu
binary=$1
bench=${2:-slice}
log=$(dirname "$binary")/last.log
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
if [ "$bench" = lane ]; then
  runs='import tomllib; [print(p) for b in tomllib.load(open("signoff/lane.toml", "rb"))["extra_bench"] for p in b["plusargs"]]'
else
  runs='import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]'
fi
python3 -c "$runs" |
while read -r plusargs; do
  start=$(date +%s)
  # shellcheck disable=SC2086
  $binary $plusargs +period_ns=$period > "$log" 2>&1 || true
  end=$(date +%s)
  verdict=$(grep -v "^- " "$log" | tail -n 1)
  printf '%-40s %-12s %4d s\n' "$plusargs" "$verdict" $((end - start))
  grep '^FIGURE' "$log" || true
  if [ "$verdict" != "BENCH PASS" ]; then
    tail -n 20 "$log"
    exit 1
  fi
done

#!/bin/sh
# runs every bench entry of design.json, as the sign-off tool does, and stops at the first failure
set -eu
binary=$1
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
python3 -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]' |
while read -r plusargs; do
  start=$(date +%s)
  # shellcheck disable=SC2086
  $binary $plusargs +period_ns=$period > build/sim/last.log 2>&1 || true
  end=$(date +%s)
  verdict=$(grep -v "^- " build/sim/last.log | tail -n 1)
  printf '%-40s %-12s %4d s\n' "$plusargs" "$verdict" $((end - start))
  grep '^FIGURE' build/sim/last.log || true
  if [ "$verdict" != "BENCH PASS" ]; then
    tail -n 20 build/sim/last.log
    exit 1
  fi
done

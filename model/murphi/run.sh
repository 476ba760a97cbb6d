#!/bin/sh
set -u

here=$(cd "$(dirname "$0")" && pwd)
work=${MURPHI_WORK:-$here/../../build/murphi}
threads=${THREADS:-2}
limit=${MURPHI_LIMIT:-300}
mkdir -p "$work" || exit 1

# build and run one model, leaving its exit code in $rc and its log in $log
check() {
  base=$work/$1
  log=$base.log
  sed "s/^  FAULT: 0;/  FAULT: $3;/" "$2" > "$base.m"
  rumur --quiet --threads "$threads" --deadlock-detection stuck --set-capacity "$4" \
    --output "$base.c" "$base.m" > "$base.rumur.log" 2>&1 || { rc=2; log=$base.rumur.log; return; }
  cc -O2 -mcx16 -o "$base" "$base.c" -lpthread > "$base.cc.log" 2>&1 || { rc=2; log=$base.cc.log; return; }
  timeout "$limit" "$base" > "$log" 2>&1
  rc=$?
}

summary() {
  sed -n 's/^[[:space:]]*\([0-9]* states\), [0-9]* rules fired in \([0-9]*s\)\./\1 in \2/p' "$log" | tail -n 1
}

first_error() {
  grep -m 1 -E "Assertion failed|invariant .* failed|liveness|^[[:space:]]*deadlock|not hit|error: " "$log" \
    | sed -e 's/^[[:space:]]*//' -e 's/Assertion failed: [^ ]*: /assertion: /'
}

status=0

if [ "${1:-}" != "--bad" ]; then
  for entry in dispatch:1000000000 copy:2000000000; do
    name=${entry%%:*}
    check "$name" "$here/$name.m" 0 "${entry#*:}"
    if [ "$rc" -eq 0 ] && grep -q "No error found" "$log"; then
      echo "$name: pass, $(summary)"
    elif [ "$rc" -eq 124 ]; then
      echo "$name: FAIL, did not finish in $limit s"
      status=1
    else
      echo "$name: FAIL, $(first_error) (log $log)"
      status=1
    fi
  done
  exit $status
fi

# seeded faults and the check that must report each
while IFS='|' read -r name fault expect; do
  check "${name}_fault$fault" "$here/$name.m" "$fault" 1000000000
  if [ "$rc" -eq 124 ]; then
    echo "$name fault $fault: FAIL, did not finish in $limit s"
    status=1
  elif [ "$rc" -ne 0 ] && grep -q -E "$expect" "$log"; then
    echo "$name fault $fault: found, $(first_error)"
  else
    echo "$name fault $fault: FAIL, not found as expected (log $log)"
    status=1
  fi
done <<EOF
dispatch|1|deadlock|liveness "every segment completes" failed
dispatch|2|stale line in flight
dispatch|3|record lost or repeated
dispatch|4|end markers out of order|younger segment left first|out of order within
dispatch|5|credit conservation|credit within bounds|credit above maximum
dispatch|6|stale or misordered line decoded
copy|1|differs from the byte at p - d|unwritten place
copy|2|differs from the byte at p - d|unwritten place
copy|3|differs from the byte at p - d|unwritten place
copy|4|differs from the byte at p - d|unwritten place
copy|5|waited longer than the limit
EOF
exit $status

#!/bin/bash
# -----------------------------------------------------------------------------
# run.sh  AFE pin order of a full and a short pin row
# -----------------------------------------------------------------------------

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

python3 "$here/generate.py" "$work"

passed=0
failed=0

# expect CASE STATUS PATTERN TEXT
expect() {
  python3 "$root/scripts/afe_pin_order.py" --def "$work/$1.def" --out "$work/$1.csv" >"$work/$1.log" 2>&1
  local status=$?
  if [ $status -eq "$2" ] && grep -q "$3" "$work/$1.log" "$work/$1.csv" 2>/dev/null; then
    passed=$((passed + 1))
    echo "$1: $4"
    grep '^FAIL' "$work/$1.log"
  else
    failed=$((failed + 1))
    echo "$1: exit $status without the expected result"
    tail -5 "$work/$1.log"
  fi
}

expect good 0 '^128,11,3789.120,Metal4$' "passes, the last pin at its place"
expect doubled 2 '^FAIL .*afe_data\[7\] has 2 shapes' "stops on a pin of two shapes"
expect missing 1 '^FAIL .*1547 afe_data pins, 1 missing (first \[773\])' "fails on the missing pin of electrode 64"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

#!/bin/bash
# -----------------------------------------------------------------------------
# run.sh  Flat timing of the tiny block, good and bad
# -----------------------------------------------------------------------------

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

python3 "$here/generate.py"
git -C "$root" diff --quiet -- "$here" 2>/dev/null \
  || echo "note: generated files differ from the committed ones"

flat() {
  local folder=$here/$1
  (cd "$root" && TOP_NETLIST=$folder/prx_top.v PART_NETLIST=$folder/prx_part.v \
    TOP_SPEF=$folder/prx_top.spef PART_SPEF=$folder/prx_part.spef SDC_FILE=$folder/block.sdc \
    REPORT=$work/$1.rpt ${STA:-sta} -no_splash -threads 4 -exit scripts/flat_timing.tcl) >"$work/$1.log" 2>&1
}

passed=0
failed=0

# expect CASE STATUS PATTERN TEXT
expect() {
  flat "$1"
  local status=$?
  if [ $status -eq "$2" ] && grep -q "$3" "$work/$1.log"; then
    passed=$((passed + 1))
    echo "$1: $4"
    grep '^FAIL' "$work/$1.log"
  else
    failed=$((failed + 1))
    echo "$1: exit $status without the expected result"
    tail -5 "$work/$1.log"
  fi
}

expect good 0 '^flat_timing: func_a slow, 0 failed' "passes"
expect no_spef 2 '^FAIL input: partition parasitics' "stops on the missing partition SPEF"
expect tight 1 '^FAIL func_a slow setup all' "fails on negative setup slack"
expect unclocked 2 '^FAIL report: setup paths holds no path' "stops on the empty path sections"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

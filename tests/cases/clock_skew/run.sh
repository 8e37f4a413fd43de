#!/bin/bash
# -----------------------------------------------------------------------------
# run.sh  Clock tree check of the tiny block, good, skewed, early and late
# -----------------------------------------------------------------------------

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

python3 "$here/generate.py"
git -C "$root" diff --quiet -- "$here" 2>/dev/null \
  || echo "note: generated files differ from the committed ones"

tree() {
  local folder=$here/$1
  (cd "$root" && TOP_NETLIST=$folder/prx_top.v PART_NETLIST=$folder/prx_part.v \
    TOP_SPEF=$folder/prx_top.spef PART_SPEF=$folder/prx_part.spef SDC_FILE=$folder/block.sdc \
    REPORT=$work/$1.rpt ${STA:-sta} -no_splash -threads 4 -exit scripts/clock_tree_check.tcl) >"$work/$1.log" 2>&1
}

passed=0
failed=0

# expect CASE STATUS PATTERN TEXT
expect() {
  tree "$1"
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

expect good 0 '^clock_tree_check: func_a slow, 13 sinks' "passes"
expect skewed 1 '^FAIL func_a slow core skew in u_part0' "fails on the skew inside each partition"
expect early 1 '^FAIL func_a slow core insertion [0-9.]* ns at least' "fails on sinks below the balance window"
expect late 1 '^FAIL func_a slow core insertion [0-9.]* ns at most' "fails on the insertion delay"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

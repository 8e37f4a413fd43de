#!/bin/bash
# -----------------------------------------------------------------------------
# run.sh  Reset check of the tiny block, quick, slow and unreset
# -----------------------------------------------------------------------------

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

python3 "$here/generate.py"
git -C "$root" diff --quiet -- "$here" 2>/dev/null \
  || echo "note: generated files differ from the committed ones"

reset() {
  local folder=$here/$1
  (cd "$root" && TOP_NETLIST=$folder/prx_top.v PART_NETLIST=$folder/prx_part.v \
    TOP_SPEF=$folder/prx_top.spef PART_SPEF=$folder/prx_part.spef SDC_FILE=$folder/block.sdc \
    REPORT=$work/$1.rpt ${STA:-sta} -no_splash -threads 4 -exit scripts/reset_check.tcl) >"$work/$1.log" 2>&1
}

passed=0
failed=0

# expect CASE STATUS PATTERN TEXT
expect() {
  reset "$1"
  local status=$?
  if [ $status -eq "$2" ] && grep -q "$3" "$work/$1.log"; then
    passed=$((passed + 1))
    echo "$1: $4"
    grep -E '^(PASS|FAIL)' "$work/$1.log"
  else
    failed=$((failed + 1))
    echo "$1: exit $status without the expected result"
    tail -5 "$work/$1.log"
  fi
}

expect good 0 '^reset_check: func_a slow, 2 outputs, 0 failed' "passes"
expect slow 1 '^FAIL func_a slow res_valid low [5-9]\.[0-9]* ns after core_rst_n falls' "fails on the late reset of res_valid"
expect unreset 1 '^FAIL func_a slow res_valid: no path from the fall of core_rst_n' "fails with no reset path to res_valid"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

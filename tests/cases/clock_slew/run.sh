#!/bin/bash
# -----------------------------------------------------------------------------
# run.sh  Clock slew check of the tiny block, good and bad
# -----------------------------------------------------------------------------

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

python3 "$here/generate.py"
git -C "$root" diff --quiet -- "$here" 2>/dev/null \
  || echo "note: generated files differ from the committed ones"

slew() {
  local folder=$here/$1
  (cd "$root" && TOP_NETLIST=$folder/prx_top.v PART_NETLIST=$folder/prx_part.v \
    TOP_SPEF=$folder/prx_top.spef PART_SPEF=$folder/prx_part.spef SDC_FILE=$folder/block.sdc \
    REPORT=$work/$1.rpt ${STA:-sta} -no_splash -threads 4 -exit scripts/clock_slew_check.tcl) >"$work/$1.log" 2>&1
}

passed=0
failed=0

# expect CASE STATUS PATTERN TEXT
expect() {
  slew "$1"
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

expect good 0 '^clock_slew_check: 26 pins, worst 0\.1' "passes"
expect weak_driver 1 '^FAIL func_a slow core: worst 0\.3[0-9]* ns at u_part0/weak_' "fails on the weakly driven leaf in each partition"
expect no_limit 2 '^FAIL input: no clock-path transition limit' "stops on the missing limit"
expect undriven 2 '^FAIL func_a slow: 1 clock network pins without a slew, first clk_a' "stops on the clock port without a driving cell"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

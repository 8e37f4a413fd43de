#!/bin/bash
# -----------------------------------------------------------------------------
# run.sh  Worst path report of the tiny block, good and bad
# -----------------------------------------------------------------------------

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

python3 "$here/generate.py" || exit 1
git -C "$root" diff --quiet -- "$here" 2>/dev/null \
  || echo "note: generated files differ from the committed ones"

# session CASE CORNER, flat, in func_a
session() {
  local folder=$here/$1
  (cd "$root" && LEVEL=flat MODE=func_a CORNER=$2 \
    TOP_NETLIST=$folder/prx_top.v PART_NETLIST=$folder/prx_part.v \
    TOP_SPEF=$folder/prx_top.spef PART_SPEF=$folder/prx_part.spef SDC_FILE=$folder/block.sdc \
    REPORT=$work/$1_func_a_$2.rpt ${STA:-sta} -no_splash -threads 4 -exit scripts/worst_paths.tcl) \
    >"$work/$1_$2.log" 2>&1
}

# summary NAME REPORT...
summary() {
  local name=$1
  shift
  (cd "$root" && LEVEL=flat SUMMARY=$work/$name.txt SESSION_REPORTS="$*" \
    ${STA:-sta} -no_splash -exit scripts/worst_paths.tcl) >"$work/$name.log" 2>&1
}

passed=0
failed=0

# expect LOG STATUS GOT PATTERN TEXT
expect() {
  if [ "$3" -eq "$2" ] && grep -q "$4" "$work/$1.log"; then
    passed=$((passed + 1))
    echo "$1: $5"
    grep '^FAIL' "$work/$1.log"
  else
    failed=$((failed + 1))
    echo "$1: exit $3 without the expected result"
    tail -5 "$work/$1.log"
  fi
}

session good slow
expect good_slow 0 $? '^PASS setup scan func_a slow' "reports a functional and a scan-data setup path"
session good fast
expect good_fast 0 $? '^PASS hold all func_a fast' "reports the worst hold path"
summary good "$work/good_func_a_slow.rpt" "$work/good_func_a_fast.rpt"
expect good 0 $? '^worst_paths: flat, 3 paths' "gathers the three paths"
session no_spef slow
expect no_spef_slow 2 $? '^FAIL input: partition parasitics' "stops on the missing partition SPEF"
session no_scan slow
expect no_scan_slow 1 $? '^FAIL flat func_a slow: no scan path' "fails on a block with no scan-data path"
summary missing "$work/good_func_a_slow.rpt" "$work/no_spef_func_a_slow.rpt" "$work/good_func_a_fast.rpt"
expect missing 1 $? '^FAIL session no_spef_func_a_slow wrote no report' "fails on the session that wrote no report"

if [ $failed -eq 0 ]; then
  sed -n '3,$p' "$work/good.txt"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

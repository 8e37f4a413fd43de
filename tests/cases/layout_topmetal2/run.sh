#!/bin/bash
# -----------------------------------------------------------------------------
# run.sh  Layout figures on good and bad tiny layouts
# -----------------------------------------------------------------------------

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

python3 "$here/generate.py"
git -C "$root" diff --quiet -- "$here" 2>/dev/null \
  || echo "note: generated files differ from the committed ones"

cell_lef=$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef

passed=0
failed=0

# expect NAME STATUS PATTERN TEXT LEVEL DEF GDS
expect() {
  python3 "$root/scripts/layout_figures.py" --level "$5" --placed "$here/$6" --final "$here/$6" \
    --gds "$here/$7" --lef "$cell_lef" --lef "$here/prx_part.lef" --report "$work/$1.rpt" >"$work/$1.log" 2>&1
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

expect good_top 0 '^layout_figures: prx_top, 4 checks, 0 failed' "passes" prx_top good_top.def good.gds
expect wide_channel 1 '^FAIL channel between u_part0 and u_part1 60.00 um' "fails on the 60 um channels" \
  prx_top wide_channel.def good.gds
expect topmetal2 1 '^FAIL 1 shapes on TopMetal2' "fails on the TopMetal2 rectangle" prx_top good_top.def topmetal2.gds
expect good_part 0 '^layout_figures: prx_part, 2 checks, 0 failed' "passes" prx_part good_part.def good.gds
expect sparse_part 1 '^FAIL prx_part starting utilization 30.00 %' "fails on 30 % utilization" \
  prx_part sparse_part.def good.gds

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

#!/bin/bash
# -----------------------------------------------------------------------------
# run.sh  Cell census on a good and three bad tiny partitions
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

# expect NAME STATUS PATTERN TEXT DEF NETLIST
expect() {
  python3 "$root/scripts/cell_census.py" --level prx_part --def "$here/$5" --netlist "$here/$6" \
    --lef "$cell_lef" --tsv "$work/$1.tsv" >"$work/$1.log" 2>&1
  local status=$?
  if [ $status -eq "$2" ] && grep -q "$3" "$work/$1.log"; then
    passed=$((passed + 1))
    echo "$1: $4"
  else
    failed=$((failed + 1))
    echo "$1: exit $status without the expected result"
    tail -5 "$work/$1.log"
  fi
}

expect good 0 '^cell_census: prx_part, 14 standard cells placed (285 um2), 3 hold cells' \
  "passes" good.def good.v
expect good_endpoints 0 '^scan data (SCD) *2 *2 *0 *1$' \
  "puts both chain-hop buffers on one scan data pin" good.def good.v
expect unknown_prefix 1 '^cell_census: unclassified gain9: prefix gain of sg13g2_buf_1 follows no rule' \
  "fails on the unknown prefix" unknown_prefix.def unknown_prefix.v
expect unknown_master 1 '^cell_census: unclassified _010_: master sg13g2_nand9_1 is in no LEF' \
  "fails on the master without LEF" unknown_master.def unknown_master.v
expect stale_netlist 2 '^cell_census: input: netlist .* does not match the DEF: 1 instances missing' \
  "fails on the netlist that lacks a cell" good.def stale.v
expect missing_def 2 '^cell_census: input: DEF .*absent.def: No such file' \
  "fails on the missing DEF" absent.def good.v

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

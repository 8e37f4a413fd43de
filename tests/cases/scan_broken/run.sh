#!/bin/bash
# -----------------------------------------------------------------------------
# run.sh  Scan shift check on a good and a broken tiny partition
# -----------------------------------------------------------------------------

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

python3 "$here/generate.py"
git -C "$root" diff --quiet -- "$here" 2>/dev/null \
  || echo "note: generated files differ from the committed ones"

check() {
  "$root/tests/scan/run_scan.sh" --level prx_part --part-netlist "$1" \
    --part-report "$here/chains.rpt" --out "$2" > "$2.log" 2>&1
}

passed=0
failed=0

if check "$here/good_part.v" "$work/good"; then
  passed=$((passed + 1))
  echo "good_part.v: passes"
else
  failed=$((failed + 1))
  echo "good_part.v: fails"
  grep -E 'chain|FAIL' "$work/good.log"
fi

check "$here/bad_part.v" "$work/bad"
status=$?
if [ $status -ne 0 ] \
   && grep -q '^prx_part chain 2: 4 cycles, 3 reported' "$work/bad.log" \
   && grep -q '^prx_part chain 5: broken, X or Z at scan_out' "$work/bad.log"; then
  passed=$((passed + 1))
  echo "bad_part.v: fails on the long and the stopped chain"
  grep -E 'chain [25]' "$work/bad.log"
else
  failed=$((failed + 1))
  echo "bad_part.v: exit $status without the expected failures"
  grep -E 'chain|FAIL' "$work/bad.log"
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

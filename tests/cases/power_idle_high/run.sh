#!/bin/bash
# -----------------------------------------------------------------------------
# run.sh  Idle ratio on a good and a high idle power report
# -----------------------------------------------------------------------------

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

python3 "$here/generate.py"
git -C "$root" diff --quiet -- "$here" 2>/dev/null \
  || echo "note: generated files differ from the committed ones"

check() {
  python3 "$root/tests/power/idle_ratio.py" --idle "$1" --workload "$here/workload.rpt" --limit 0.15 > "$2" 2>&1
}

passed=0
failed=0

if check "$here/idle_good.rpt" "$work/good.log"; then
  passed=$((passed + 1))
  echo "idle_good.rpt: passes ($(grep '^idle ratio' "$work/good.log"))"
else
  failed=$((failed + 1))
  echo "idle_good.rpt: fails"
  cat "$work/good.log"
fi

check "$here/idle_high.rpt" "$work/bad.log"
status=$?
if [ $status -eq 1 ] && grep -q '^idle ratio: 0\.19[0-9]* .*: FAIL' "$work/bad.log"; then
  passed=$((passed + 1))
  echo "idle_high.rpt: fails ($(grep '^idle ratio' "$work/bad.log"))"
else
  failed=$((failed + 1))
  echo "idle_high.rpt: exit $status without the expected failure"
  cat "$work/bad.log"
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

#!/bin/bash
# -----------------------------------------------------------------------------
# run.sh  Boundary slack comparison, good and bad reports
# -----------------------------------------------------------------------------

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

python3 "$here/generate.py" || exit 1
git -C "$root" diff --quiet -- "$here" 2>/dev/null \
  || echo "note: generated files differ from the committed ones"

passed=0
failed=0

# expect CASE STATUS PATTERN TEXT
expect() {
  python3 "$root/scripts/boundary_compare.py" --folder "$here/$1" --report "$work/$1.rpt" func_a_slow \
    >"$work/$1.log" 2>&1
  local status=$?
  if [ $status -eq "$2" ] && grep -q "$3" "$work/$1.log"; then
    passed=$((passed + 1))
    echo "$1: $4"
    grep -E '^FAIL|failed' "$work/$1.log"
  else
    failed=$((failed + 1))
    echo "$1: exit $status without the expected result"
    tail -n 5 "$work/$1.log"
  fi
}

expect good 0 '^boundary_compare: 1 runs compared' "passes"
expect missing_group 2 "the sessions list different rows, \[('bc', 'input')\]" "stops on the group missing from the flat report"
expect corner_mismatch 2 'the view session has corner slow, the flat one typ' "stops on sessions of different corners"
expect run_mismatch 2 'reports are of func_a typ, not of the run func_a_slow' "stops on reports of another corner than the run"
expect unparsed_row 2 'row not understood: ctl ' "stops on the row it cannot read"
expect failed_session 1 'a session failed its own verdict' "fails on a session that failed"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

#!/bin/bash
# -----------------------------------------------------------------------------
# run.sh  AFE fan-out walk on a good and a leaking partition
# -----------------------------------------------------------------------------

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

python3 "$here/generate.py"
git -C "$root" diff --quiet -- "$here"/good.def "$here"/bad.def 2>/dev/null \
  || echo "note: generated DEFs differ from the committed ones"

# The DEFs hold only the AFE cone and one chain, so every other group is left out
check() {
  (cd "$root" && QT_QPA_PLATFORM=offscreen CHECK_LEVEL=prx_part CHECK_DEF="$1" \
    CHECK_SKIP="utilization keepout macros pins chains layers supply" \
    openroad -exit -no_splash scripts/check_floorplan.tcl) >"$2" 2>&1
}

passed=0
failed=0

check "$here/good.def" "$work/good.log"
if [ $? -eq 0 ] && grep -q '^PASS afe: 4 afe_data inputs reach 4 scan D pins' "$work/good.log"; then
  passed=$((passed + 1))
  echo "good.def: passes"
else
  failed=$((failed + 1))
  echo "good.def: fails"
  grep -E '^(FAIL|PASS)' "$work/good.log"
fi

check "$here/bad.def" "$work/bad.log"
status=$?
if [ $status -eq 1 ] && grep -q '^FAIL afe: .* 1 other endpoints capture_1/SCD' "$work/bad.log"; then
  passed=$((passed + 1))
  echo "bad.def: fails on the scan data pin"
  grep '^FAIL' "$work/bad.log"
else
  failed=$((failed + 1))
  echo "bad.def: exit $status without the expected failure"
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

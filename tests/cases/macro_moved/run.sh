#!/bin/bash
# -----------------------------------------------------------------------------
# run.sh  Floorplan check on the good and the moved-macro partition
# -----------------------------------------------------------------------------

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

python3 "$here/generate.py"
git -C "$root" diff --quiet -- "$here"/good.def "$here"/bad.def 2>/dev/null \
  || echo "note: generated DEFs differ from the committed ones"

check() {
  (cd "$root" && QT_QPA_PLATFORM=offscreen CHECK_LEVEL=prx_part CHECK_DEF="$1" \
    CHECK_SKIP="utilization supply afe" openroad -exit -no_splash scripts/check_floorplan.tcl) >"$2" 2>&1
}

passed=0
failed=0

check "$here/good.def" "$work/good.log"
if [ $? -eq 0 ]; then
  passed=$((passed + 1))
  echo "good.def: passes"
else
  failed=$((failed + 1))
  echo "good.def: fails"
  grep '^FAIL' "$work/good.log"
fi

check "$here/bad.def" "$work/bad.log"
status=$?
if [ $status -eq 1 ] && grep -q '^FAIL macros: u_demod.u_acc_bank.u_macro clear of the pin window' "$work/bad.log"; then
  passed=$((passed + 1))
  echo "bad.def: fails on the moved acc bank"
  grep '^FAIL' "$work/bad.log"
else
  failed=$((failed + 1))
  echo "bad.def: exit $status without the expected failure"
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

#!/bin/bash
# -----------------------------------------------------------------------------
# run.sh  Four-state check on a good and an unreset tiny top
# -----------------------------------------------------------------------------

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

python3 "$here/generate.py"
git -C "$root" diff --quiet -- "$here" 2>/dev/null \
  || echo "note: generated files differ from the committed ones"

check() {
  "$root/tests/fourstate/run_fourstate.sh" --name "$(basename "$1")" --grade a147 --top-netlist "$1" \
    --seeds 1 --out "$2" > "$2.log" 2>&1
}

passed=0
failed=0

if check "$here/good_top.sv" "$work/good"; then
  passed=$((passed + 1))
  echo "good_top.sv: passes"
else
  failed=$((failed + 1))
  echo "good_top.sv: fails"
  cat "$work/good.log"
fi

check "$here/bad_top.sv" "$work/bad"
status=$?
if [ $status -ne 0 ] && grep -q 'ERROR .*: irq is x' "$work/bad.log"; then
  passed=$((passed + 1))
  echo "bad_top.sv: fails on the unknown irq"
  grep -m 1 'irq is x' "$work/bad.log"
else
  failed=$((failed + 1))
  echo "bad_top.sv: exit $status without the expected failure"
  cat "$work/bad.log"
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

#!/bin/bash
# -----------------------------------------------------------------------------
# run.sh  Power groups on good and bad tiny sign-off results
# -----------------------------------------------------------------------------

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

python3 "$here/generate.py"
git -C "$root" diff --quiet -- "$here" 2>/dev/null \
  || echo "note: generated files differ from the committed ones"

passed=0
failed=0

# expect NAME STATUS PATTERN TEXT FOLDER
expect() {
  python3 "$root/scripts/power_groups.py" --level prx_part --signoff "$here/$5" >"$work/$1.log" 2>&1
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

expect good 0 '^power_groups: prx_part, 5.018 mW, groups within' "passes" good
expect good_rare 0 '^u_core *2 *0.011 .* 1 *0.005$' "finds the flop that holds its value" good
expect good_writes 0 '^g_lane\[0\].u_lane.u_weight_bank.u_macro *0.836 *0.2500 *0.627 *12.5$' \
  "puts three quarters of the writes in the time without adaptation" good
expect mismatch 1 '^power_groups: recomputed clock 0.0020 mW against 0.0040' \
  "fails on the clock figure that the instances do not give" mismatch
expect no_activity 2 '^power_groups: input: activity .*activity.tcl: No such file' \
  "fails on the missing activity" no_activity

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

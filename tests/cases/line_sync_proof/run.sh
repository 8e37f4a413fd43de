#!/bin/bash
# -----------------------------------------------------------------------------
# run.sh  Line unit proof on a same copy and on broken ones
# -----------------------------------------------------------------------------

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
proof="$root/tests/proofs/line_sync_mutant/run_proof.py"

passed=0
failed=0
pass() { passed=$((passed + 1)); echo "$1"; }
fail() { failed=$((failed + 1)); echo "$1"; shift; cat "$@"; }

# An unchanged copy equals the unit in every cycle, taps included
python3 "$proof" --task status --depth 24 --timeout 600 --out "$work/same" > "$work/same.log" 2>&1
status=$?
if [[ $status -eq 0 ]] && grep -q '^status: PASS' "$work/same.log"; then
  pass "same copy: proved ($(grep -m 1 '^status:' "$work/same.log" | sed 's/ (log.*//'))"
else
  fail "same copy: exit $status without a proof" "$work/same.log"
fi

# A delay load that ends after step 14 changes busy and the taps. It needs
# about 33 cycles to show, so 12 cycles of base case leave it undecided.
short=(--replace "          if (step == 5'd15) begin" "          if (step == 5'd14) begin")

python3 "$proof" "${short[@]}" --task idle --depth 24 --timeout 600 --out "$work/short" > "$work/short.log" 2>&1
status=$?
if [[ $status -eq 1 ]] && grep -q '^FAIL idle: UNKNOWN' "$work/short.log"; then
  pass "load one step short, 24 steps: undecided, fails"
else
  fail "load one step short, 24 steps: exit $status without the undecided result" "$work/short.log"
fi

python3 "$proof" "${short[@]}" --task idle_free --depth 80 --timeout 900 --out "$work/short80" \
  > "$work/short80.log" 2>&1
status=$?
if [[ $status -eq 1 ]] && grep -q '^FAIL idle_free: FAIL.*out_busy.*failed at step' "$work/short80.log"; then
  pass "load one step short, 80 steps: fails ($(grep -m 1 '^FAIL idle_free:' "$work/short80.log" \
    | sed -e 's/^FAIL //' -e 's/ (log.*//'))"
else
  fail "load one step short, 80 steps: exit $status without a counterexample at busy" "$work/short80.log"
fi

# A substitution that matches nothing would prove the unit against itself
python3 "$proof" --replace "(step != 5'd1)" "1'b1" --task idle --out "$work/stale" > "$work/stale.log" 2>&1
status=$?
if [[ $status -eq 2 ]] && grep -q 'found 0 times' "$work/stale.log"; then
  pass "stale substitution: refused"
else
  fail "stale substitution: exit $status without a refusal" "$work/stale.log"
fi

# An undecided run is no pass
python3 "$proof" --replace "  assign tap_shift    = (mode == MODE_DELAYS) && (step != 5'd0);" \
  "  assign tap_shift    = (mode == MODE_DELAYS);" --task status --timeout 5 --out "$work/slow" \
  > "$work/slow.log" 2>&1
status=$?
if [[ $status -eq 1 ]] && grep -q '^FAIL status: TIMEOUT' "$work/slow.log"; then
  pass "5 s time-out: fails"
else
  fail "5 s time-out: exit $status without the time-out" "$work/slow.log"
fi

# Without the prover on the path
PATH=/usr/bin:/bin python3 "$proof" --task idle --out "$work/bare" > "$work/bare.log" 2>&1
status=$?
if [[ $status -eq 2 ]] && grep -q 'prover tools not found' "$work/bare.log"; then
  pass "no prover: refused ($(grep -m 1 'not found' "$work/bare.log" | sed 's/.*: prover/prover/'))"
else
  fail "no prover: exit $status without a refusal" "$work/bare.log"
fi

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]

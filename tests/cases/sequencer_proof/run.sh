#!/bin/bash
# -----------------------------------------------------------------------------
# run.sh  Sequencer proof on mutant 101, a same copy and broken ones
# -----------------------------------------------------------------------------

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
proof="$root/tests/proofs/sequencer_mutant/run_proof.py"

passed=0
failed=0
pass() { passed=$((passed + 1)); echo "$1"; }
fail() { failed=$((failed + 1)); echo "$1"; shift; cat "$@"; }

# Top mutant 101: the clear of a pending STOP acts in every state
mutant_101=(--replace "              stop_pending <= 1'b0;" ""
            --replace "      case (state)"
                      "      if (segment_done && (stop_pending || symbols_complete)) stop_pending <= 1'b0; case (state)")

python3 "$proof" "${mutant_101[@]}" --out "$work/m101" > "$work/m101.log" 2>&1
status=$?
if [[ $status -eq 0 ]] && grep -q '^outputs: PASS' "$work/m101.log"; then
  pass "mutant 101: proved ($(grep -m 1 '^outputs:' "$work/m101.log" | sed 's/ (log.*//'))"
else
  fail "mutant 101: exit $status without a proof" "$work/m101.log"
fi

# An unchanged copy
python3 "$proof" --out "$work/same" > "$work/same.log" 2>&1
status=$?
if [[ $status -eq 0 ]] && grep -q '^outputs: PASS' "$work/same.log"; then
  pass "same copy: proved"
else
  fail "same copy: exit $status without a proof" "$work/same.log"
fi

# STOP taken while idle keeps it pending into the next frame, which the
# acceptance of a second STOP shows at once
python3 "$proof" --replace "      if (command[CMD_STOP] && (state == S_LOAD || state == S_RUN)) begin" \
  "      if (command[CMD_STOP]) begin" --expect fail --assertion out_all --out "$work/idle_stop" \
  > "$work/idle_stop.log" 2>&1
status=$?
if [[ $status -eq 0 ]] && grep -q '^outputs: FAIL.*out_all.*failed at step' "$work/idle_stop.log"; then
  pass "STOP pending while idle: fails ($(grep -m 1 '^outputs:' "$work/idle_stop.log" | sed 's/ (log.*//'))"
else
  fail "STOP pending while idle: exit $status without a counterexample at the outputs" "$work/idle_stop.log"
fi

# The same mutant judged as a proof
python3 "$proof" --replace "      if (command[CMD_STOP] && (state == S_LOAD || state == S_RUN)) begin" \
  "      if (command[CMD_STOP]) begin" --out "$work/idle_stop_pass" > "$work/idle_stop_pass.log" 2>&1
status=$?
if [[ $status -eq 1 ]] && grep -q '^FAIL outputs: FAIL' "$work/idle_stop_pass.log"; then
  pass "STOP pending while idle, expected to pass: fails"
else
  fail "STOP pending while idle, expected to pass: exit $status" "$work/idle_stop_pass.log"
fi

# A substitution that matches nothing would prove the unit against itself
python3 "$proof" --replace "stop_pending <= 1'b1; // none" "" --out "$work/stale" > "$work/stale.log" 2>&1
status=$?
if [[ $status -eq 2 ]] && grep -q 'found 0 times' "$work/stale.log"; then
  pass "stale substitution: refused"
else
  fail "stale substitution: exit $status without a refusal" "$work/stale.log"
fi

# An undecided run is no pass
python3 "$proof" "${mutant_101[@]}" --depth 400 --timeout 1 --out "$work/slow" > "$work/slow.log" 2>&1
status=$?
if [[ $status -eq 1 ]] && grep -q '^FAIL outputs: TIMEOUT' "$work/slow.log"; then
  pass "1 s time-out: fails"
else
  fail "1 s time-out: exit $status without the time-out" "$work/slow.log"
fi

# Without the prover on the path
PATH=/usr/bin:/bin python3 "$proof" "${mutant_101[@]}" --out "$work/bare" > "$work/bare.log" 2>&1
status=$?
if [[ $status -eq 2 ]] && grep -q 'prover tools not found' "$work/bare.log"; then
  pass "no prover: refused"
else
  fail "no prover: exit $status without a refusal" "$work/bare.log"
fi

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]

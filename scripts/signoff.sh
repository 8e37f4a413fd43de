#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# signoff.sh  Full sign-off of every level and the project's own checks
# -----------------------------------------------------------------------------

set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/signoff_logs
results=$logs/results.txt
mkdir -p "$logs"
rm -f "$results" "$logs"/stream_*.txt

# The two speed grades are signed off side by side, each on about half of
# the cores. Timing checks run two sessions of four threads a stream.
cores=${SIGNOFF_CORES:-7}
jobs=${SIGNOFF_JOBS:-2}

step() {
  local name=$1
  shift
  local log=$logs/$name.log
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" > "$log" 2>&1; then
    echo "pass $name" >> "$results"
    echo "   pass ($((SECONDS - start)) s)"
  else
    echo "FAIL $name" >> "$results"
    echo "   FAIL ($((SECONDS - start)) s)"
  fi
  grep -E "^(PASS|FAIL|ERROR|OPEN|N/A) |^SIGNOFF|passed, [0-9]+ failed|^gds_xor|^lef_compare|^eco_layers" "$log" \
    | sed 's/^/   | /'
}

# A level's verdict counts as passed only when it is SIGNOFF PASS. OPEN is
# reported as a miss, since its items stand on the pending list.
signoff_level() {
  signoff run "$@" | tee /dev/stderr | grep -q "^SIGNOFF PASS"
}

# -----------------------------------------------------------------------------
# Layout: release 2.0's partition, ECO 2 on it, and ECO 4's top around it
# -----------------------------------------------------------------------------
step part_layout make route-part views-part
step eco2_layout make eco2-src eco2-synth eco2-part eco2-equiv eco2-xor-part
step eco4_layout make eco4

# -----------------------------------------------------------------------------
# Sign-off of release 2.3 at both grades, own checks and hand-off
# -----------------------------------------------------------------------------
# The top's run reads its partition's run at the same grade, so each grade
# is a stream of its own. Checks that read the sign-off parasitics follow
# the a133 stream, and the simulations, which read the layouts only, follow
# the a147 stream.
grade_a133() {
  step signoff_part signoff_level signoff/prx_part_eco4.toml -j "$cores" --out build/signoff/prx_part_eco4
  step signoff_top signoff_level signoff/prx_top_eco4.toml -j "$cores" --out build/signoff/prx_top_eco4
  step timing_checks make eco4-checks-timing SIGNOFF_JOBS="$jobs"
}

grade_a147() {
  step signoff_part_a147 signoff_level signoff/prx_part_eco4_a147.toml -j "$cores" \
    --out build/signoff/prx_part_eco4_a147
  step signoff_top_a147 signoff_level signoff/prx_top_eco4_a147.toml -j "$cores" \
    --out build/signoff/prx_top_eco4_a147
  # Every simulation runs even when one fails, so that each gives its figures
  step simulations make -k eco4-checks-sim
}

grade_a133 > "$logs/stream_a133.txt" 2>&1 &
a133_pid=$!
grade_a147 > "$logs/stream_a147.txt" 2>&1 &
a147_pid=$!
wait "$a133_pid" "$a147_pid"
cat "$logs/stream_a133.txt" "$logs/stream_a147.txt"

step layout_figures make eco4-checks-layout
step port_model make eco4-checks-port-model SIGNOFF_JOBS="$jobs"
step handoff make eco4-handoff

passed=$(grep -c '^pass ' "$results")
failed=$(grep -c '^FAIL ' "$results")
if [[ $failed -gt 0 ]]; then
  echo "failed steps: $(grep '^FAIL ' "$results" | cut -d' ' -f2 | tr '\n' ' ')"
fi
echo "signoff: $passed passed, $failed failed"
[[ $failed -eq 0 ]]

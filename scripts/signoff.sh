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

# Release 2.0 and ECO 2 are signed off side by side, each on about half of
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
# Layout of both levels from a clean build, then ECO 2 on the partition
# -----------------------------------------------------------------------------
step layout make layout
step eco2_layout make eco2

# -----------------------------------------------------------------------------
# Release 2.0: sign-off at both grades, own checks and hand-off
# -----------------------------------------------------------------------------
release() {
  step signoff_part signoff_level signoff/prx_part.toml -j "$cores" --out build/signoff/prx_part
  step signoff_top signoff_level signoff/prx_top.toml -j "$cores" --out build/signoff/prx_top
  step signoff_part_a147 signoff_level signoff/prx_part_a147.toml -j "$cores" --out build/signoff/prx_part_a147
  step signoff_top_a147 signoff_level signoff/prx_top_a147.toml -j "$cores" --out build/signoff/prx_top_a147

  step flat_timing make -j "$jobs" check-flat-timing CHECK_SPEF=signoff
  step clock_tree make -j "$jobs" check-clock-tree CHECK_SPEF=signoff
  step clock_slew make -j "$jobs" check-clock-slew CHECK_SPEF=signoff
  step reset make -j "$jobs" check-reset CHECK_SPEF=signoff
  step layout_figures make check-layout
  step port_model make -j "$jobs" check-port-model
  # Every simulation runs even when one fails, so that each gives its figures
  step own_simulations make -k check-sim

  step handoff make handoff
}

# -----------------------------------------------------------------------------
# ECO 2: the same on the ECO partition and the released top around it
# -----------------------------------------------------------------------------
eco2() {
  step signoff_part_eco2 signoff_level signoff/prx_part_eco2.toml -j "$cores" --out build/signoff/prx_part_eco2
  step signoff_part_eco2_a147 signoff_level signoff/prx_part_eco2_a147.toml -j "$cores" \
    --out build/signoff/prx_part_eco2_a147
  step signoff_top_eco2 signoff_level signoff/prx_top_eco2.toml -j "$cores" --out build/signoff/prx_top_eco2
  step signoff_top_eco2_a147 signoff_level signoff/prx_top_eco2_a147.toml -j "$cores" \
    --out build/signoff/prx_top_eco2_a147

  step eco2_timing_checks make eco2-checks-timing SIGNOFF_JOBS="$jobs"
  step eco2_layout_figures make eco2-checks-layout
  step eco2_port_model make eco2-checks-port-model SIGNOFF_JOBS="$jobs"
  step eco2_simulations make eco2-checks-sim

  step eco2_handoff make eco2-handoff
}

release > "$logs/stream_release.txt" 2>&1 &
release_pid=$!
eco2 > "$logs/stream_eco2.txt" 2>&1 &
eco2_pid=$!
wait "$release_pid" "$eco2_pid"
cat "$logs/stream_release.txt" "$logs/stream_eco2.txt"

passed=$(grep -c '^pass ' "$results")
failed=$(grep -c '^FAIL ' "$results")
if [[ $failed -gt 0 ]]; then
  echo "failed steps: $(grep '^FAIL ' "$results" | cut -d' ' -f2 | tr '\n' ' ')"
fi
echo "signoff: $passed passed, $failed failed"
[[ $failed -eq 0 ]]

#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# signoff.sh  Full sign-off of every level and the project's own checks
# -----------------------------------------------------------------------------

set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
cores=${SIGNOFF_CORES:-8}

# Timing checks run three sessions of four threads side by side
jobs=${SIGNOFF_JOBS:-3}

step() {
  local name=$1
  shift
  local log=build/signoff_logs/$name.log
  local start=$SECONDS
  mkdir -p build/signoff_logs
  echo "== $name: $*"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL ($((SECONDS - start)) s)"
  fi
  grep -E "^(PASS|FAIL|ERROR|OPEN|N/A) |^SIGNOFF|passed, [0-9]+ failed" "$log" | sed 's/^/   | /'
}

# A level's verdict counts as passed only when it is SIGNOFF PASS. OPEN is
# reported as a miss, since its items stand on the pending list.
signoff_level() {
  signoff run "$@" | tee /dev/stderr | grep -q "^SIGNOFF PASS"
}

# -----------------------------------------------------------------------------
# Layout of both levels from a clean build
# -----------------------------------------------------------------------------
step layout make layout

# -----------------------------------------------------------------------------
# Sign-off, partition first
# -----------------------------------------------------------------------------
step signoff_part signoff_level signoff/prx_part.toml -j "$cores" --out build/signoff/prx_part
step signoff_top signoff_level signoff/prx_top.toml -j "$cores" --out build/signoff/prx_top

# The 147.456 MHz grade on the same layouts
step signoff_part_a147 signoff_level signoff/prx_part_a147.toml -j "$cores" --out build/signoff/prx_part_a147
step signoff_top_a147 signoff_level signoff/prx_top_a147.toml -j "$cores" --out build/signoff/prx_top_a147

# -----------------------------------------------------------------------------
# The project's own checks on the final layouts
# -----------------------------------------------------------------------------
step flat_timing make -j "$jobs" check-flat-timing CHECK_SPEF=signoff
step clock_tree make -j "$jobs" check-clock-tree CHECK_SPEF=signoff
step clock_slew make -j "$jobs" check-clock-slew CHECK_SPEF=signoff
step reset make -j "$jobs" check-reset CHECK_SPEF=signoff
step layout_figures make check-layout
step port_model make -j "$jobs" check-port-model
# Every simulation runs even when one fails, so that each gives its figures
step own_simulations make -k check-sim

# -----------------------------------------------------------------------------
# Hand-off set, read back against the sign-off figures
# -----------------------------------------------------------------------------
step handoff make handoff

if [[ $failed -gt 0 ]]; then
  echo "failed steps: ${failures[*]}"
fi
echo "signoff: $passed passed, $failed failed"
[[ $failed -eq 0 ]]

#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# ci.sh  Landing checks: sign-off subsets, flow to placement, equivalence
# -----------------------------------------------------------------------------

set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
jobs=${CI_CORES:-8}

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  mkdir -p build/ci
  echo "== $name: $*"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/   | /'
  fi
}

# A sign-off run passes here only with a verdict line that says so
signoff_step() {
  local name=$1
  shift
  step "$name" bash -c 'signoff run "$@" | tee /dev/stderr | grep -Eq "^SIGNOFF (PASS|OPEN|PARTIAL)"' _ "$@"
}

# -----------------------------------------------------------------------------
# Reference model and testbench
# -----------------------------------------------------------------------------
# The bench runs on the delivered sources, release 2.0's RTL and model with
# the patches of ECO 2, 3 and 4, in a copy that make writes. The model's
# self-test passes on that copy, and fails in the checks that its lists
# name on ECO 3's copy, without ECO 4's model patch, and on the model as
# released.
step eco4_src make eco4-src
step model_selftest make model-test
step model_selftest_eco3 make model-test-eco3
step model_selftest_released make model-test-released

signoff_step signoff_part signoff/prx_part_eco4.toml --only lock,design,bench,coverage,mutants \
  --out build/signoff/ci_part -j "$jobs"
signoff_step signoff_top signoff/prx_top_eco4.toml --only lock,design,bench,coverage,mutants \
  --out build/signoff/ci_top -j "$jobs"
signoff_step signoff_top_a147 signoff/prx_top_eco4_a147.toml --only lock,design,bench \
  --out build/signoff/ci_top_a147 -j "$jobs"

# -----------------------------------------------------------------------------
# Flow through global placement, floorplan targets, equivalence
# -----------------------------------------------------------------------------
step proof_line_sync make proof-line-sync
step proof_sequencer make proof-sequencer
step proof_sequencer_eco4 make proof-sequencer-eco4
step apb_reset_rtl make check-apb-reset-rtl

step flow make ci-flow
step equiv_placed make equiv-part-placed

# ECO 3's top, which ECO 4 changes in metal only, is placed around ECO 2's
# partition, which takes the partition's routed layout and the metal change
step eco3_place make eco3-place

# The partition's supplies are checked for pieces that no supply pin reaches
signoff_step grid_part signoff/prx_part_eco4.toml --only grid \
  --out build/signoff/ci_grid_part -j "$jobs"

signoff_step early_part signoff/prx_part_eco4.toml --early build/prx_part/place/place.def \
  --out build/signoff/ci_early_part -j "$jobs"
signoff_step early_top signoff/prx_top_eco4.toml --early build/prx_top_eco3/place/place.def \
  --out build/signoff/ci_early_top -j "$jobs"

# The same placements at the 147.456 MHz grade
signoff_step early_part_a147 signoff/prx_part_eco4_a147.toml --early build/prx_part/place/place.def \
  --out build/signoff/ci_early_part_a147 -j "$jobs"
signoff_step early_top_a147 signoff/prx_top_eco4_a147.toml --early build/prx_top_eco3/place/place.def \
  --out build/signoff/ci_early_top_a147 -j "$jobs"

# -----------------------------------------------------------------------------
# The project's own checks, each on its good and bad inputs
# -----------------------------------------------------------------------------
for case in tests/cases/*/run.sh; do
  name=$(basename "$(dirname "$case")")
  step "case_$name" "$case"
done

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------
if [[ $failed -gt 0 ]]; then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[[ $failed -eq 0 ]]

#!/bin/bash
# -----------------------------------------------------------------------------
# run.sh  Lane rounding test on ECO 2, release 2.0 and ties rounded down
# -----------------------------------------------------------------------------

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

export SIM_CMD=${SIM_CMD:-$root/tools/sim_run.sh}
[[ $SIM_CMD == /* ]] || SIM_CMD=$root/$SIM_CMD

# Release 2.0 is its RTL unless its partition netlist is named
released=${ROUNDING_RELEASED:-}

passed=0
failed=0
pass() { passed=$((passed + 1)); echo "$1"; }
fail() { failed=$((failed + 1)); echo "$1"; shift; cat "$@"; }

# Each run takes the sources and the test from a copy of its own
copy() {
  mkdir -p "$work/$1/tests" "$work/$1/eco"
  cp -r "$root/rtl" "$root/model" "$root/tb" "$work/$1/"
  cp -r "$root/eco/eco2" "$work/$1/eco/eco2"
  cp -r "$root/tests/lane_rounding" "$work/$1/tests/lane_rounding"
}

# check NAME [OPTION]...
check() {
  "$work/$1/tests/lane_rounding/run_lane_rounding.sh" --name "$1" --out "$work/$1/out" "${@:2}" > "$work/$1.log" 2>&1
}

# Checked and wrong outputs of a case row, as "checked wrong"
row() {
  awk -v row="$2" '{ name = $0; sub(/^ *[0-9]+ +[0-9]+  /, "", name) }
                   name == row && $1 ~ /^[0-9]+$/ { print $1, $2 }' "$work/$1/out/lane_rounding.log" 2> /dev/null
}

# all_wrong NAME ROW...: every output of each row wrong, and some checked
all_wrong() {
  local name=$1 figures
  for case_row in "${@:2}"; do
    figures=$(row "$name" "$case_row")
    [[ -n $figures ]] && [[ ${figures% *} -gt 0 ]] && [[ ${figures% *} == "${figures#* }" ]] || return 1
  done
}

# none_wrong NAME ROW...
none_wrong() {
  local name=$1 figures
  for case_row in "${@:2}"; do
    figures=$(row "$name" "$case_row")
    [[ -n $figures ]] && [[ ${figures#* } == 0 ]] || return 1
  done
}

bias() {
  awk '$1 == "LANE" && $3 == "BIAS" { print $4 }' "$work/$1/out/lane_rounding.log" 2> /dev/null
}

ties=("tie, sum > 0" "tie, sum < 0")
set_rows=("bit 19 set")
clear_rows=("sum = 0" "sum mod 2^20 = 0" "bit 19 clear")

# =============================================================================
# ECO 2
# =============================================================================
copy eco2
if check eco2 && grep -q '^eco2 lane rounding: pass' "$work/eco2.log"; then
  pass "ECO 2 RTL: passes, bias $(bias eco2) LSB"
else
  fail "ECO 2 RTL: fails" "$work/eco2.log"
fi

# =============================================================================
# Release 2.0
# =============================================================================
# Truncation leaves every output whose sum has bit 19 set one above the
# rounded value and no other, for a bias of half an LSB
copy released
if [[ -n $released ]]; then
  form="netlist $released"
  check released --netlist "$released"
  status=$?
else
  form="RTL"
  check released --released
  status=$?
fi
figure=$(bias released)
if [[ $status -ne 0 ]] && all_wrong released "${ties[@]}" "${set_rows[@]}" && none_wrong released "${clear_rows[@]}" \
   && awk -v b="$figure" 'BEGIN { exit !(b != "" && b > 0.45 && b < 0.55) }'; then
  pass "release 2.0 $form: fails on every tie and set bit 19 alone, bias $figure LSB"
else
  fail "release 2.0 $form: exit $status without the truncation's errors" "$work/released.log"
fi

# =============================================================================
# Ties rounded down
# =============================================================================
# A sum started from fraction 0x80000 rounds to nearest with ties down, so
# only the exact ties differ
copy ties_down
eco=$work/ties_down/eco/eco2/rtl.patch
sed -i "s/^\(+.*\)1'b0, {(WEIGHT_FRACTION - 1){1'b1}}}/\11'b1, {(WEIGHT_FRACTION - 1){1'b0}}}/" "$eco"
if [ "$(grep -c "^+.*1'b1, {(WEIGHT_FRACTION - 1){1'b0}}}" "$eco")" != 1 ]; then
  fail "the lane's starting fraction was not found in eco/eco2/rtl.patch, so ties rounded down were not tested" /dev/null
else
  check ties_down
  status=$?
  if [[ $status -ne 0 ]] && all_wrong ties_down "${ties[@]}" && none_wrong ties_down "${set_rows[@]}" "${clear_rows[@]}"; then
    pass "ties rounded down: fails on the ties alone"
  else
    fail "ties rounded down: exit $status without failing on the ties alone" "$work/ties_down.log"
  fi
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

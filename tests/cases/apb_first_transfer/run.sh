#!/bin/bash
# -----------------------------------------------------------------------------
# run.sh  First APB transfer after presetn on fixed and faulty RTL
# -----------------------------------------------------------------------------

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

export SIM_CMD=${SIM_CMD:-$root/tools/sim_run.sh}
[[ $SIM_CMD == /* ]] || SIM_CMD=$root/$SIM_CMD

passed=0
failed=0
pass() { passed=$((passed + 1)); echo "$1"; }
fail() { failed=$((failed + 1)); echo "$1"; shift; cat "$@"; }

# Each run takes the RTL and the test from a copy of its own
copy() {
  mkdir -p "$work/$1/tests"
  cp -r "$root/rtl" "$work/$1/rtl"
  cp -r "$root/tests/apb_reset" "$work/$1/tests/apb_reset"
}

# check NAME [OPTION]...
check() {
  "$work/$1/tests/apb_reset/run_apb_reset.sh" --name "$1" --out "$work/$1/out" "${@:2}" > "$work/$1.log" 2>&1
}

bench_log() {
  echo "$work/$1/out/apb_reset.log"
}

errors() {
  grep -c '^ERROR' "$(bench_log "$1")"
}

# Error lines of a run matching a pattern, with their phase and the
# register or transfer they name: 'phase register', one a line
named() {
  grep -E "^ERROR at [0-9.]+ ns: phase [0-9.]+ ns, .*$2" "$(bench_log "$1")" \
    | sed -E 's/^ERROR at [0-9.]+ ns: phase ([0-9.]+) ns, ([^ :]+).*/\1 \2/'
}

# Phases whose setup edge is the first after the release, which meets
# PREADY low in the RTL, from the summary of a passing run
early_phases() {
  sed -nE 's/^phase ([0-9.]+) ns: [0-9]+ first transfers on edge 1 .*/\1/p' "$(bench_log "$1")" | sort -n | tr '\n' ' ' | sed 's/ $//'
}

refused_registers=32

# =============================================================================
# Fixed RTL
# =============================================================================
copy fixed
if check fixed && grep -q '^fixed first transfer after presetn: pass' "$work/fixed.log"; then
  pass "fixed RTL: passes, $(grep -m 1 '^first transfers:' "$(bench_log fixed)" | sed 's/^first transfers: //; s/ at / first transfers at /')"
else
  fail "fixed RTL: fails" "$work/fixed.log"
fi
early=$(early_phases fixed)
transfers=$(sed -n 's/^first transfers: \([0-9]*\) .*/\1/p' "$(bench_log fixed)")
if [[ -z $early || -z $transfers ]]; then
  fail "fixed RTL: no phase summaries, so the faulty forms cannot be judged" /dev/null
fi

# A faulty form that loses PSLVERR in the wait state must fail on every
# refused first write at every phase whose setup edge meets PREADY low,
# and at no other
# refusals NAME
refusals() {
  local lost
  lost=$(named "$1" 'refused write: pslverr 0 at completion, expected 1')
  [[ $(awk '{ print $2 }' <<< "$lost" | sort -u | wc -l) -eq $refused_registers ]] \
    && [[ $(awk '{ print $1 }' <<< "$lost" | sort -un | tr '\n' ' ' | sed 's/ $//') == "$early" ]] \
    && [[ $(wc -l <<< "$lost") -eq $((refused_registers * $(wc -w <<< "$early"))) ]]
}

# =============================================================================
# Released RTL
# =============================================================================
# Release 1.3 with ECO 1 is the RTL of today without the DR-18 fix. Its
# refused write away from the reset must still pass, so that the failure
# is the first transfers' own.
stored='FRAME after the refused write reads 0x00ff0404, expected 0x00ff0408'
copy released
if ! patch -s -p1 -N -d "$work/released" < "$here/released.patch" > "$work/patch.log" 2>&1; then
  fail "released.patch does not apply to rtl/top/prx_apb.sv, so the released RTL was not tested" "$work/patch.log"
else
  check released
  status=$?
  if [ $status -ne 0 ] && refusals released && [[ $(named released "$stored" | wc -l) -eq $(wc -w <<< "$early") ]] \
     && ! grep -q 'ERROR.*ordinary refused write' "$(bench_log released)"; then
    pass "released RTL: fails on the first transfers alone, each of the $refused_registers refused writes at the phases $early"
    grep -m 2 -F -e 'FRAME refused write: pslverr 0' -e "$stored" "$(bench_log released)"
  else
    fail "released RTL: exit $status without the expected errors" "$work/released.log"
  fi

  # A master whose setup phase comes one edge late, as the testbench's,
  # sees no fault, and the test must report that it missed the edge
  cp -r "$work/released" "$work/late"
  rm -rf "$work/late/out"
  check late --late-setup
  status=$?
  missed=$(grep -cE 'edge [12] after presetn rose saw no setup phase' "$(bench_log late)")
  if [ $status -ne 0 ] && [[ $missed -eq $transfers && $(errors late) -eq $transfers ]]; then
    pass "released RTL, setup one edge late: fails on the missed edge alone, $missed of $transfers transfers"
  else
    fail "released RTL, setup one edge late: exit $status with $missed missed edges in $(errors late) errors, not $transfers" \
      "$work/late.log"
  fi
fi

# =============================================================================
# PREADY held low
# =============================================================================
copy stuck
top=$work/stuck/rtl/top/prx_top.sv
sed -i -e 's/^\( *\.pready *\)(pready),/\1(),/' -e "s/^endmodule/  assign pready = 1'b0;\n\nendmodule/" "$top"
if ! grep -q "assign pready = 1'b0;" "$top" || grep -q '(pready)' "$top"; then
  fail "the pready port of prx_top.sv was not found, so the time-out was not tested" /dev/null
else
  check stuck
  status=$?
  if [ $status -ne 0 ] && grep -q 'time-out: no pready in 16 wait states at 0x004' "$work/stuck.log"; then
    pass "PREADY held low: fails on the time-out"
    grep -m 1 'time-out' "$work/stuck.log"
  else
    fail "PREADY held low: exit $status without the time-out" "$work/stuck.log"
  fi
fi

# =============================================================================
# Mutant 107
# =============================================================================
# The sign-off's control mutant 107 inverts '!pready' in the registering
# of read data and refusal, which the bench does not kill
copy mutant
unit=$work/mutant/rtl/top/prx_apb.sv
line='    if (setup || (access && !pready)) begin'
if [ "$(grep -cxF "$line" "$unit")" != 1 ]; then
  fail "the registering condition occurs $(grep -cxF "$line" "$unit") times in prx_apb.sv, so mutant 107 was not tested" /dev/null
else
  awk -v line="$line" '$0 == line { print "    if (setup || (access && pready)) begin"; next } { print }' \
    "$root/rtl/top/prx_apb.sv" > "$unit"
  check mutant
  status=$?
  if [ $status -ne 0 ] && refusals mutant; then
    pass "mutant 107: fails on each of the $refused_registers refused writes at the phases $early"
  else
    fail "mutant 107: exit $status without the refused writes' errors" "$work/mutant.log"
  fi
fi

# =============================================================================
# One synchronizer stage
# =============================================================================
# The presetn synchronizer releases the registers one edge early, so the
# setup edge finds PREADY high and no transfer waits
copy single
unit=$work/single/rtl/common/prx_reset_sync.sv
line='  assign rst_out_n = stage2 || (test_mode && rst_in_n);'
if [ "$(grep -cxF "$line" "$unit")" != 1 ]; then
  fail "the synchronizer output occurs $(grep -cxF "$line" "$unit") times in prx_reset_sync.sv, so one stage was not tested" /dev/null
else
  sed -i 's/^  assign rst_out_n = stage2 ||/  assign rst_out_n = stage1 ||/' "$unit"
  check single
  status=$?
  waits=$(named single ': 0 wait states, expected 1$')
  due=$((transfers / $(grep -c '^phase [0-9.]* ns: [0-9]* first' "$(bench_log fixed)") * $(wc -w <<< "$early")))
  if [ $status -ne 0 ] && [[ $(wc -l <<< "$waits") -eq $due && $(errors single) -eq $due ]] \
     && [[ $(awk '{ print $1 }' <<< "$waits" | sort -un | tr '\n' ' ' | sed 's/ $//') == "$early" ]]; then
    pass "one synchronizer stage: fails on the wait states alone, $due first transfers at the phases $early"
  else
    fail "one synchronizer stage: exit $status with $(errors single) errors, not $due on the wait states" "$work/single.log"
  fi
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

#!/bin/bash
# -----------------------------------------------------------------------------
# run.sh  First APB transfer after presetn on fixed and released RTL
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

errors() {
  grep -c "^$1 *ERROR" "$work/$1.log"
}

pslverr='refused write: pslverr 0 at completion, expected 1'
stored='FRAME after the refused write reads 0x00ff0404, expected 0x00ff0408'
missed='the first pclk edge after presetn rose saw no setup phase'

# =============================================================================
# Fixed RTL
# =============================================================================
copy fixed
if check fixed && grep -q '^fixed first transfer after presetn: pass' "$work/fixed.log"; then
  pass "fixed RTL: passes"
else
  fail "fixed RTL: fails" "$work/fixed.log"
fi

# =============================================================================
# Released RTL
# =============================================================================
# Release 1.3 with ECO 1 is the RTL of today without the DR-18 fix. Its
# refused write away from the reset must still pass, so that the failure
# is the first transfer's own.
copy released
if ! patch -s -p1 -N -d "$work/released" < "$here/released.patch" > "$work/patch.log" 2>&1; then
  fail "released.patch does not apply to rtl/top/prx_apb.sv, so the released RTL was not tested" "$work/patch.log"
else
  check released
  status=$?
  if [ $status -ne 0 ] && grep -qF "$pslverr" "$work/released.log" && grep -qF "$stored" "$work/released.log" \
     && ! grep -q 'ERROR.*ordinary refused write' "$work/released.log"; then
    pass "released RTL: fails on the first transfer alone, which completes without pslverr and is stored"
    grep -F -e "$pslverr" -e "$stored" "$work/released.log"
  else
    fail "released RTL: exit $status without the expected errors" "$work/released.log"
  fi

  # A master whose setup phase comes one edge late, as the testbench's,
  # sees no fault, and the test must report that it missed the edge
  cp -r "$work/released" "$work/late"
  rm -rf "$work/late/out"
  check late --late-setup
  status=$?
  if [ $status -ne 0 ] && [ "$(grep -cF "$missed" "$work/late.log")" -eq 3 ] && [ "$(errors late)" -eq 3 ]; then
    pass "released RTL, setup one edge late: fails on the missed edge alone, 3 of 3 transfers"
  else
    fail "released RTL, setup one edge late: exit $status without exactly the 3 missed edges" "$work/late.log"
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
  if [ $status -ne 0 ] && grep -qF "$pslverr" "$work/mutant.log"; then
    pass "mutant 107: fails on the refused write"
  else
    fail "mutant 107: exit $status without the refused write's error" "$work/mutant.log"
  fi
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

#!/bin/bash
# -----------------------------------------------------------------------------
# run.sh  Synchronizer list and timing-check judgement on tiny netlists
# -----------------------------------------------------------------------------

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cells=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
scope=prx_sync_checks_tb.dut

python3 "$here/generate.py"
git -C "$root" diff --quiet -- "$here" 2>/dev/null \
  || echo "note: generated files differ from the committed ones"

passed=0
failed=0
pass() { passed=$((passed + 1)); echo "$1"; }
fail() { failed=$((failed + 1)); echo "$1"; shift; cat "$@"; }

# =============================================================================
# List
# =============================================================================
stages() {
  python3 "$root/tests/sync_stages.py" --level prx_top --top-netlist "$1" --part-netlist "$here/part.v" \
    --scope "$scope" --out "$2" > "$2.log" 2>&1
}

if stages "$here/good_top.v" "$work/list.tsv" && [[ $(tail -n +2 "$work/list.tsv" | wc -l) -eq 24 ]]; then
  pass "good_top.v: 24 first stages listed"
else
  fail "good_top.v: no list of 24" "$work/list.tsv.log"
fi

stages "$here/bad_top.v" "$work/bad.tsv"
status=$?
if [[ $status -ne 0 ]] && grep -q 'first stage u_line_sync.u_line_sync.stage1 .*found none' "$work/bad.tsv.log"; then
  pass "bad_top.v: refused ($(sed 's/.*: first stage/first stage/' "$work/bad.tsv.log"))"
else
  fail "bad_top.v: exit $status without the missing synchronizer named" "$work/bad.tsv.log"
fi

# A synchronizer added to the RTL without a row of the specification
cp -r "$root/rtl" "$work/rtl"
sed -i 's/^  prx_sync u_line_sync (/  prx_sync u_line_spare (\n    .clk   (clk),\n    .rst_n (rst_n),\n    .d     (line_sync),\n    .q     ()\n  );\n\n&/' \
  "$work/rtl/top/prx_line_sync.sv"
python3 "$root/tests/sync_stages.py" --level prx_top --top-netlist "$here/good_top.v" --part-netlist "$here/part.v" \
  --scope "$scope" --rtl "$work/rtl" --out "$work/spare.tsv" > "$work/spare.log" 2>&1
status=$?
if [[ $status -ne 0 ]] && grep -q 'without a row: u_line_sync.u_line_spare' "$work/spare.log"; then
  pass "RTL with an extra synchronizer: refused ($(sed 's/.*: prx_top: //' "$work/spare.log"))"
else
  fail "RTL with an extra synchronizer: exit $status without it named" "$work/spare.log"
fi

# =============================================================================
# Judgement
# =============================================================================
printf '%s\n' "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" "$here/part.v" "$here/good_top.v" \
  "$here/prx_sync_checks_tb.sv" > "$work/files.f"

python3 "$root/tests/switch/sdf_cut.py" "$here/top.sdf" "$work/top.sdf" --drop-checks "$work/list.tsv" \
  --scope "$scope" --dropped "$work/cut_top.txt" > /dev/null
whole=(--sdf "$scope=$here/top.sdf")
cut=(--sdf "$scope=$work/top.sdf")
cuts=("$work/cut_top.txt")
for part in 0 1 2 3; do
  python3 "$root/tests/switch/sdf_cut.py" "$here/part.sdf" "$work/part$part.sdf" --drop-checks "$work/list.tsv" \
    --scope "$scope.u_part$part" --dropped "$work/cut_part$part.txt" > /dev/null
  whole+=(--sdf "$scope.u_part$part=$here/part.sdf")
  cut+=(--sdf "$scope.u_part$part=$work/part$part.sdf")
  cuts+=("$work/cut_part$part.txt")
done

# judged NAME whole|cut [PLUSARG]
judged() {
  local name=$1
  local words=("${whole[@]}")
  local dropped=()
  if [[ $2 == cut ]]; then
    words=("${cut[@]}")
    dropped=(--dropped "${cuts[@]}")
  fi
  "$root/tools/sim_run.sh" --sdf-value max "${words[@]}" --timing-report "$work/$name.tsv" "$work/files.f" \
    prx_sync_checks_tb ${3:+"$3"} > "$work/$name.log" 2>&1 && grep -q '^BENCH DONE' "$work/$name.log" || return 2
  python3 "$root/tests/switch/judge_checks.py" "$work/$name.tsv" --list "$work/list.tsv" "${dropped[@]}" \
    --events "$work/$name.log" > "$work/$name.judge" 2>&1
}

judged whole whole
status=$?
if [[ $status -eq 1 ]] && grep -q '48 reported, 48 on listed first stages, 0 remaining' "$work/whole.judge"; then
  pass "whole SDF: fails on the 48 violations of the first stages"
else
  fail "whole SDF: exit $status without the 48 violations of the first stages" "$work/whole.judge"
fi

judged cut cut
status=$?
if [[ $status -eq 0 ]] && grep -q 'cut from the SDF on 24 of 24' "$work/cut.judge" \
   && grep -q '0 reported, 0 on listed first stages, 0 remaining' "$work/cut.judge"; then
  pass "cut SDF: passes, the first stages' violations are gone"
else
  fail "cut SDF: exit $status with violations left" "$work/cut.judge"
fi

judged other cut +other_fails
status=$?
if [[ $status -eq 1 ]] && grep -q '1 reported, 0 on listed first stages, 1 remaining' "$work/other.judge" \
   && grep -q 'setup .*u_apb.status_ack\$_DFF_PN0_' "$work/other.judge"; then
  pass "cut SDF, unlisted flop late: fails ($(grep -m 1 'ns  setup' "$work/other.judge" | sed 's/^ *//'))"
else
  fail "cut SDF, unlisted flop late: exit $status without its violation" "$work/other.judge"
fi

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]

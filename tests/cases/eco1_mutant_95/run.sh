#!/bin/bash
# -----------------------------------------------------------------------------
# run.sh  linelock run on the ECO 1 RTL and on mutant 95
# -----------------------------------------------------------------------------

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

export SIM_CMD=${SIM_CMD:-tools/sim_run.sh}

# The patched copy, made again if a patch changed
eco1_dir=${ECO1_DIR:-build/eco1}
if ! make --no-print-directory -C "$root" eco1-src ECO1_DIR="$eco1_dir" > "$work/src.log" 2>&1; then
  echo "no patched sources, so nothing was checked"
  cat "$work/src.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# Mutant 95 of the top, in a copy of the patched RTL: the taps also shift at
# step 0 of a line-locked delay load. The line must match exactly once.
line="  assign tap_shift    = (mode == MODE_DELAYS) && (step != 5'd0);"
mutant="  assign tap_shift    = (mode == MODE_DELAYS);"
eco_rtl=$(cd "$root" && cd "$eco1_dir/src/rtl" && pwd)
cp -r "$eco_rtl" "$work/rtl"
unit=$work/rtl/top/prx_line_sync.sv
found=$(grep -cxF "$line" "$unit")
if [ "$found" != 1 ]; then
  echo "mutant 95: the tap_shift line occurs $found times in prx_line_sync.sv, so nothing was checked"
  echo "0 passed, 1 failed"
  exit 1
fi
awk -v line="$line" -v mutant="$mutant" '$0 == line { print mutant; next } { print }' \
  "$eco_rtl/top/prx_line_sync.sv" > "$unit"

check() {
  "$root/eco/eco1_bench.sh" --src "$eco1_dir/src" --test linelock --out "$work/$1" "${@:2}" > "$work/$1.log" 2>&1
}

passed=0
failed=0

if check eco && grep -q '^linelock *pass' "$work/eco.log"; then
  passed=$((passed + 1))
  echo "ECO 1 RTL: passes"
else
  failed=$((failed + 1))
  echo "ECO 1 RTL: fails"
  cat "$work/eco.log"
fi

# Every read of a delay of 1 is an error, counted here by load
check mutant --rtl "$work/rtl"
status=$?
loads=$(grep -E '^ERROR .*TAP_DELAY\[[0-9]+\] reads 1 in delay load' "$work/mutant/linelock.log" 2> /dev/null \
        | sed 's/.* in delay load \([0-9]*\),.*/\1/' | sort -u | wc -l)
if [ $status -ne 0 ] && grep -q '^BENCH FAIL' "$work/mutant/linelock.log" && [ "$loads" -gt 0 ]; then
  passed=$((passed + 1))
  echo "mutant 95: fails (a delay of 1 read in $loads loads, first: $(grep -m 1 -o 'TAP_DELAY\[[0-9]*\] reads 1 in delay load [0-9]*' "$work/mutant/linelock.log"))"
else
  failed=$((failed + 1))
  echo "mutant 95: exit $status without a delay of 1 read"
  cat "$work/mutant.log"
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

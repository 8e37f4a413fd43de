#!/bin/bash
# -----------------------------------------------------------------------------
# run.sh  REFUSED steps on the ECO 1 and the released RTL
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

# The commands run holds the REFUSED steps after its own
check() {
  "$root/eco/eco1_bench.sh" --src "$eco1_dir/src" --test commands --out "$work/$1" "${@:2}" > "$work/$1.log" 2>&1
}

passed=0
failed=0

if check eco && grep -q '^commands *pass' "$work/eco.log" && grep -q '^refused cases' "$work/eco/commands.log"; then
  passed=$((passed + 1))
  echo "ECO 1 RTL: passes ($(grep -m 1 'refused cases' "$work/eco/commands.log"))"
else
  failed=$((failed + 1))
  echo "ECO 1 RTL: fails"
  cat "$work/eco.log"
fi

# The released RTL has no REFUSED bit. The steps of commands itself pass
# there, so the first error comes from the first refusal, at irq or at the
# read of IRQ_STATUS after it.
check released --rtl rtl
status=$?
log=$work/released/commands.log
first=$(grep -m 1 '^ERROR' "$log" 2> /dev/null)
missed='APB: 0x008 CTRL 0x3 reads 0x00000000, expected 0x00000002'
if [ $status -ne 0 ] && grep -q '^BENCH FAIL' "$log" && grep -qF "$missed" "$log" \
   && [[ $first == *"$missed"* || $first == *'irq 0 with IRQ_ENABLE 0x2 and REFUSED 1'* ]]; then
  passed=$((passed + 1))
  echo "released RTL: fails (${first#ERROR *: }; $missed)"
else
  failed=$((failed + 1))
  echo "released RTL: exit $status without the expected first error"
  cat "$work/released.log"
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

#!/bin/bash
# -----------------------------------------------------------------------------
# run.sh  Switch simulation against stated core_clk_out phases
# -----------------------------------------------------------------------------

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Newest layout netlists
newest() {
  local level=$1
  for netlist in final/$level.v eco/eco.v route/route.v clock/clock.v place/place.v; do
    if [ -f "$root/build/$level/$netlist" ]; then
      echo "$root/build/$level/$netlist"
      return
    fi
  done
}
part_netlist=${SIM_PART_NETLIST:-$(newest prx_part)}
top_netlist=${SIM_TOP_NETLIST:-$(newest prx_top)}
if [ ! -f "$part_netlist" ] || [ ! -f "$top_netlist" ]; then
  echo "no layout netlists, so nothing was checked"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "netlists: $part_netlist $top_netlist"

# Matched mux delays and no other delay, so that every phase at the port is
# the half period of clk_a, 3.756 ns
cat > "$work/mux.sdf" <<'SDF'
(DELAYFILE
 (SDFVERSION "3.0")
 (DESIGN "prx_top")
 (DIVIDER .)
 (TIMESCALE 1ns)
 (CELL
  (CELLTYPE "sg13g2_nand2_1")
  (INSTANCE u_clock_entry\.u_mux\.u_merge)
  (DELAY
   (ABSOLUTE
    (IOPATH A Y (0.050::0.050) (0.050::0.050))
    (IOPATH B Y (0.050::0.050) (0.050::0.050))
   )
  )
 )
)
SDF

check() {
  "$root/tests/switch/run_netlist.sh" --corner slow --grade a133 --part-netlist "$part_netlist" \
    --top-netlist "$top_netlist" --top-sdf "$work/mux.sdf" --plusargs +rounds=1 \
    --port-phases "$2" --out "$work/$1" > "$work/$1.log" 2>&1
}

passed=0
failed=0

# Stated figures under the phases pass
if check good "3.75 3.75"; then
  passed=$((passed + 1))
  echo "3.75 / 3.75 ns stated: passes ($(grep -m 1 '^  core_clk_out' "$work/good.log" | sed 's/^ *//'))"
else
  failed=$((failed + 1))
  echo "3.75 / 3.75 ns stated: fails"
  cat "$work/good.log"
fi

# A high figure over the phases fails in the script, since the bench's
# own limit is the lower figure and passes
check high "3.76 3.70"
status=$?
if [ $status -ne 0 ] && grep -q 'bench pass.*core_clk_out FAIL' "$work/high.log" \
   && grep -q 'under the stated minimum 3.76 ns high' "$work/high.log"; then
  passed=$((passed + 1))
  echo "3.76 / 3.70 ns stated: fails ($(grep -m 1 '^  core_clk_out' "$work/high.log" | sed 's/^ *//'))"
else
  failed=$((failed + 1))
  echo "3.76 / 3.70 ns stated: exit $status without the expected failure"
  cat "$work/high.log"
fi

# Both figures over the phases fail in the bench as well
check both "3.76 3.76"
status=$?
if [ $status -ne 0 ] && grep -q 'bench FAIL.*core_clk_out FAIL' "$work/both.log" \
   && grep -q 'core_clk_out high phase of 3.756 ns' "$work/both.log"; then
  passed=$((passed + 1))
  echo "3.76 / 3.76 ns stated: fails ($(grep -m 1 'core_clk_out .* phase of' "$work/both.log" | sed 's/^ *//'))"
else
  failed=$((failed + 1))
  echo "3.76 / 3.76 ns stated: exit $status without the expected failure"
  cat "$work/both.log"
fi

# A figure that is not a number stops the run
check word "3.75 low"
status=$?
if [ $status -eq 5 ] && grep -q 'needs two figures' "$work/word.log"; then
  passed=$((passed + 1))
  echo "3.75 / low stated: refused"
else
  failed=$((failed + 1))
  echo "3.75 / low stated: exit $status without the expected refusal"
  cat "$work/word.log"
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

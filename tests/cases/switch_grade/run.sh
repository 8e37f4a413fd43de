#!/bin/bash
# -----------------------------------------------------------------------------
# run.sh  Switch simulation against each grade's mux phase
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

# Delays on the mux's last gate alone, of the cell the layout placed there
merge_cell=$(awk '$2 == "\\u_clock_entry.u_mux.u_merge" { print $1; exit }' "$top_netlist")
if [ -z "$merge_cell" ]; then
  echo "no u_clock_entry.u_mux.u_merge in $top_netlist"
  echo "0 passed, 1 failed"
  exit 1
fi

mux_sdf() {
  cat > "$work/$1.sdf" <<SDF
(DELAYFILE
 (SDFVERSION "3.0")
 (DESIGN "prx_top")
 (DIVIDER .)
 (TIMESCALE 1ns)
 (CELL
  (CELLTYPE "$merge_cell")
  (INSTANCE u_clock_entry\.u_mux\.u_merge)
  (DELAY
   (ABSOLUTE
    (IOPATH A Y ($2::$2) ($3::$3))
    (IOPATH B Y ($2::$2) ($3::$3))
   )
  )
 )
)
SDF
}

# Matched rise and fall, and a rise 6 ps late, which takes 6 ps off every
# high phase. clk_a's high phase is 3.756 ns at 133.12 MHz and 3.390 ns at
# 147.456 MHz, so the skew leaves 3.750 ns, exactly the slower grade's
# limit, and 3.384 ns, 1 ps under the faster grade's 3.385 ns.
mux_sdf matched 0.050 0.050
mux_sdf skewed 0.056 0.050

check() {
  "$root/tests/switch/run_netlist.sh" --corner slow --grade "$2" --part-netlist "$part_netlist" \
    --top-netlist "$top_netlist" --top-sdf "$work/$3.sdf" --plusargs +rounds=1 --out "$work/$1" > "$work/$1.log" 2>&1
}

mux_line() {
  grep -m 1 'mux output' "$work/$1.log" | sed 's/^ *//'
}

passed=0
failed=0

# Matched delays pass at 147.456 MHz, where every phase is under 3.75 ns
if check matched_a147 a147 matched && grep -q 'at least 3.385 ns at clk_a 6.781 ns' "$work/matched_a147.log"; then
  passed=$((passed + 1))
  echo "a147, matched mux: passes ($(mux_line matched_a147))"
else
  failed=$((failed + 1))
  echo "a147, matched mux: fails"
  cat "$work/matched_a147.log"
fi

if check skewed_a133 a133 skewed && grep -q 'shortest 3.750 ns high' "$work/skewed_a133.log"; then
  passed=$((passed + 1))
  echo "a133, rise 6 ps late: passes ($(mux_line skewed_a133))"
else
  failed=$((failed + 1))
  echo "a133, rise 6 ps late: fails"
  cat "$work/skewed_a133.log"
fi

check skewed_a147 a147 skewed
status=$?
if [ $status -ne 0 ] && grep -q 'mux output high phase of 3.384 ns' "$work/skewed_a147.log"; then
  passed=$((passed + 1))
  echo "a147, rise 6 ps late: fails ($(mux_line skewed_a147))"
else
  failed=$((failed + 1))
  echo "a147, rise 6 ps late: exit $status without the expected failure"
  cat "$work/skewed_a147.log"
fi

# A grade without a grade file stops the run
check unknown a150 matched
status=$?
if [ $status -eq 5 ] && grep -q 'no constraints/prx_grade_a150.sdc' "$work/unknown.log"; then
  passed=$((passed + 1))
  echo "grade a150: refused"
else
  failed=$((failed + 1))
  echo "grade a150: exit $status without the expected refusal"
  cat "$work/unknown.log"
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

#!/bin/bash
# -----------------------------------------------------------------------------
# run.sh  Switch simulation with matched and skewed mux delays
# -----------------------------------------------------------------------------

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# The netlists are the layout flow's newest, and only the mux's last gate
# is given delays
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

python3 "$here/generate.py"
git -C "$root" diff --quiet -- "$here" 2>/dev/null \
  || echo "note: generated files differ from the committed ones"

check() {
  "$root/tests/switch/run_netlist.sh" --corner slow --grade a133 --part-netlist "$part_netlist" \
    --top-netlist "$top_netlist" --top-sdf "$1" --plusargs +rounds=1 --out "$2" > "$2.log" 2>&1
}

passed=0
failed=0

if check "$here/good.sdf" "$work/good"; then
  passed=$((passed + 1))
  echo "good.sdf: passes ($(grep -m 1 'mux output' "$work/good.log" | sed 's/^ *//'))"
else
  failed=$((failed + 1))
  echo "good.sdf: fails"
  cat "$work/good.log"
fi

check "$here/bad.sdf" "$work/bad"
status=$?
if [ $status -ne 0 ] && grep -q 'mux output high phase of 3.506 ns' "$work/bad.log"; then
  passed=$((passed + 1))
  echo "bad.sdf: fails ($(grep -m 1 'mux output' "$work/bad.log" | sed 's/^ *//'))"
else
  failed=$((failed + 1))
  echo "bad.sdf: exit $status without the expected failure"
  cat "$work/bad.log"
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

#!/bin/bash
# -----------------------------------------------------------------------------
# run.sh  Hand-off read-back of the tiny partition, good and bad
# -----------------------------------------------------------------------------

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
sta=${STA:-sta}

python3 "$here/generate.py"
git -C "$root" diff --quiet -- "$here" 2>/dev/null \
  || echo "note: generated files differ from the committed ones"

# Sign-off stand-in figures, from the mode SDC itself
for corner in slow typ fast; do
  CORNER=$corner $sta -no_splash -exit "$here/figures.tcl" 2>&1 | grep '_slack_'
done > "$work/figures.txt"
{ echo '{"figures": {'; sed '$ s/,$//' "$work/figures.txt"; echo '}}'; } > "$work/report.json"
grep -v '"hold_slack_func_a_typ_' "$work/report.json" > "$work/no_figure.json"

# resolve FOLDER SDC
resolve() {
  mkdir -p "$work/$1"
  (cd "$root" && LEVEL=prx_part MODE=func_a GRADE=a133 NETLIST=$here/prx_part.v SPEF_DIR=$here SDC_FILE=$2 \
    OUT=$work/$1/prx_part_a133_func_a.resolved.sdc $sta -no_splash -threads 2 -exit scripts/resolve_sdc.tcl) \
    >"$work/$1.log" 2>&1
}

# check_only CASE FILE
check_only() {
  (cd "$root" && CHECK_ONLY=$2 $sta -no_splash -exit scripts/resolve_sdc.tcl) >"$work/$1.log" 2>&1
}

# readback FOLDER [FIGURES]
readback() {
  python3 "$root/scripts/handoff_readback.py" --handoff "$work/$1" --modes func_a \
    --signoff "prx_part:a133=${2:-$work/report.json}" --part-grade a147 --timer "$sta -no_splash -threads 2 -exit" \
    --jobs 3 --work "$work/$1_sessions" >"$work/$1.log" 2>&1
}

# Hand-off folders
resolve good "$here/prx_part_func_a.sdc"
cp "$here"/prx_part.v "$here"/prx_part_*.spef "$work/good/"
for case in budget no_spef unscaled no_figure variable unset; do
  cp -r "$work/good" "$work/$case"
done
sdc=prx_part_a133_func_a.resolved.sdc
sed -i -E 's/^(set_input_delay )6\.0+( .* -max .*d_in)/\16.5\2/' "$work/budget/$sdc"
rm "$work/no_spef/prx_part_typ.spef"
{ cat "$work/good/$sdc"; echo "source /opt/signoff/sdc.tcl"; } > "$work/sourced.sdc"
sed -i 's/^\*C_UNIT 1.12 PF/*C_UNIT 1 PF/' "$work/unscaled/prx_part_slow.spef"

# A period given by a variable is read as the timer reads it, and one that
# cannot be read stops the read-back
sed -i -E 's/^(create_clock .*-period )[0-9.]+/\1$clk_a_period/' "$work/variable/$sdc" "$work/unset/$sdc"
sed -i '1i set clk_a_period 7.512' "$work/variable/$sdc"

passed=0
failed=0

# expect CASE STATUS PATTERN TEXT COMMAND...
expect() {
  local name=$1 status=$2 pattern=$3 text=$4
  shift 4
  "$@"
  local result=$?
  if [ $result -eq "$status" ] && grep -q "$pattern" "$work/$name.log"; then
    passed=$((passed + 1))
    echo "$name: $text"
    grep -E '^(FAIL|handoff_readback|resolve_sdc)' "$work/$name.log"
  else
    failed=$((failed + 1))
    echo "$name: exit $result without the expected result"
    tail -8 "$work/$name.log"
  fi
}

expect good 0 '^handoff_readback: 6 of 6 compared, 0 over tolerance' "passes" readback good
expect budget 1 '^prx_part  a133   func_a      slow    setup .* OVER' "fails on the d_in budget raised by 0.5 ns" \
  readback budget
expect no_spef 2 "^FAIL prx_part a133 func_a typ: FAIL input: parasitics .*prx_part_typ.spef' cannot be read" \
  "stops on the missing typical SPEF" readback no_spef
expect unscaled 2 "^FAIL prx_part a133 func_a slow: FAIL input: .*'\*C_UNIT 1 PF', slow needs '\*C_UNIT 1.12 PF'" \
  "stops on the slow SPEF without its wire scale" readback unscaled
expect no_figure 2 '^FAIL prx_part a133 func_a typ: no sign-off figure hold_slack_func_a_typ_1p20V_25C_ns' \
  "stops on the missing sign-off figure" readback no_figure "$work/no_figure.json"
expect variable 0 '^handoff_readback: 6 of 6 compared, 0 over tolerance' "passes with the period in a variable" \
  readback variable
expect unset 2 '^FAIL prx_part a133 func_a slow: .*can.t read "clk_a_period"' \
  "stops on the period whose variable is not set" readback unset
expect unclocked 1 '^FAIL budget: no clock: set_input_delay 6' "fails on the budget without a clock" \
  resolve unclocked "$here/unclocked.sdc"
expect sourced 1 '^FAIL file: source left in: source /opt/signoff/sdc.tcl' "fails on the helper left in" \
  check_only sourced "$work/sourced.sdc"
expect unset_period 1 '^FAIL clock: .*can.t read "clk_a_period"' "fails on the resolved SDC whose period cannot be read" \
  check_only unset_period "$work/unset/$sdc"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

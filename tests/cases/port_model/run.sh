#!/bin/bash
# -----------------------------------------------------------------------------
# run.sh  Block model check of the tiny block, good and bad
# -----------------------------------------------------------------------------

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

python3 "$here/generate.py" || exit 1
git -C "$root" diff --quiet -- "$here" 2>/dev/null \
  || echo "note: generated files differ from the committed ones"

flat=$here/flat

# session VIEW FOLDER MODEL
session() {
  mkdir -p "$work/$2"
  (cd "$root" && PORT_VIEW=$1 MODE=func_a CORNER=slow MODEL=$3 \
    TOP_NETLIST=$flat/prx_top.v PART_NETLIST=$flat/prx_part.v \
    TOP_SPEF=$flat/prx_top.spef PART_SPEF=$flat/prx_part.spef SDC_FILE=${CASE_SDC:-$flat/block.sdc} \
    REPORT=$work/$2/$1_func_a_slow.rpt ${STA:-sta} -no_splash -threads 4 -exit scripts/port_model.tcl) \
    >"$work/$2/$1.log" 2>&1
}

# One flat session serves every case
if ! session flat flat ""; then
  echo "flat session failed"
  tail -5 "$work/flat/flat.log"
  exit 1
fi

# clk_a's period in a variable, set or not
{ echo "set clk_a_period 7.512"; sed -E 's/^(create_clock -name clk_a -period )[0-9.]+/\1$clk_a_period/' "$flat/block.sdc"; } \
  > "$work/variable.sdc"
sed -E 's/^(create_clock -name clk_a -period )[0-9.]+/\1$clk_a_period/' "$flat/block.sdc" > "$work/unset.sdc"

passed=0
failed=0

# expect CASE MODEL STATUS PATTERN TEXT
expect() {
  local folder=$work/$1
  mkdir -p "$folder"
  cp "$work/flat/flat_func_a_slow.rpt" "$folder/"
  case $1 in
    no_section) sed -i '/^== ports/,/^$/d' "$folder/flat_func_a_slow.rpt" ;;
    no_reset_rule) sed -i '/^reset ports left out/d' "$folder/flat_func_a_slow.rpt" ;;
    variable | unset) sed -i "s|^constraints .*|constraints            $work/$1.sdc|" "$folder/flat_func_a_slow.rpt" ;;
  esac
  local sdc=""
  [ "$1" = variable ] && sdc=$work/variable.sdc
  CASE_SDC=$sdc session model "$1" "$here/$2/prx_top_slow.lib"
  python3 "$root/scripts/port_model_compare.py" --folder "$folder" --report "$folder/compare.rpt" \
    func_a_slow >"$folder/compare.log" 2>&1
  local status=$?
  if [ $status -eq "$3" ] && grep -q "$4" "$folder/compare.log"; then
    passed=$((passed + 1))
    echo "$1: $5"
    grep 'FAIL' "$folder/compare.log"
  else
    failed=$((failed + 1))
    echo "$1: exit $status without the expected result"
    tail -n 5 "$folder/compare.log" "$folder/model.log"
  fi
}

expect good good 0 '^port_model_check: 16 interfaces, 0 over tolerance' "passes"
expect fast_arc fast_arc 1 '^res_valid .* setup .* FAIL' "fails on the res_valid arc made faster"
expect no_irq no_irq 1 '^irq .* setup .* none .* FAIL' "fails on the interface whose arcs are gone"
expect no_section good 2 'has no ports section' "stops on the flat report without its ports section"
expect no_reset_rule good 2 'does not say which reset ports' "stops on the flat report that names no reset ports"
expect variable good 0 '^port_model_check: 16 interfaces, 0 over tolerance' "passes with clk_a's period in a variable"
expect unset good 2 'can.t read "clk_a_period"' "stops on clk_a's period that cannot be read, rather than take pclk's"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

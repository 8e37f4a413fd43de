#!/bin/bash
# -----------------------------------------------------------------------------
# run.sh  Clock periods of the grades' SDCs, good and unreadable
# -----------------------------------------------------------------------------

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Constraints in the project's form: the grade's file sets clk_a's period,
# and the mode's file takes 133.12 MHz when no grade was read
cat > "$work/mode.sdc" <<'SDC'
if {![info exists clk_a_period]} {
  source constraints/prx_grade_a133.sdc
}
create_clock -name clk_a -period $clk_a_period [get_ports clk_a]
create_clock -name clk_b -period 10.416 [get_ports clk_b]
set_max_delay $clk_a_period -from [get_ports line_sync]
SDC
{ echo "source constraints/prx_grade_a147.sdc"; cat "$work/mode.sdc"; } > "$work/mode_a147.sdc"

# Unreadable: the grade file left out, a name for a number, no period
grep -v 'source constraints/prx_grade_a133.sdc' "$work/mode.sdc" > "$work/no_grade.sdc"
sed 's/^create_clock -name clk_b -period 10.416/create_clock -name clk_b -period fast/' "$work/mode.sdc" > "$work/word.sdc"
sed 's/^create_clock -name clk_b -period 10.416/create_clock -name clk_b/' "$work/mode.sdc" > "$work/no_period.sdc"

passed=0
failed=0

# periods CASE, from the project's root as the checks run it
periods() {
  (cd "$root" && tclsh scripts/sdc_eval.tcl periods "$work/$1.sdc") > "$work/$1.log" 2>&1
}

# shortest CASE, as the read-back and the port model comparison take it
shortest() {
  python3 - "$root/scripts" "$work/$1.sdc" > "$work/$1.log" 2>&1 <<'PYTHON'
import sys
sys.path.insert(0, sys.argv[1])
import clock_periods
try:
    print(f"shortest {clock_periods.shortest_period(sys.argv[2])}")
except clock_periods.PeriodError as error:
    print(f"FAIL {error}")
    sys.exit(2)
PYTHON
}

# expect CASE STATUS PATTERN TEXT COMMAND
expect() {
  local name=$1 status=$2 pattern=$3 text=$4
  "$5" "$name"
  local result=$?
  if [ $result -eq "$status" ] && grep -q "$pattern" "$work/$name.log"; then
    passed=$((passed + 1))
    echo "$name: $text"
    grep -E '^(FAIL|clock|shortest)' "$work/$name.log" | head -3
  else
    failed=$((failed + 1))
    echo "$name: exit $result without the expected result"
    tail -5 "$work/$name.log"
  fi
}

expect mode 0 '^clock clk_a 7.512$' "takes 7.512 ns from the 133.12 MHz grade" periods
expect mode_a147 0 '^clock clk_a 6.781$' "takes 6.781 ns from the 147.456 MHz grade" periods
cp "$work/mode_a147.sdc" "$work/shortest_a147.sdc"
expect shortest_a147 0 '^shortest 6.781$' "gives 6.781 ns as the shortest period" shortest
expect no_grade 2 'can.t read "clk_a_period"' "stops on clk_a's period without the grade file" periods
cp "$work/no_grade.sdc" "$work/no_grade_shortest.sdc"
expect no_grade_shortest 2 '^FAIL .*clk_a_period' "stops there too, rather than take clk_b's 10.416 ns" shortest
expect word 2 "clock clk_b has period 'fast', not a number" "stops on a period that is no number" periods
expect no_period 2 "clock clk_b has period '', not a number" "stops on a clock without a period" periods

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_power.sh  Idle over sustained standard-cell power of the netlist
# -----------------------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cells=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/ihp-sg13g2
sim=${SIM_CMD:-$root/tools/sim_run.sh}
openroad=${OPENROAD:-openroad}

grade=""
part_netlist=""
top_netlist=""
part_spef=""
top_spef=""
out=""
limit=0.15

while [[ $# -gt 0 ]]; do
  case "$1" in
    --grade)        grade=$2; shift 2 ;;
    --part-netlist) part_netlist=$2; shift 2 ;;
    --top-netlist)  top_netlist=$2; shift 2 ;;
    --part-spef)    part_spef=$2; shift 2 ;;
    --top-spef)     top_spef=$2; shift 2 ;;
    --out)          out=$2; shift 2 ;;
    --limit)        limit=$2; shift 2 ;;
    *) echo "run_power.sh: unknown word '$1'" >&2; exit 5 ;;
  esac
done

if [[ -z $grade || -z $part_netlist || -z $top_netlist || -z $part_spef || -z $top_spef || -z $out ]]; then
  echo "usage: run_power.sh --grade G --part-netlist F --top-netlist F --part-spef F --top-spef F --out DIR" >&2
  echo "       [--limit R]" >&2
  exit 5
fi

mkdir -p "$out"
cd "$root"

# clk_a period of the grade, and its protocol A constraints, which carry
# no suffix at 133.12 MHz
grade_file=constraints/prx_grade_$grade.sdc
period=$(awk '$1 == "set" && $2 == "clk_a_period" { print $3 }' "$grade_file" 2> /dev/null || true)
if ! [[ $period =~ ^[0-9]+\.[0-9]+$ ]]; then
  echo "run_power.sh: no clk_a_period in $grade_file for grade '$grade'" >&2
  exit 5
fi
sdc=constraints/prx_top_func_a$([[ $grade == a133 ]] || echo "_$grade").sdc
if [[ ! -f $sdc ]]; then
  echo "run_power.sh: no $sdc for grade '$grade'" >&2
  exit 5
fi
macros=(RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist)

# =============================================================================
# File lists
# =============================================================================
models() {
  for macro in "${macros[@]}" RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
    echo "$cells/sg13g2_sram/verilog/$macro.v"
  done
  echo "$cells/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$cells/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
}

bench() {
  echo model/prx_model_pkg.sv
  echo tb/prx_tb_pkg.sv
  echo tb/prx_tb_apb.sv
  echo tb/prx_tb_core.sv
  echo tb/prx_tb.sv
}

{
  models
  sed -e 's#//.*##' -e '/^[[:space:]]*$/d' rtl/part/files.f rtl/top/files.f | awk '!seen[$0]++'
  bench
} > "$out/rtl.f"

{
  models
  echo "$part_netlist"
  echo "$top_netlist"
  bench
} > "$out/netlist.f"

# The runs and seeds of the sign-off bench, at the grade's period
workload_args="$(grep -m 1 -- '+test=workload' tb/runs.txt) +period_ns=$period"
idle_args="$(grep -m 1 -- '+test=idle' tb/runs.txt) +period_ns=$period"

# =============================================================================
# Activity
# =============================================================================
# The sustained window opens when the workload run writes START. The RTL
# gives that time ahead of the netlist run, and the netlist must agree.
# shellcheck disable=SC2086
"$sim" --no-timing-checks "$out/rtl.f" prx_tb $workload_args > "$out/workload_rtl.log" 2>&1 || {
  echo "RTL workload run failed, see $out/workload_rtl.log"
  exit 1
}
if ! grep -q ", clk_a $period ns\$" "$out/workload_rtl.log"; then
  echo "the RTL workload run did not take clk_a at $period ns, see $out/workload_rtl.log"
  exit 1
fi
workload_from_ns=$(awk '/^FIGURE idle_end_ns/ { print $3; exit }' "$out/workload_rtl.log")
if [[ -z $workload_from_ns ]]; then
  echo "no idle_end_ns in $out/workload_rtl.log"
  exit 1
fi

failures=0
simulate() {
  local name=$1
  local from_ns=$2
  shift 2
  if "$sim" --zero-delay --activity "$out/$name.saif" --activity-scope prx_tb.dut \
       --activity-from "$from_ns" "$out/netlist.f" prx_tb "$@" > "$out/$name.log" 2>&1 \
     && grep -q '^BENCH PASS' "$out/$name.log" && grep -q ", clk_a $period ns\$" "$out/$name.log"; then
    echo "$name run on the netlist: pass at clk_a $period ns, window from $from_ns ns"
  else
    echo "$name run on the netlist: FAIL, see $out/$name.log"
    failures=$((failures + 1))
  fi
}

# shellcheck disable=SC2086
simulate workload "$workload_from_ns" $workload_args
# The idle window opens once the run's power-up resets are over
idle_from_ns=1000
# shellcheck disable=SC2086
simulate idle "$idle_from_ns" $idle_args

netlist_from_ns=$(awk '/^FIGURE idle_end_ns/ { print $3; exit }' "$out/workload.log")
if [[ $netlist_from_ns != "$workload_from_ns" ]]; then
  echo "the netlist writes START at ${netlist_from_ns:-no time}, the RTL at $workload_from_ns ns"
  failures=$((failures + 1))
fi

# =============================================================================
# Power
# =============================================================================
# Power is taken at the typical corner
corner=typ_1p20V_25C
lef="$kit/lef/sg13g2_tech.lef $kit/lef/sg13g2_stdcell.lef"
liberty="$kit/lib/sg13g2_stdcell_$corner.lib"
for macro in "${macros[@]}"; do
  lef="$lef $cells/sg13g2_sram/lef/$macro.lef"
  liberty="$liberty $cells/sg13g2_sram/lib/${macro}_$corner.lib"
done

for name in workload idle; do
  python3 tests/power/saif_pins.py "$out/$name.saif" "$out/${name}_pins.saif" --scope prx_tb/dut \
    --top prx_top --netlist "$top_netlist" --netlist "$part_netlist" \
    --block u_part0=prx_part --block u_part1=prx_part --block u_part2=prx_part --block u_part3=prx_part \
    > "$out/${name}_pins.log"
  POWER_LEF=$lef POWER_LIBERTY=$liberty POWER_NETLISTS="$part_netlist $top_netlist" \
  POWER_SDC=$sdc POWER_TOP_SPEF=$top_spef POWER_PART_SPEF=$part_spef \
  POWER_SCOPE=prx_tb/dut POWER_SAIF=$out/${name}_pins.saif POWER_REPORT=$out/${name}_power.rpt \
    "$openroad" -no_splash -exit -threads "${NUM_THREADS:-4}" tests/power/power.tcl > "$out/${name}_power.log" 2>&1 || {
    echo "power of the $name run failed, see $out/${name}_power.log"
    exit 1
  }
done

for name in workload idle; do
  awk -v name="$name" '/^saif/ { saif = $2 } /^unannotated/ { other = $2 }
    END { printf "%s run: %.1f%% of pins annotated\n", name, 100 * saif / (saif + other) }' "$out/${name}_power.log"
done

python3 tests/power/idle_ratio.py --idle "$out/idle_power.rpt" --workload "$out/workload_power.rpt" \
  --limit "$limit" || failures=$((failures + 1))

[[ $failures -eq 0 ]]

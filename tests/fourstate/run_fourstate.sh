#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_fourstate.sh  Power-up from X on the RTL or a netlist
# -----------------------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cells=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
sim=${SIM_CMD:-$root/tools/sim_run.sh}

name=""
grade=""
part_netlist=""
top_netlist=""
out=""
seeds="1 2 3"

while [[ $# -gt 0 ]]; do
  case "$1" in
    --name)         name=$2; shift 2 ;;
    --grade)        grade=$2; shift 2 ;;
    --part-netlist) part_netlist=$2; shift 2 ;;
    --top-netlist)  top_netlist=$2; shift 2 ;;
    --out)          out=$2; shift 2 ;;
    --seeds)        seeds=$2; shift 2 ;;
    *) echo "run_fourstate.sh: unknown word '$1'" >&2; exit 5 ;;
  esac
done

if [[ -z $name || -z $grade || -z $out ]] || [[ -n $part_netlist && -z $top_netlist ]]; then
  echo "usage: run_fourstate.sh --name N --grade G [[--part-netlist F] --top-netlist F] --out DIR [--seeds 'N...']" >&2
  echo "       without a top netlist the RTL is simulated" >&2
  exit 5
fi

mkdir -p "$out"
cd "$root"

# clk_a period of the grade
grade_file=constraints/prx_grade_$grade.sdc
period=$(awk '$1 == "set" && $2 == "clk_a_period" { print $3 }' "$grade_file" 2> /dev/null || true)
if ! [[ $period =~ ^[0-9]+\.[0-9]+$ ]]; then
  echo "run_fourstate.sh: no clk_a_period in $grade_file for grade '$grade'" >&2
  exit 5
fi

{
  for macro in RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist \
               RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist \
               RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
    echo "$cells/sg13g2_sram/verilog/$macro.v"
  done
  echo "$cells/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$cells/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  if [[ -n $top_netlist ]]; then
    [[ -z $part_netlist ]] || echo "$part_netlist"
    echo "$top_netlist"
  else
    sed -e 's#//.*##' -e '/^[[:space:]]*$/d' rtl/part/files.f rtl/top/files.f | awk '!seen[$0]++'
  fi
  echo model/prx_model_pkg.sv
  echo tb/prx_tb_pkg.sv
  echo tb/prx_tb_apb.sv
  echo tests/fourstate/prx_fourstate_tb.sv
} > "$out/files.f"

# Cells run without delays, and the memories' timing checks, which only
# see the zero-delay edges, are off
failures=0
count=0
for seed in $seeds; do
  count=$((count + 1))
  log=$out/seed$seed.log
  if "$sim" --zero-delay --no-timing-checks "$out/files.f" prx_fourstate_tb "+seed=$seed" "+period_ns=$period" \
       > "$log" 2>&1 && grep -q '^FOURSTATE PASS' "$log" && grep -q "^clk_a period $period ns" "$log"; then
    echo "$name $grade seed $seed: pass ($(grep -m 1 'strobes' "$log"))"
  else
    echo "$name $grade seed $seed: FAIL, see $log"
    grep -m 8 -E '^ERROR|error:' "$log" | sed 's/^/  /' || true
    failures=$((failures + 1))
  fi
done

echo "$((count - failures)) passed, $failures failed"
[[ $failures -eq 0 ]]

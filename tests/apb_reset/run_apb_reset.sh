#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_apb_reset.sh  First APB transfer after presetn on RTL or netlist
# -----------------------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cells=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
sim=${SIM_CMD:-$root/tools/sim_run.sh}

name=""
part_netlist=""
top_netlist=""
out=""
plusargs=()

while [[ $# -gt 0 ]]; do
  case "$1" in
    --name)         name=$2; shift 2 ;;
    --part-netlist) part_netlist=$2; shift 2 ;;
    --top-netlist)  top_netlist=$2; shift 2 ;;
    --out)          out=$2; shift 2 ;;
    --late-setup)   plusargs+=(+late_setup); shift ;;
    *) echo "run_apb_reset.sh: unknown word '$1'" >&2; exit 5 ;;
  esac
done

if [[ -z $name || -z $out ]] || [[ -n $part_netlist && -z $top_netlist ]] \
   || [[ -n $top_netlist && -z $part_netlist ]]; then
  echo "usage: run_apb_reset.sh --name N [--part-netlist F --top-netlist F] --out DIR [--late-setup]" >&2
  echo "       without netlists the RTL is simulated" >&2
  exit 5
fi

for file in "$part_netlist" "$top_netlist"; do
  if [[ -n $file && ! -s $file ]]; then
    echo "$name: FAIL, netlist $file not found"
    exit 1
  fi
done

mkdir -p "$out"
out=$(cd "$out" && pwd)
[[ -z $part_netlist ]] || part_netlist=$(realpath "$part_netlist")
[[ -z $top_netlist ]] || top_netlist=$(realpath "$top_netlist")
cd "$root"

{
  for macro in RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist \
               RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist \
               RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
    echo "$cells/sg13g2_sram/verilog/$macro.v"
  done
  echo "$cells/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$cells/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  if [[ -n $top_netlist ]]; then
    echo "$part_netlist"
    echo "$top_netlist"
  else
    sed -e 's#//.*##' -e '/^[[:space:]]*$/d' rtl/part/files.f rtl/top/files.f | awk '!seen[$0]++'
  fi
  echo tests/apb_reset/prx_apb_reset_tb.sv
} > "$out/files.f"

# The netlist runs without delays, with test_mode and scan_en held low, and
# the memories' timing checks are off because they see only zero-delay edges
log=$out/apb_reset.log
status=0
"$sim" --zero-delay --no-timing-checks "$out/files.f" prx_apb_reset_tb ${plusargs[@]+"${plusargs[@]}"} > "$log" 2>&1 \
  || status=$?

grep -E '^(ordinary refused write|refused write|accepted write|read): ' "$log" | sed "s/^/$name /" || true
if [[ $status -eq 0 ]] && grep -q '^APB RESET PASS' "$log" && ! grep -q '^ERROR' "$log"; then
  echo "$name first transfer after presetn: pass (log $log)"
  exit 0
fi
grep -m 10 -E '^ERROR|error' "$log" | sed "s/^/$name   /" || true
echo "$name first transfer after presetn: FAIL, exit $status (log $log)"
exit 1

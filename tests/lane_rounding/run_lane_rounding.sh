#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_lane_rounding.sh  ECO 2 rounding test on RTL or a partition netlist
# -----------------------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cells=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
sim=${SIM_CMD:-$root/tools/sim_run.sh}

name=""
netlist=""
out=""
seed=1
released=0

while [[ $# -gt 0 ]]; do
  case "$1" in
    --name)     name=$2; shift 2 ;;
    --netlist)  netlist=$2; shift 2 ;;
    --out)      out=$2; shift 2 ;;
    --seed)     seed=$2; shift 2 ;;
    --released) released=1; shift ;;
    *) echo "run_lane_rounding.sh: unknown word '$1'" >&2; exit 5 ;;
  esac
done

if [[ -z $name || -z $out ]] || [[ -n $netlist && $released -eq 1 ]]; then
  echo "usage: run_lane_rounding.sh --name N --out DIR [--netlist FILE | --released] [--seed N]" >&2
  echo "       without a netlist the RTL with ECO 2 is simulated, or with --released the RTL as it stands" >&2
  exit 5
fi

if [[ -n $netlist && ! -s $netlist ]]; then
  echo "$name: FAIL, netlist $netlist not found"
  exit 1
fi

mkdir -p "$out"
out=$(cd "$out" && pwd)
[[ -z $netlist ]] || netlist=$(realpath "$netlist")
cd "$root"

# =============================================================================
# Sources with ECO 2
# =============================================================================
# The model always carries ECO 2. Sources that already hold a patch are
# taken as they are.
src=$out/src
rm -rf "$src"
mkdir -p "$src"
cp -r rtl model "$src/"

apply_eco() {
  local patch_file=eco/eco2/$1
  if patch -s -p1 -N --dry-run -d "$src" < "$patch_file" > /dev/null 2>&1; then
    patch -s -p1 -N -d "$src" < "$patch_file"
  elif ! patch -s -p1 -R --dry-run -d "$src" < "$patch_file" > /dev/null 2>&1; then
    echo "$name: FAIL, $patch_file neither applies to nor is held by the sources"
    exit 1
  fi
}

apply_eco model.patch
[[ $released -eq 1 || -n $netlist ]] || apply_eco rtl.patch

{
  echo "$cells/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  echo "$cells/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  echo "$cells/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$cells/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  if [[ -n $netlist ]]; then
    echo "$netlist"
  else
    sed -e 's#//.*##' -e '/^[[:space:]]*$/d' -e "s#^#$src/#" rtl/part/files.f
  fi
  echo "$src/model/prx_model_pkg.sv"
  echo tb/prx_tb_pkg.sv
  echo tests/lane_rounding/prx_lane_rounding_tb.sv
} > "$out/files.f"

# =============================================================================
# Run
# =============================================================================
# The netlist runs without delays, and the memories' timing checks, which
# only see zero-delay edges, are off
log=$out/lane_rounding.log
status=0
start=$SECONDS
"$sim" --zero-delay --no-timing-checks "$out/files.f" prx_lane_rounding_tb "+seed=$seed" > "$log" 2>&1 || status=$?
seconds=$((SECONDS - start))

sed -n '/^ checked    wrong  case/,/^dump words/p' "$log" | sed "s/^/$name   /"
bias=$(grep -m 1 '^LANE ROUNDING BIAS' "$log" || true)
[[ -z $bias ]] || echo "$name ${bias#LANE ROUNDING }"
if [[ $status -eq 0 ]] && grep -q '^LANE ROUNDING PASS' "$log" && ! grep -q '^ERROR' "$log"; then
  echo "$name lane rounding: pass in $seconds s (log $log)"
  exit 0
fi
grep -m 10 -E '^ERROR|[Ee]rror' "$log" | sed "s/^/$name   /" || true
echo "$name lane rounding: FAIL, exit $status in $seconds s (log $log)"
exit 1

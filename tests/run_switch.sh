#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_switch.sh  Clock-switch simulation over three seeds
# -----------------------------------------------------------------------------
#
# SIM_CMD is called as SIM_CMD FILE_LIST TOP PLUSARGS.
# It builds if needed, runs the bench with the plusargs and exits non-zero
# on failure. Without it the bench is built and run with Verilator.
# GRADE names the speed grade whose clk_a period is run (a133 unless set).

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/tb/switch}
cells=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
grade=${GRADE:-a133}
mkdir -p "$build"
cd "$root"

# clk_a period of the grade, and the mux phase its constraints state
grade_file=constraints/prx_grade_$grade.sdc
if [ ! -f "$grade_file" ]; then
  echo "run_switch.sh: no $grade_file for grade '$grade'" >&2
  exit 5
fi
period=$(awk '$1 == "set" && $2 == "clk_a_period" { print $3 }' "$grade_file")
stated=$(awk '$1 == "set" && $2 == "mux_min_phase" { print $3 }' "$grade_file")
if ! [[ $period =~ ^[0-9]+\.[0-9]+$ && $stated =~ ^[0-9]+\.[0-9]+$ ]]; then
  echo "run_switch.sh: $grade_file gives no clk_a_period and mux_min_phase" >&2
  exit 5
fi

# Flat file list, sources relative to the project root
{
  for macro in RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist \
               RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist \
               RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
    echo "$cells/sg13g2_sram/verilog/$macro.v"
  done
  echo "$cells/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$cells/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  sed -e 's#//.*##' -e '/^[[:space:]]*$/d' rtl/part/files.f rtl/top/files.f | awk '!seen[$0]++'
  echo model/prx_model_pkg.sv
  echo tb/prx_tb_pkg.sv
  echo tb/prx_tb_apb.sv
  echo tb/prx_tb_core.sv
  echo tests/switch/prx_switch_probe_rtl.sv
  echo tests/switch/prx_switch_tb.sv
} > "$build/files.f"

verilator_sim() {
  local files=$1
  local top=$2
  shift 2
  if [ ! -x "$build/obj/$top" ] || [ -n "$(find rtl tb model tests/switch -name '*.sv' -newer "$build/obj/$top" | head -1)" ]; then
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-SPECIFYIGN \
      --timescale 1ns/1ps -j 4 --top-module "$top" -f "$files" -Mdir "$build/obj" -o "$top" \
      > "$build/compile.log" 2>&1 || { tail -20 "$build/compile.log"; return 1; }
  fi
  "$build/obj/$top" "$@"
}

# The bench derives its limit from the period, and that limit must be the
# constraints' figure
limit_agrees() {
  local limit
  limit=$(sed -n 's/^clk_a period .* mux output phases at least \([0-9.]*\) ns$/\1/p' "$1" | head -1)
  [[ -n $limit ]] && awk -v limit="$limit" -v stated="$stated" 'BEGIN { exit !(limit - stated < 0.0005 && stated - limit < 0.0005) }'
}

sim=${SIM_CMD:-verilator_sim}
echo "grade $grade: clk_a $period ns, mux output phases at least $stated ns"
failures=0
for seed in 1 2 3; do
  log=$build/seed$seed.log
  if $sim "$build/files.f" prx_switch_tb "+seed=$seed" "+period_ns=$period" > "$log" 2>&1 \
     && grep -q '^SWITCH PASS' "$log" && limit_agrees "$log"; then
    echo "seed $seed: pass ($(grep -m 1 'core phases' "$log" | sed 's/.*shortest/shortest/'))"
  else
    echo "seed $seed: FAIL, see $log"
    grep -m 1 '^clk_a period' "$log" || true
    grep -m 5 -E 'ERROR|%Error' "$log" || true
    failures=$((failures + 1))
  fi
done

echo "$((3 - failures)) passed, $failures failed"
[ "$failures" -eq 0 ]

#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_netlist.sh  Clock-switch simulation of the routed netlist with delays
# -----------------------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cells=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
sim=${SIM_CMD:-$root/tools/sim_run.sh}

corner=""
part_netlist=""
top_netlist=""
part_sdf=""
top_sdf=""
out=""
seeds="1"
extra=""
stream_edge=rise

while [[ $# -gt 0 ]]; do
  case "$1" in
    --corner)       corner=$2; shift 2 ;;
    --part-netlist) part_netlist=$2; shift 2 ;;
    --top-netlist)  top_netlist=$2; shift 2 ;;
    --part-sdf)     part_sdf=$2; shift 2 ;;
    --top-sdf)      top_sdf=$2; shift 2 ;;
    --out)          out=$2; shift 2 ;;
    --seeds)        seeds=$2; shift 2 ;;
    --plusargs)     extra=$2; shift 2 ;;
    --stream-edge)  stream_edge=$2; shift 2 ;;
    *) echo "run_netlist.sh: unknown word '$1'" >&2; exit 5 ;;
  esac
done

if [[ -z $corner || -z $part_netlist || -z $top_netlist || -z $top_sdf || -z $out ]]; then
  echo "usage: run_netlist.sh --corner C --part-netlist F --top-netlist F [--part-sdf F] --top-sdf F" >&2
  echo "       --out DIR [--seeds 'N...'] [--plusargs '+A=B...'] [--stream-edge rise|fall]" >&2
  exit 5
fi

# The slow corner is simulated with the late delays and the fast corner
# with the early ones
case "$corner" in
  fast) value=min ;;
  *)    value=max ;;
esac

mkdir -p "$out"
cd "$root"

# =============================================================================
# Inputs
# =============================================================================
{
  for macro in RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist \
               RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist \
               RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
    echo "$cells/sg13g2_sram/verilog/$macro.v"
  done
  echo "$cells/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$cells/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "$part_netlist"
  echo "$top_netlist"
  echo model/prx_model_pkg.sv
  echo tb/prx_tb_pkg.sv
  echo tb/prx_tb_apb.sv
  echo tb/prx_tb_core.sv
  echo tests/switch/prx_switch_probe_netlist.sv
  echo tests/switch/prx_switch_tb.sv
} > "$out/files.f"

# The top's delays stop at the partition pins, whose insides come from the
# partition's own file
python3 tests/switch/sdf_cut.py "$top_sdf" "$out/prx_top_cells.sdf" --drop-celltype prx_part > /dev/null
annotation=(--sdf-value "$value" --sdf "prx_switch_tb.dut=$out/prx_top_cells.sdf")
if [[ -n $part_sdf ]]; then
  for part in 0 1 2 3; do
    annotation+=(--sdf "prx_switch_tb.dut.u_part$part=$part_sdf")
  done
fi

# =============================================================================
# Runs
# =============================================================================
# The limit applies at the mux output, and core_clk_out is only reported.
# The stream is taken on the rising edge of core_clk_out, as its receiver
# takes it, because at the slow corner the outputs switch after the falling
# edge.
failures=0
count=0
for seed in $seeds; do
  count=$((count + 1))
  log=$out/seed$seed.log
  checks=$out/seed$seed.timing.tsv
  # shellcheck disable=SC2086
  if "$sim" "${annotation[@]}" --timing-report "$checks" "$out/files.f" prx_switch_tb \
       "+seed=$seed" +port_min_phase_ns=0 "+stream_edge=$stream_edge" $extra > "$log" 2>&1 && grep -q '^SWITCH PASS' "$log"; then
    result=pass
  else
    result=FAIL
    failures=$((failures + 1))
  fi

  # Timing checks after the power-up from X are reported, not judged
  late=$(awk -F'\t' 'NR > 1 && $1 > 1000000 { count++ } END { print count + 0 }' "$checks" 2> /dev/null || echo 0)
  echo "$corner seed $seed: $result"
  grep -m 1 'core phases' "$log" | sed 's/.*phases, /  mux output: /' || true
  grep -m 1 '^core_clk_out:' "$log" | sed 's/^/  /' || true
  echo "  timing-check violations after 1 us: $late (see $checks)"
  if [[ $result == FAIL ]]; then
    grep -m 1 'mux output phases under' "$log" | sed 's/^/  /' || true
    grep -E '^ERROR|%Error|error:' "$log" | sed -E 's/^ERROR [0-9]+: //' | sort | uniq -c | sort -rn | head -8 || true
  fi
done

echo "$((count - failures)) passed, $failures failed"
[[ $failures -eq 0 ]]

#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_netlist.sh  Clock-switch simulation of the routed netlist with delays
# -----------------------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cells=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
sim=${SIM_CMD:-$root/tools/sim_run.sh}

corner=""
grade=""
part_netlist=""
top_netlist=""
part_sdf=""
top_sdf=""
out=""
seeds="1"
extra=""
stream_edge=rise
port_phases=""

while [[ $# -gt 0 ]]; do
  case "$1" in
    --corner)       corner=$2; shift 2 ;;
    --grade)        grade=$2; shift 2 ;;
    --part-netlist) part_netlist=$2; shift 2 ;;
    --top-netlist)  top_netlist=$2; shift 2 ;;
    --part-sdf)     part_sdf=$2; shift 2 ;;
    --top-sdf)      top_sdf=$2; shift 2 ;;
    --out)          out=$2; shift 2 ;;
    --seeds)        seeds=$2; shift 2 ;;
    --plusargs)     extra=$2; shift 2 ;;
    --stream-edge)  stream_edge=$2; shift 2 ;;
    --port-phases)  port_phases=$2; shift 2 ;;
    *) echo "run_netlist.sh: unknown word '$1'" >&2; exit 5 ;;
  esac
done

if [[ -z $corner || -z $grade || -z $part_netlist || -z $top_netlist || -z $top_sdf || -z $out ]]; then
  echo "usage: run_netlist.sh --corner C --grade G --part-netlist F --top-netlist F [--part-sdf F] --top-sdf F" >&2
  echo "       --out DIR [--seeds 'N...'] [--plusargs '+A=B...'] [--stream-edge rise|fall]" >&2
  echo "       [--port-phases 'HIGH LOW']" >&2
  exit 5
fi

# clk_a period of the grade, and the mux phase its constraints state. The
# bench derives its own limit from the period, which must agree.
grade_file=$root/constraints/prx_grade_$grade.sdc
if [[ ! -f $grade_file ]]; then
  echo "run_netlist.sh: no constraints/prx_grade_$grade.sdc for grade '$grade'" >&2
  exit 5
fi
period=$(awk '$1 == "set" && $2 == "clk_a_period" { print $3 }' "$grade_file")
stated=$(awk '$1 == "set" && $2 == "mux_min_phase" { print $3 }' "$grade_file")
if ! [[ $period =~ ^[0-9]+\.[0-9]+$ && $stated =~ ^[0-9]+\.[0-9]+$ ]]; then
  echo "run_netlist.sh: $grade_file gives no clk_a_period and mux_min_phase" >&2
  exit 5
fi

# Stated minimum phases of core_clk_out. The bench takes one limit for both
# kinds, so it gets the lower figure, and each kind is compared below with
# its own.
port_limit=0
if [[ -n $port_phases ]]; then
  read -r port_high port_low port_rest <<< "$port_phases"
  number='^[0-9]+(\.[0-9]+)?$'
  if ! [[ ${port_high:-} =~ $number && ${port_low:-} =~ $number && -z ${port_rest:-} ]]; then
    echo "run_netlist.sh: --port-phases needs two figures in ns, high and low, not '$port_phases'" >&2
    exit 5
  fi
  port_limit=$(awk -v high="$port_high" -v low="$port_low" 'BEGIN { print (high < low ? high : low) }')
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

# =============================================================================
# Delays
# =============================================================================
scope=prx_switch_tb.dut
tests/netlist_sdf.sh --scope "$scope" --part-netlist "$part_netlist" --top-netlist "$top_netlist" \
  ${part_sdf:+--part-sdf "$part_sdf"} --top-sdf "$top_sdf" --out "$out"
annotation=(--sdf-value "$value")
cuts=()
while IFS=$'\t' read -r sdf_scope sdf_file cut; do
  annotation+=(--sdf "$sdf_scope=$sdf_file")
  cuts+=("$cut")
done < "$out/sdf_scopes.tsv"

# =============================================================================
# Runs
# =============================================================================
# The bench holds the mux output to the grade's shortest phase, and
# core_clk_out to the stated phases when they are given. The stream is
# taken on the rising edge of core_clk_out, as its receiver takes it,
# because at the slow corner the outputs switch after the falling edge.
#
# Timing checks are judged from 50 ns, where the bench arms its own checks.
# Before that every flop starts from X, the resets take up to 6 ns to reach
# them, and the core clock is X until the first falling edge of each input
# clock has cleared the mux enables.
failures=0
count=0
for seed in $seeds; do
  count=$((count + 1))
  log=$out/seed$seed.log
  checks=$out/seed$seed.timing.tsv
  # shellcheck disable=SC2086
  if "$sim" "${annotation[@]}" --timing-report "$checks" "$out/files.f" prx_switch_tb \
       "+seed=$seed" "+period_ns=$period" "+port_min_phase_ns=$port_limit" "+stream_edge=$stream_edge" $extra \
       > "$log" 2>&1 && grep -q '^SWITCH PASS' "$log"; then
    bench=pass
  else
    bench=FAIL
  fi
  limit=$(sed -n 's/^clk_a period .* mux output phases at least \([0-9.]*\) ns$/\1/p' "$log" | head -1)
  if [[ -z $limit ]]; then
    bench=FAIL
    limit_note="no limit line in $log"
  elif awk -v limit="$limit" -v stated="$stated" 'BEGIN { exit !(limit - stated < 0.0005 && stated - limit < 0.0005) }'; then
    limit_note="at least $limit ns at clk_a $period ns"
  else
    bench=FAIL
    limit_note="bench limit $limit ns, but $stated ns in constraints/prx_grade_$grade.sdc"
  fi
  if [[ -z $part_sdf ]]; then
    judged="not judged"
    echo "timing checks not judged: without the partition SDF most cells have no delay, and the memory models flag every edge" \
      > "$out/seed$seed.judge"
  elif python3 tests/switch/judge_checks.py "$checks" --list "$out/sync_stages.tsv" --dropped "${cuts[@]}" \
         --require-cut --from-ns 50 --reason "power-up from X" --events "$log" > "$out/seed$seed.judge" 2>&1; then
    judged=pass
  else
    judged=FAIL
  fi

  port_line=$(grep -m 1 '^core_clk_out:' "$log" || true)
  if [[ -z $port_phases ]]; then
    port="not judged"
    port_note="no stated phases given"
  elif [[ $port_line =~ shortest\ ([0-9.]+)\ ns\ high,\ ([0-9.]+)\ ns\ low ]]; then
    port_note="stated minimum ${port_high} ns high, ${port_low} ns low"
    if awk -v high="${BASH_REMATCH[1]}" -v low="${BASH_REMATCH[2]}" -v high_min="$port_high" -v low_min="$port_low" \
         'BEGIN { exit !(high + 0.0005 >= high_min && low + 0.0005 >= low_min) }'; then
      port=pass
    else
      port=FAIL
      port_note="under the $port_note"
    fi
  else
    port=FAIL
    port_note="no core_clk_out line in $log"
  fi

  result=pass
  if [[ $bench == FAIL || $judged == FAIL || $port == FAIL ]]; then
    result=FAIL
    failures=$((failures + 1))
  fi

  echo "$corner $grade seed $seed: $result (bench $bench, timing checks $judged, core_clk_out $port)"
  mux_line=$(grep -m 1 'core phases' "$log" | sed 's/.*phases, /mux output: /' || true)
  echo "  ${mux_line:-mux output: no figures}, $limit_note"
  if [[ -n $port_line ]]; then
    echo "  $port_line, $port_note"
  elif [[ $port == FAIL ]]; then
    echo "  core_clk_out: $port_note"
  fi
  sed 's/^/  /' "$out/seed$seed.judge"
  if [[ $bench == FAIL ]]; then
    grep -m 1 'mux output phases under' "$log" | sed 's/^/  /' || true
    grep -E '^ERROR|%Error|error:|^sim_run.sh' "$log" | sed -E 's/^ERROR [0-9]+: //' | sort | uniq -c | sort -rn | head -8 || true
  fi
done

echo "$((count - failures)) passed, $failures failed"
[[ $failures -eq 0 ]]

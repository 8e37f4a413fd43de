#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_scan.sh  Scan shift through the chains of one netlist
# -----------------------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cells=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
sim=${SIM_CMD:-$root/tools/sim_run.sh}

level=""
part_netlist=""
top_netlist=""
part_report=""
top_report=""
part_sdf=""
top_sdf=""
out=""
seed=1

while [[ $# -gt 0 ]]; do
  case "$1" in
    --level)        level=$2; shift 2 ;;
    --part-netlist) part_netlist=$2; shift 2 ;;
    --top-netlist)  top_netlist=$2; shift 2 ;;
    --part-report)  part_report=$2; shift 2 ;;
    --top-report)   top_report=$2; shift 2 ;;
    --part-sdf)     part_sdf=$2; shift 2 ;;
    --top-sdf)      top_sdf=$2; shift 2 ;;
    --out)          out=$2; shift 2 ;;
    --seed)         seed=$2; shift 2 ;;
    *) echo "run_scan.sh: unknown word '$1'" >&2; exit 5 ;;
  esac
done

if [[ -z $level || -z $part_netlist || -z $part_report || -z $out ]] \
   || [[ $level == prx_top && ( -z $top_netlist || -z $top_report ) ]]; then
  echo "usage: run_scan.sh --level prx_part|prx_top --part-netlist F --part-report F" >&2
  echo "       [--top-netlist F --top-report F] [--part-sdf F [--top-sdf F]] --out DIR [--seed N]" >&2
  exit 5
fi

mkdir -p "$out"
cd "$root"

# =============================================================================
# Chain lengths
# =============================================================================
# A partition chain counts its elements. A top chain counts its own flops
# and then each partition's chain of the same index, which stands in the
# report as one element per partition. Lockup latches add no cycle.
partitions=4
lengths=$(awk -v level="$level" -v partitions="$partitions" '
  FNR == NR && /^chain/ { part[$2] = $3; next }
  /^chain/ { top[$2] = $3 }
  END {
    for (chain = 0; chain < 8; chain++) {
      if (!(chain in part)) { print "missing chain " chain > "/dev/stderr"; exit 1 }
      length_of = level == "prx_top" ? top[chain] - partitions + partitions * part[chain] : part[chain]
      printf "+length%d=%d ", chain, length_of
    }
  }' "$part_report" ${top_report:+"$top_report"})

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
  if [[ $level == prx_top ]]; then
    echo "$top_netlist"
    echo tests/scan/prx_scan_top.sv
  else
    echo tests/scan/prx_scan_part.sv
  fi
  echo tests/scan/prx_scan_tb.sv
} > "$out/files.f"

# Extracted delays where given, otherwise cells without delays. The timing
# checks of the synchronizers' first stages are taken out of the SDF, as in
# the switch simulation.
timing=(--zero-delay)
cuts=()
scope=prx_scan_tb.level.dut
if [[ -n $part_sdf ]]; then
  timing=(--sdf-value max)
  python3 tests/sync_stages.py --level "$level" --part-netlist "$part_netlist" ${top_netlist:+--top-netlist "$top_netlist"} \
    --scope "$scope" --out "$out/sync_stages.tsv"
  if [[ $level == prx_top ]]; then
    python3 tests/switch/sdf_cut.py "$top_sdf" "$out/prx_top_cells.sdf" --drop-celltype prx_part \
      --drop-checks "$out/sync_stages.tsv" --scope "$scope" --dropped "$out/cut_top.txt" > /dev/null
    timing+=(--sdf "$scope=$out/prx_top_cells.sdf")
    cuts+=("$out/cut_top.txt")
    for part in $(seq 0 $((partitions - 1))); do
      python3 tests/switch/sdf_cut.py "$part_sdf" "$out/prx_part$part.sdf" --drop-checks "$out/sync_stages.tsv" \
        --scope "$scope.u_part$part" --dropped "$out/cut_part$part.txt" > /dev/null
      timing+=(--sdf "$scope.u_part$part=$out/prx_part$part.sdf")
      cuts+=("$out/cut_part$part.txt")
    done
  else
    python3 tests/switch/sdf_cut.py "$part_sdf" "$out/prx_part.sdf" --drop-checks "$out/sync_stages.tsv" \
      --scope "$scope" --dropped "$out/cut_part.txt" > /dev/null
    timing+=(--sdf "$scope=$out/prx_part.sdf")
    cuts+=("$out/cut_part.txt")
  fi
fi

# =============================================================================
# Shift
# =============================================================================
log=$out/scan.log
# shellcheck disable=SC2086
if "$sim" "${timing[@]}" --timing-report "$out/timing.tsv" "$out/files.f" prx_scan_tb \
     "+seed=$seed" $lengths > "$log" 2>&1 && grep -q '^SCAN PASS' "$log"; then
  result=pass
else
  result=FAIL
fi

grep '^chain ' "$log" | sed "s/^/$level /" || true

# Every violation counts from 10 ns. The first scan_clk edge comes at 40 ns
# and the port resets are held inactive from the start, but the tie cells
# and clock inverters leave X only after their own delay, and two such
# first transitions can meet in a recovery window at a flop without reset.
if [[ ${#cuts[@]} -gt 0 ]]; then
  python3 tests/switch/judge_checks.py "$out/timing.tsv" --list "$out/sync_stages.tsv" --dropped "${cuts[@]}" \
    --require-cut --from-ns 10 --reason "power-up from X" > "$out/judge.txt" 2>&1 || result=FAIL
  sed "s/^/$level /" "$out/judge.txt"
else
  echo "$level timing checks: none, the run has no delays"
fi

echo "$level scan shift: $result (log $log)"
[[ $result == pass ]]

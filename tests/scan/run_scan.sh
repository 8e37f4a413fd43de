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

# Extracted delays where given, otherwise cells without delays
timing=(--zero-delay)
if [[ -n $part_sdf ]]; then
  timing=(--sdf-value max)
  if [[ $level == prx_top ]]; then
    python3 tests/switch/sdf_cut.py "$top_sdf" "$out/prx_top_cells.sdf" --drop-celltype prx_part > /dev/null
    timing+=(--sdf "prx_scan_tb.level.dut=$out/prx_top_cells.sdf")
    for part in $(seq 0 $((partitions - 1))); do
      timing+=(--sdf "prx_scan_tb.level.dut.u_part$part=$part_sdf")
    done
  else
    timing+=(--sdf "prx_scan_tb.level.dut=$part_sdf")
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

# Timing checks of standard cells count from the first scan_clk edge at
# 40 ns on. Those of the memories, which take no part in the shift, and
# those of the power-up from X are left out.
violations=$(awk -F'\t' 'NR > 1 && $1 >= 40000 && $3 ~ /^sg13g2_/ { count++ } END { print count + 0 }' \
  "$out/timing.tsv" 2> /dev/null || echo 0)
echo "$level timing-check violations on standard cells: $violations"
if [[ $violations -ne 0 ]]; then
  awk -F'\t' 'NR > 1 && $1 >= 40000 && $3 ~ /^sg13g2_/ { print "  " $2, $4 }' "$out/timing.tsv" \
    | sort | uniq -c | sort -rn | head -10
  result=FAIL
fi

echo "$level scan shift: $result (log $log)"
[[ $result == pass ]]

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
part_sdf=""
top_sdf=""
corner=""
out=""
plusargs=()

while [[ $# -gt 0 ]]; do
  case "$1" in
    --name)         name=$2; shift 2 ;;
    --part-netlist) part_netlist=$2; shift 2 ;;
    --top-netlist)  top_netlist=$2; shift 2 ;;
    --part-sdf)     part_sdf=$2; shift 2 ;;
    --top-sdf)      top_sdf=$2; shift 2 ;;
    --corner)       corner=$2; shift 2 ;;
    --out)          out=$2; shift 2 ;;
    --late-setup)   plusargs+=(+late_setup); shift ;;
    --phase)        plusargs+=("+phase_ns=$2"); shift 2 ;;
    *) echo "run_apb_reset.sh: unknown word '$1'" >&2; exit 5 ;;
  esac
done

if [[ -z $name || -z $out ]] || [[ -n $part_netlist && -z $top_netlist ]] \
   || [[ -n $top_netlist && -z $part_netlist ]] || [[ -n $corner && -z $top_netlist ]] \
   || [[ -n $corner && ( -z $part_sdf || -z $top_sdf ) ]] || [[ -z $corner && -n $part_sdf$top_sdf ]]; then
  echo "usage: run_apb_reset.sh --name N [--part-netlist F --top-netlist F" >&2
  echo "       [--corner slow|typ|fast --part-sdf F --top-sdf F]] --out DIR [--late-setup] [--phase NS]" >&2
  echo "       without netlists the RTL is simulated, and without a corner the netlists run without delays" >&2
  exit 5
fi

for file in "$part_netlist" "$top_netlist" "$part_sdf" "$top_sdf"; do
  if [[ -n $file && ! -s $file ]]; then
    echo "$name: FAIL, $file not found"
    exit 1
  fi
done

mkdir -p "$out"
out=$(cd "$out" && pwd)
for file in part_netlist top_netlist part_sdf top_sdf; do
  [[ -z ${!file} ]] || printf -v "$file" '%s' "$(realpath "${!file}")"
done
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
    echo tests/apb_reset/prx_apb_reset_probe_netlist.sv
  else
    sed -e 's#//.*##' -e '/^[[:space:]]*$/d' rtl/part/files.f rtl/top/files.f | awk '!seen[$0]++'
    echo tests/apb_reset/prx_apb_reset_probe_rtl.sv
  fi
  echo tests/apb_reset/prx_apb_reset_tb.sv
} > "$out/files.f"

# =============================================================================
# Delays
# =============================================================================
# Without a corner the netlist runs without delays, and the memories' timing
# checks are off because they see only zero-delay edges. With one it takes
# the layout's SDF, slow with the late delays and fast with the early ones.
# test_mode and scan_en are held low throughout.
timing=(--zero-delay --no-timing-checks)
cuts=()
if [[ -n $corner ]]; then
  case "$corner" in
    fast) timing=(--sdf-value min) ;;
    *)    timing=(--sdf-value max) ;;
  esac
  tests/netlist_sdf.sh --scope prx_apb_reset_tb.dut --part-netlist "$part_netlist" --top-netlist "$top_netlist" \
    --part-sdf "$part_sdf" --top-sdf "$top_sdf" --out "$out" > "$out/sdf.log" 2>&1 \
    || { tail -5 "$out/sdf.log"; echo "$name first transfer after presetn: FAIL, SDF not cut (log $out/sdf.log)"; exit 1; }
  while IFS=$'\t' read -r sdf_scope sdf_file cut; do
    timing+=(--sdf "$sdf_scope=$sdf_file")
    cuts+=("$cut")
  done < "$out/sdf_scopes.tsv"
  timing+=(--timing-report "$out/timing.tsv")
fi

# =============================================================================
# Run
# =============================================================================
log=$out/apb_reset.log
status=0
"$sim" "${timing[@]}" "$out/files.f" prx_apb_reset_tb ${plusargs[@]+"${plusargs[@]}"} > "$log" 2>&1 || status=$?

bench=FAIL
if [[ $status -eq 0 ]] && grep -q '^APB RESET PASS' "$log" && ! grep -q '^ERROR' "$log"; then
  bench=pass
fi

# Every flop starts from X, and the resets reach them within a few ns, so
# timing checks are judged from 50 ns as in the switch simulation
judged="not judged"
if [[ -n $corner ]]; then
  if python3 tests/switch/judge_checks.py "$out/timing.tsv" --list "$out/sync_stages.tsv" --dropped "${cuts[@]}" \
       --require-cut --from-ns 50 --reason "power-up from X" --events "$log" > "$out/judge.txt" 2>&1; then
    judged=pass
  else
    judged=FAIL
  fi
fi

grep -E '^(ordinary refused write: |phase [0-9.]+ ns: [0-9]+ first|first transfers: )' "$log" | sed "s/^/$name /" || true
[[ -z $corner ]] || head -n 12 "$out/judge.txt" | sed "s/^/$name /"
if [[ $bench == pass && $judged != FAIL ]]; then
  echo "$name first transfer after presetn: pass, timing checks $judged (log $log)"
  exit 0
fi
grep -m 10 -E '^ERROR|^APB RESET FAIL|%Error|error:|^sim_run.sh' "$log" | sed "s/^/$name   /" || true
echo "$name first transfer after presetn: FAIL, exit $status, bench $bench, timing checks $judged (log $log)"
exit 1

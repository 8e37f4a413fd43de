#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# eco1_bench.sh  Testbench runs on the ECO 1 sources
# -----------------------------------------------------------------------------
#
# SIM_CMD is called as SIM_CMD FILE_LIST TOP PLUSARGS, as in
# tests/run_switch.sh. Without it the bench is built and run with Verilator.
# --test takes one run of runs.txt by its test name, and --plusargs runs one
# set of plusargs in its place, also one that runs.txt does not list.

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
src=build/eco1/src
rtl=""
out=build/eco1/bench
only=""
plusargs=""
limit=300

while [[ $# -gt 0 ]]; do
  case "$1" in
    --src)      src=$2; shift 2 ;;
    --rtl)      rtl=$2; shift 2 ;;
    --out)      out=$2; shift 2 ;;
    --test)     only=$2; shift 2 ;;
    --plusargs) plusargs=$2; shift 2 ;;
    --limit)    limit=$2; shift 2 ;;
    *) echo "eco1_bench.sh: unknown argument '$1'" >&2; exit 5 ;;
  esac
done
rtl=${rtl:-$src/rtl}
cd "$root"
mkdir -p "$out"

# =============================================================================
# File list
# =============================================================================
# PDK models first, then the design file's order with the patched copies
cells=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
{
  for macro in RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist \
               RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist \
               RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
    echo "$cells/sg13g2_sram/verilog/$macro.v"
  done
  echo "$cells/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$cells/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  python3 -c 'import json, sys
design = json.load(open(sys.argv[1]))
print("\n".join(design["files"] + design["bench"]["files"]))' designs/prx_top.json \
    | sed -e "s#^rtl/#$rtl/#" -e "s#^model/#$src/model/#" -e "s#^tb/#$src/tb/#"
} > "$out/files.f" || { echo "eco1_bench.sh: no file list from designs/prx_top.json"; exit 1; }

missing=0
while read -r file; do
  if [[ ! -f $file ]]; then
    echo "eco1_bench.sh: $file not found"
    missing=1
  fi
done < "$out/files.f"
[[ $missing -eq 0 ]] || exit 1

# =============================================================================
# Runs
# =============================================================================
runs=()
if [[ -n $plusargs ]]; then
  runs=("$plusargs")
else
  while read -r line; do
    [[ -z $line ]] && continue
    [[ -n $only && $line != *"+test=$only "* && $line != *"+test=$only" ]] && continue
    runs+=("$line")
  done < "$src/tb/runs.txt"
fi
if [[ ${#runs[@]} -eq 0 ]]; then
  echo "eco1_bench.sh: no run in $src/tb/runs.txt${only:+ for +test=$only}"
  echo "0 passed, 1 failed"
  exit 1
fi

# Verilator builds the bench once for all runs
if [[ -n ${SIM_CMD:-} ]]; then
  # shellcheck disable=SC2206
  sim=($SIM_CMD "$out/files.f" prx_tb)
else
  echo "building with Verilator, log in $out/compile.log"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j "${NUM_THREADS:-4}" --top-module prx_tb \
    -f "$out/files.f" -Mdir "$out/obj" -o prx_tb > "$out/compile.log" 2>&1 \
    || { tail -20 "$out/compile.log"; echo "0 passed, ${#runs[@]} failed"; exit 1; }
  sim=("$out/obj/prx_tb")
fi

passed=0
failed=0
total=0
for line in "${runs[@]}"; do
  name=$(sed -n 's/.*+test=\([^ ]*\).*/\1/p' <<< "$line")
  name=${name:-workload}
  log=$out/$name.log
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout "$limit" "${sim[@]}" $line > "$log" 2>&1
  status=$?
  seconds=$(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { printf "%.1f", end - start }')
  total=$(awk -v total="$total" -v seconds="$seconds" 'BEGIN { printf "%.1f", total + seconds }')
  errors=$(grep -c '^ERROR' "$log")
  if [[ $status -eq 0 && $errors -eq 0 ]] && grep -q '^BENCH PASS' "$log"; then
    passed=$((passed + 1))
    printf '%-14s pass  %6s s\n' "$name" "$seconds"
  else
    failed=$((failed + 1))
    printf '%-14s FAIL  %6s s  exit %d, %d errors, see %s\n' "$name" "$seconds" "$status" "$errors" "$log"
    grep -m 3 -E '^ERROR|^BENCH FAIL|%Error' "$log" | sed 's/^/  /'
  fi
done

echo "$passed passed, $failed failed, $total s of runs"
[[ $failed -eq 0 ]]

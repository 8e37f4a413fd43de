#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# equiv_job.sh  eqcheck job of a netlist against the RTL
# -----------------------------------------------------------------------------

set -euo pipefail

top=""
netlist=""
work=""
stages=""
threads=4
scan=0
lists=()
boxes=()
clocks=()

while [[ $# -gt 0 ]]; do
  case "$1" in
    --top)      top=$2; shift 2 ;;
    --netlist)  netlist=$2; shift 2 ;;
    --work)     work=$2; shift 2 ;;
    --files)    lists+=("$2"); shift 2 ;;
    --stages)   stages=$2; shift 2 ;;
    --blackbox) boxes+=("$2"); shift 2 ;;
    --clock)    clocks+=("$2"); shift 2 ;;
    --scan)     scan=1; shift ;;
    --threads)  threads=$2; shift 2 ;;
    *) echo "equiv_job.sh: unknown word '$1'" >&2; exit 5 ;;
  esac
done

if [[ -z $top || -z $netlist || -z $work || ${#lists[@]} -eq 0 || ${#clocks[@]} -eq 0 ]]; then
  echo "usage: equiv_job.sh --top T --netlist N --work DIR --files F.f... --clock C..." >&2
  echo "       [--stages DIR] [--blackbox M]... [--scan] [--threads N]" >&2
  exit 5
fi

# =============================================================================
# Libraries
# =============================================================================
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
corner=slow_1p08V_125C
libraries=("$kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib")
for macro in RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist; do
  libraries+=("$kit/sg13g2_sram/lib/${macro}_$corner.lib")
done

# =============================================================================
# Inputs
# =============================================================================
# eqcheck refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the resolved folder with copies one level down.
mkdir -p "$work"
work=$(readlink -f "$work")
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

reference_words=(--top "$top" --threads "$threads" -o "$work/in/reference.v" --findings "$work/in/reference.findings")
for library in "${libraries[@]}"; do
  reference_words+=(--lib "$library")
done
for box in "${boxes[@]}"; do
  reference_words+=(--blackbox "$box")
done
# The levels' lists share some files, which are read once.
awk '{ sub(/(\/\/|#).*/, ""); if (NF && !seen[$1]++) print $1 }' "${lists[@]}" > "$work/sources.f"
reference_words+=(-f "$work/sources.f")

# A netlist with chains has scan outputs that the RTL ties low. They are
# taken off the reference and off a copy of the netlist.
if [[ $scan -eq 1 ]]; then
  reference_words+=(--remove-port scan_out)
fi

gatesyn ref "${reference_words[@]}" > "$work/reference.log" 2>&1 || {
  tail -n 20 "$work/reference.log" >&2
  exit 4
}

if [[ $scan -eq 1 ]]; then
  python3 - "$netlist" "$work/in/netlist.v" "$top" <<'EOF'
import re
import sys

source, target, top = sys.argv[1:4]
text = open(source).read()
head = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
ports = [name for name in re.split(r"\s*,\s*", head.group(1).strip()) if name and name != "scan_out"]
text = text[:head.start(1)] + ", ".join(ports) + text[head.end(1):]
text = re.sub(r"\boutput(\s*\[[^]]*\])?\s+scan_out\s*;", r"wire\1 scan_out;", text, count=1)
open(target, "w").write(text)
EOF
else
  cp "$netlist" "$work/in/netlist.v"
fi

hints=""
if [[ -n $stages && -d $stages ]]; then
  cp -r "$stages" "$work/in/stages"
  hints="hints: ['in/stages']"
fi

# =============================================================================
# Job
# =============================================================================
quoted() {
  local out=""
  for word in "$@"; do
    out+="${out:+, }'$word'"
  done
  printf '[%s]' "$out"
}

{
  echo "input_paths:"
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"
  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: $(quoted "${libraries[@]}")"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: $(quoted "${clocks[@]}")"
  # With several clocks the pulse guard can't be proved, so it is left to
  # the crossing checks of sign-off.
  if [[ ${#clocks[@]} -gt 1 ]]; then
    echo "control_rule: off"
  fi
  echo "constants: {scan_en: 0}"
  [[ -n $hints ]] && echo "$hints"
  echo "threads: $threads"
  echo "budget_wall_s: 3600"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -m1 "Verdict:" run.log || tail -n 5 run.log
exit $status

#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# sim_run.sh  Poppy run of a bench from a file list
# -----------------------------------------------------------------------------

set -euo pipefail

threads=${NUM_THREADS:-4}
words=(--threads "$threads" --timescale-override 1ns/1ps)
value=typ
sdf_files=()
timing_report=""

while [[ $# -gt 0 ]]; do
  case "$1" in
    --zero-delay)       words+=(-nospecify); shift ;;
    --sdf)              sdf_files+=("$2"); shift 2 ;;
    --sdf-value)        value=$2; shift 2 ;;
    --timing-report)    timing_report=$2; shift 2 ;;
    --no-timing-checks) words+=(-notimingchecks); shift ;;
    --activity)         words+=(--activity "$2"); shift 2 ;;
    --activity-scope)   words+=(--activity-scope "$2"); shift 2 ;;
    # Poppy takes this time in ticks, which are picoseconds under the
    # time scale set above
    --activity-from)    words+=(--activity-from "$(awk -v ns="$2" 'BEGIN { printf "%d", ns * 1000 }')"); shift 2 ;;
    --) shift; break ;;
    -*) echo "sim_run.sh: unknown option '$1'" >&2; exit 5 ;;
    *) break ;;
  esac
done

if [[ $# -lt 2 ]]; then
  echo "usage: sim_run.sh [--zero-delay] [--sdf SCOPE=FILE]... [--sdf-value min|typ|max]" >&2
  echo "       [--timing-report FILE] [--no-timing-checks] [--activity FILE] [--activity-scope S]" >&2
  echo "       [--activity-from NS] FILE_LIST TOP [+PLUSARG]..." >&2
  exit 5
fi
files=$1
top=$2
shift 2

for sdf in "${sdf_files[@]}"; do
  words+=(-sdf "$value:$sdf")
done
if [[ -n $timing_report ]]; then
  raw=$(mktemp)
  words+=(-tchk_report "$raw")
fi
if [[ -z $timing_report && ${#sdf_files[@]} -eq 0 ]]; then
  exec poppy sim "${words[@]}" -f "$files" --top "$top" "$@"
fi

log=$(mktemp)
trap 'rm -f "$log" ${raw:+"$raw"}' EXIT
status=0
poppy sim "${words[@]}" -f "$files" --top "$top" "$@" 2>&1 | tee "$log" || status=${PIPESTATUS[0]}

# Each SDF must be read whole: an instance that is not found or a line that
# does not parse leaves its delays and checks out without stopping the run
for sdf in "${sdf_files[@]}"; do
  line=$(grep -F "[sdf] ${sdf#*=} (" "$log" || true)
  if [[ $sdf == *=* ]]; then
    line=$(grep -F "scope ${sdf%%=*})" <<< "$line" || true)
  fi
  if [[ -z $line ]]; then
    echo "sim_run.sh: no annotation summary for $sdf" >&2
    [[ $status -ne 0 ]] || status=6
  elif ! grep -q '(0 not found, 0 CELLTYPE mismatch)' <<< "$line" || ! grep -q 'parse errors 0;' <<< "$line"; then
    echo "sim_run.sh: $sdf not annotated cleanly: $line" >&2
    [[ $status -ne 0 ]] || status=6
  fi
done

# Timing-check violations go out as time in ps, instance, cell and check,
# one a line under a header
if [[ -n $timing_report ]]; then
  if [[ ! -s $raw ]]; then
    echo "sim_run.sh: the simulator wrote no timing-check report" >&2
    [[ $status -ne 0 ]] || status=6
  fi
  awk -F'\t' 'BEGIN { OFS = "\t"; print "time_ps", "instance", "cell", "check" }
               NR > 1 { print $1, $2, $3, $4 }' "$raw" > "$timing_report"
fi
exit $status

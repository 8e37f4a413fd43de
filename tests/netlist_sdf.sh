#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# netlist_sdf.sh  Layout SDF cut for a netlist simulation of prx_top
# -----------------------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)

scope=""
part_netlist=""
top_netlist=""
part_sdf=""
top_sdf=""
out=""

while [[ $# -gt 0 ]]; do
  case "$1" in
    --scope)        scope=$2; shift 2 ;;
    --part-netlist) part_netlist=$2; shift 2 ;;
    --top-netlist)  top_netlist=$2; shift 2 ;;
    --part-sdf)     part_sdf=$2; shift 2 ;;
    --top-sdf)      top_sdf=$2; shift 2 ;;
    --out)          out=$2; shift 2 ;;
    *) echo "netlist_sdf.sh: unknown word '$1'" >&2; exit 5 ;;
  esac
done

if [[ -z $scope || -z $part_netlist || -z $top_netlist || -z $top_sdf || -z $out ]]; then
  echo "usage: netlist_sdf.sh --scope S --part-netlist F --top-netlist F [--part-sdf F] --top-sdf F --out DIR" >&2
  echo "       writes DIR/sdf_scopes.tsv: scope, SDF and list of cut instances, one row per annotation" >&2
  exit 5
fi

mkdir -p "$out"
rm -f "$out"/sdf_scopes.tsv "$out"/cut_*.txt

# =============================================================================
# Synchronizer first stages
# =============================================================================
# Only these may see a timing-check violation, so their checks are taken
# out of the SDF, and the cells' own limits of zero check nothing
python3 "$root/tests/sync_stages.py" --level prx_top --top-netlist "$top_netlist" --part-netlist "$part_netlist" \
  --scope "$scope" --out "$out/sync_stages.tsv"

# The top's delays stop at the partition pins, whose insides come from the
# partition's own file
python3 "$root/tests/switch/sdf_cut.py" "$top_sdf" "$out/prx_top_cells.sdf" --drop-celltype prx_part \
  --drop-checks "$out/sync_stages.tsv" --scope "$scope" --dropped "$out/cut_top.txt" > /dev/null
rows=("$scope"$'\t'"$out/prx_top_cells.sdf"$'\t'"$out/cut_top.txt")
if [[ -n $part_sdf ]]; then
  for part in 0 1 2 3; do
    python3 "$root/tests/switch/sdf_cut.py" "$part_sdf" "$out/prx_part$part.sdf" --drop-checks "$out/sync_stages.tsv" \
      --scope "$scope.u_part$part" --dropped "$out/cut_part$part.txt" > /dev/null
    rows+=("$scope.u_part$part"$'\t'"$out/prx_part$part.sdf"$'\t'"$out/cut_part$part.txt")
  done
fi
printf '%s\n' "${rows[@]}" > "$out/sdf_scopes.tsv"

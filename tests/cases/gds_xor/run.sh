#!/bin/bash
# -----------------------------------------------------------------------------
# run.sh  Layer-by-layer GDS comparison on tiny layouts
# -----------------------------------------------------------------------------

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

map_file=$FLOW_HOME/platforms/ihp-sg13g2/sg13g2.map
allowed="Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4"

for variant in released wire_moved strap_changed via4_added top_changed block_moved; do
  klayout -b -r "$here/generate.py" -rd variant=$variant -rd out="$work/$variant.gds" > "$work/$variant.log" 2>&1 \
    || { echo "generate $variant failed"; cat "$work/$variant.log"; exit 1; }
done

passed=0
failed=0

# expect NAME STATUS TOP [inside CELL] TEXT
expect() {
  local name=$1 status=$2 top=$3 text=$4
  shift 4
  klayout -b -r "$root/scripts/gds_xor.py" -rd before="$work/released.gds" -rd after="$work/$name.gds" \
    -rd top="$top" -rd map_file="$map_file" -rd may_change="$allowed" "$@" -rd report="$work/$name.rpt" \
    > "$work/$name.out" 2>&1
  local result=$?
  if { [ "$status" -eq 0 ] && [ $result -eq 0 ]; } || { [ "$status" -ne 0 ] && [ $result -ne 0 ]; }; then
    if grep -q "^gds_xor" "$work/$name.rpt"; then
      passed=$((passed + 1))
      echo "$name: $text"
      grep '^FAIL' "$work/$name.rpt"
      return
    fi
  fi
  failed=$((failed + 1))
  echo "$name: expected exit $status, got $result"
  cat "$work/$name.out"
}

expect released 0 block "unchanged block passes"
expect wire_moved 0 block "Metal2 wire and Via3 added in the block pass"
expect strap_changed 1 block "a Metal5 strap changed fails"
expect via4_added 1 block "a Via4 via added fails"
expect wire_moved 0 chip "the block's Metal2 change inside the top passes" -rd inside=block
expect top_changed 1 chip "a Metal2 wire of the top's own fails" -rd inside=block
expect block_moved 1 chip "a third block instance fails" -rd inside=block

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

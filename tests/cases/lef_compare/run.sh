#!/bin/bash
# -----------------------------------------------------------------------------
# run.sh  Abstract comparison on reordered and changed pins
# -----------------------------------------------------------------------------

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# pin NAME Y
pin() {
  printf '  PIN %s\n    DIRECTION INPUT ;\n    PORT\n      LAYER Metal4 ;\n        RECT  %s 0 %s 1 ;\n    END\n  END %s\n' \
    "$1" "$2" "$(echo "$2 + 0.2" | bc)" "$1"
}

# lef FILE PIN...
lef() {
  local file=$1
  shift
  {
    printf 'VERSION 5.8 ;\nMACRO block\n  CLASS BLOCK ;\n  SIZE 100 BY 100 ;\n'
    for entry in "$@"; do
      pin ${entry%:*} ${entry#*:}
    done
    printf '  OBS\n    LAYER Metal1 ;\n      RECT  0 0 100 100 ;\n  END\nEND block\nEND LIBRARY\n'
  } > "$work/$file"
}

lef released.lef a:10 b:20 VDD:30
lef reordered.lef VDD:30 a:10 b:20
lef moved.lef a:10 b:21 VDD:30
lef missing.lef a:10 VDD:30

passed=0
failed=0

# expect NAME STATUS TEXT
expect() {
  python3 "$root/scripts/lef_compare.py" --released "$work/released.lef" --written "$work/$1.lef" > "$work/$1.log" 2>&1
  local result=$?
  if [ $result -eq "$2" ] && grep -q "^lef_compare: 3 pins" "$work/$1.log"; then
    passed=$((passed + 1))
    echo "$1: $3"
    grep '^FAIL' "$work/$1.log"
  else
    failed=$((failed + 1))
    echo "$1: expected exit $2, got $result"
    cat "$work/$1.log"
  fi
}

expect reordered 0 "the same pins in another order pass"
expect moved 1 "a pin moved by 1 um fails"
expect missing 1 "a pin left out fails"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

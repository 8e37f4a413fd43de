#!/bin/bash
# -----------------------------------------------------------------------------
# run.sh  ECO 1 patched copy with good, stale and missing patches
# -----------------------------------------------------------------------------

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

passed=0
failed=0

# expect NAME FAILS PATTERN TEXT PATCH...
expect() {
  local name=$1 want=$2 pattern=$3 text=$4
  shift 4
  make --no-print-directory -C "$root" eco1-src ECO1_DIR="$work/$name" ECO1_PATCHES="$*" \
    > "$work/$name.log" 2>&1 < /dev/null
  local status=$?
  if [ $((status != 0)) -eq "$want" ] && grep -q "$pattern" "$work/$name.log"; then
    passed=$((passed + 1))
    echo "$name: $text"
    grep 'eco1:\|No such file' "$work/$name.log"
  else
    failed=$((failed + 1))
    echo "$name: exit $status without the expected result"
    tail -5 "$work/$name.log"
  fi
}

expect good 0 '^eco1: applied eco/eco1/rtl.patch$' "applies" eco/eco1/rtl.patch
if grep -q 'irq_refused_enable' "$work/good/src/rtl/top/prx_apb.sv" 2>/dev/null \
   && ! grep -q 'irq_refused' "$root/rtl/top/prx_apb.sv"; then
  passed=$((passed + 1))
  echo "good: the copy holds the change and rtl/ does not"
else
  failed=$((failed + 1))
  echo "good: the change is not in the copy alone"
fi

expect stale 1 "^eco1: $here/stale.patch does not apply$" "fails on a hunk whose context is gone" \
  "$here/stale.patch"
expect twice 1 '^eco1: eco/eco1/rtl.patch does not apply$' "fails on a patch applied a second time" \
  eco/eco1/rtl.patch eco/eco1/rtl.patch
expect missing 1 "$here/missing.patch: No such file" "fails on a patch that is not there" \
  "$here/missing.patch"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

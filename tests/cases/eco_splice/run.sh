#!/bin/bash
# -----------------------------------------------------------------------------
# run.sh  Splice of rerouted nets on good and bad DEF pairs
# -----------------------------------------------------------------------------

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# def FILE COMPONENT_X NETS...
def() {
  local file=$1 x=$2
  shift 2
  {
    printf 'VERSION 5.8 ;\nDESIGN block ;\nUNITS DISTANCE MICRONS 1000 ;\n'
    printf 'COMPONENTS 2 ;\n    - u1 sg13g2_inv_1 + PLACED ( %s 0 ) N ;\n    - u2 sg13g2_inv_1 + PLACED ( 5000 0 ) N ;\nEND COMPONENTS\n' "$x"
    printf 'PINS 0 ;\nEND PINS\n'
    printf 'NETS %s ;\n' $#
    for net in "$@"; do
      printf '    - %s ( u1 Y ) ( u2 A ) + USE SIGNAL\n      + ROUTED Metal2 ( 100 0 ) ( 5100 * ) ;\n' "$net"
    done
    printf 'END NETS\nEND DESIGN\n'
  } > "$work/$file"
}

def released.def 0 a b c
def routed.def 0 b new
def moved.def 480 b new
printf 'b\nnew\n' > "$work/touched.txt"
printf 'b\nlost\n' > "$work/lost.txt"

passed=0
failed=0

# expect NAME STATUS ROUTED TOUCHED TEXT
expect() {
  python3 "$root/scripts/eco_splice.py" --base "$work/released.def" --routed "$work/$3" --touched "$work/$4" \
    --out "$work/$1.def" > "$work/$1.log" 2>&1
  local result=$?
  if [ $result -eq "$2" ]; then
    passed=$((passed + 1))
    echo "$1: $5"
    cat "$work/$1.log"
  else
    failed=$((failed + 1))
    echo "$1: expected exit $2, got $result"
    cat "$work/$1.log"
  fi
}

expect spliced 0 routed.def touched.txt "a rerouted and a new net are taken in"
grep -q '^NETS 4 ;' "$work/spliced.def" || { failed=$((failed + 1)); echo "spliced: no NETS 4 line"; }
expect moved 1 moved.def touched.txt "a routed DEF with a moved cell is refused"
expect lost 1 routed.def lost.txt "a touched net missing from the routed DEF is refused"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# lef_compare.py  Compare two abstracts of one block, pin order aside
# -----------------------------------------------------------------------------
"""Compare a block's LEF with its released LEF. The writer may list the
pins in another order, so each PIN block is compared by name, and the rest
of the file line by line. Any other difference, or a file without a MACRO,
fails."""

import argparse
import re
import sys


def blocks(path):
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        sys.exit(f"lef_compare: {error}")
    if not any(re.match(r"MACRO \S+", line) for line in lines):
        sys.exit(f"lef_compare: {path} holds no MACRO")
    rest = []
    pins = {}
    name = None
    for line in lines:
        match = re.match(r"  PIN (\S+)$", line)
        if match and name is None:
            name = match.group(1)
            if name in pins:
                sys.exit(f"lef_compare: pin {name} twice in {path}")
            pins[name] = []
        if name is None:
            rest.append(line)
        else:
            pins[name].append(line)
            if line == f"  END {name}":
                name = None
    if name is not None:
        sys.exit(f"lef_compare: pin {name} in {path} has no end")
    return rest, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--released", required=True)
    parser.add_argument("--written", required=True)
    args = parser.parse_args()

    released_rest, released_pins = blocks(args.released)
    written_rest, written_pins = blocks(args.written)
    faults = []
    for name in sorted(set(released_pins) ^ set(written_pins)):
        faults.append(f"pin {name} is in one file only")
    for name in sorted(set(released_pins) & set(written_pins)):
        if released_pins[name] != written_pins[name]:
            faults.append(f"pin {name} differs")
    if released_rest != written_rest:
        faults.append("the lines outside the pins differ")
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"lef_compare: {len(released_pins)} pins, {len(faults)} differences: {'FAIL' if faults else 'PASS'}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()

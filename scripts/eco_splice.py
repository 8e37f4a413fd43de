#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_splice.py  Put an ECO's rerouted nets into the released DEF
# -----------------------------------------------------------------------------
"""Replace the NETS entries of the touched nets in the released DEF with
those of the ECO's routed DEF, and add its new nets. Every other line of the
released DEF is kept as it is. The two files must hold the same cells and
pins, and every touched net must be in the routed DEF."""

import argparse
import re
import sys


def sections(path):
    """Header, NETS entries by name in order, and trailer of a DEF"""
    lines = open(path).read().split("\n")
    try:
        start = next(i for i, line in enumerate(lines) if re.match(r"NETS \d+ ;$", line))
        end = next(i for i, line in enumerate(lines) if line == "END NETS")
    except StopIteration:
        sys.exit(f"eco_splice: no NETS section in {path}")
    entries = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        match = re.match(r"\s*- (\S+)", line)
        if match and current is None:
            current = match.group(1)
            entries[current] = []
            order.append(current)
        if current is None:
            sys.exit(f"eco_splice: unparsed line in the NETS section of {path}: {line}")
        entries[current].append(line)
        if line.rstrip().endswith(";"):
            current = None
    if current is not None:
        sys.exit(f"eco_splice: net {current} in {path} has no end")
    declared = int(lines[start].split()[1])
    if declared != len(order):
        sys.exit(f"eco_splice: {path} declares {declared} nets and holds {len(order)}")
    return lines[:start], entries, order, lines[end:]


def block(lines, name):
    """A section of the header, such as COMPONENTS or PINS"""
    text = "\n".join(lines)
    match = re.search(rf"^{name} \d+ ;$.*?^END {name}$", text, re.M | re.S)
    if not match:
        sys.exit(f"eco_splice: no {name} section")
    return match.group(0)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--touched", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    touched = [name for name in open(args.touched).read().split("\n") if name.strip()]
    if not touched:
        sys.exit("eco_splice: no touched net")
    head, entries, order, tail = sections(args.base)
    routed_head, routed_entries, _, _ = sections(args.routed)

    for name in ("COMPONENTS", "PINS"):
        if block(head, name) != block(routed_head, name):
            sys.exit(f"eco_splice: the {name} of the routed DEF differ from the released DEF's")

    added = []
    for name in touched:
        if name not in routed_entries:
            sys.exit(f"eco_splice: touched net {name} is not in the routed DEF")
        if name not in entries:
            added.append(name)
        entries[name] = routed_entries[name]
    order += added

    header = [line for line in head]
    body = [f"NETS {len(order)} ;"]
    for name in order:
        body += entries[name]
    with open(args.out, "w") as out:
        out.write("\n".join(header + body + tail))
    print(f"eco_splice: {len(touched)} nets taken from {args.routed}, {len(added)} of them new, "
          f"{len(order)} nets in {args.out}")


if __name__ == "__main__":
    main()

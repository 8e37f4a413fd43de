#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# sdf_cut.py  Drop SDF cells of chosen types, or the checks of chosen cells
# -----------------------------------------------------------------------------

import argparse
import re
import sys

CELL = re.compile(r"^ \(CELL\n", re.M)
CELLTYPE = re.compile(r'\(CELLTYPE "([^"]*)"\)')
INSTANCE = re.compile(r"\(INSTANCE\s*([^)]*?)\s*\)")
TIMINGCHECK = re.compile(r"\n[ \t]*\(TIMINGCHECK\b")


def without_checks(cell):
    """The cell with its TIMINGCHECK blocks taken out, and their count."""
    count = 0
    while True:
        match = TIMINGCHECK.search(cell)
        if not match:
            return cell, count
        depth = 0
        for position in range(cell.index("(", match.start()), len(cell)):
            depth += {"(": 1, ")": -1}.get(cell[position], 0)
            if depth == 0:
                break
        else:
            sys.exit("sdf_cut.py: unbalanced TIMINGCHECK block")
        cell = cell[: match.start()] + cell[position + 1:]
        count += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdf")
    parser.add_argument("out")
    parser.add_argument("--drop-celltype", action="append", default=[])
    parser.add_argument("--drop-checks", metavar="LIST",
                        help="instances whose timing checks are dropped, first column of a list with a header")
    parser.add_argument("--scope", default="", help="hierarchical name the SDF is annotated at")
    parser.add_argument("--dropped", metavar="FILE", help="instances whose checks were dropped, one a line")
    arguments = parser.parse_args()
    if arguments.drop_checks and not arguments.scope:
        parser.error("--drop-checks needs --scope")

    with open(arguments.sdf) as handle:
        text = handle.read()
    starts = [match.start() for match in CELL.finditer(text)]
    if not starts:
        sys.exit(f"sdf_cut.py: no cells in {arguments.sdf}")

    listed = set()
    if arguments.drop_checks:
        with open(arguments.drop_checks) as handle:
            listed = {line.split("\t")[0] for line in handle.read().splitlines()[1:] if line.strip()}

    # The last cell ends at the parenthesis that closes the file
    ends = starts[1:] + [text.rstrip().rfind(")")]
    cells = [text[start:end] for start, end in zip(starts, ends)]
    kept = []
    dropped = []
    for cell in cells:
        if CELLTYPE.search(cell).group(1) in arguments.drop_celltype:
            continue
        instance = INSTANCE.search(cell)
        name = f"{arguments.scope}.{instance.group(1).replace(chr(92), '')}" if instance else ""
        if name in listed:
            cell, count = without_checks(cell)
            if count:
                dropped.append(name)
        kept.append(cell)

    with open(arguments.out, "w") as handle:
        handle.write(text[: starts[0]] + "".join(kept).rstrip() + "\n)\n")
    if arguments.dropped:
        with open(arguments.dropped, "w") as handle:
            handle.write("".join(f"{name}\n" for name in dropped))
    message = f"sdf_cut.py: {len(kept)} of {len(cells)} cells kept in {arguments.out}"
    if arguments.drop_checks:
        message += f", checks dropped on {len(dropped)} listed instances"
    print(message)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# sdf_cut.py  Drop the SDF cells of chosen cell types
# -----------------------------------------------------------------------------

import argparse
import re
import sys

CELL = re.compile(r"^ \(CELL\n", re.M)
CELLTYPE = re.compile(r'\(CELLTYPE "([^"]*)"\)')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdf")
    parser.add_argument("out")
    parser.add_argument("--drop-celltype", action="append", default=[])
    arguments = parser.parse_args()

    with open(arguments.sdf) as handle:
        text = handle.read()
    starts = [match.start() for match in CELL.finditer(text)]
    if not starts:
        sys.exit(f"sdf_cut.py: no cells in {arguments.sdf}")

    # The last cell ends at the parenthesis that closes the file
    ends = starts[1:] + [text.rstrip().rfind(")")]
    cells = [text[start:end] for start, end in zip(starts, ends)]
    kept = [cell for cell in cells if CELLTYPE.search(cell).group(1) not in arguments.drop_celltype]

    with open(arguments.out, "w") as handle:
        handle.write(text[: starts[0]] + "".join(kept).rstrip() + "\n)\n")
    print(f"sdf_cut.py: {len(kept)} of {len(cells)} cells kept in {arguments.out}")


if __name__ == "__main__":
    main()

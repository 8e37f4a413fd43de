#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# generate.py  Tiny block with a balanced, a skewed and a late tree
# -----------------------------------------------------------------------------

import importlib.util
import pathlib
import sys

HERE = pathlib.Path(__file__).resolve().parent

# The tiny block itself is the flat timing case's
spec = importlib.util.spec_from_file_location("tiny_block", HERE.parent / "flat_no_spef" / "generate.py")
tiny_block = importlib.util.module_from_spec(spec)
spec.loader.exec_module(tiny_block)


def main():
    # Two delay cells put one flop of each partition about 1.2 ns late at
    # the slow corner, and nine in the trunk put every core sink past 5.1 ns
    tiny_block.write(HERE / "good", *tiny_block.block(), 7.512)
    tiny_block.write(HERE / "skewed", *tiny_block.block(part_skew=2), 7.512)
    tiny_block.write(HERE / "late", *tiny_block.block(trunk=9), 7.512)


if __name__ == "__main__":
    sys.exit(main())

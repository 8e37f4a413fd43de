#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# generate.py  Tiny block with balanced, skewed, early and late trees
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
    # Seven delay cells in the trunk put every core sink between 4.3 and
    # 5.1 ns at the slow corner, none leave them all below 4.3 ns and nine
    # put them past 5.1 ns. Two more in a partition put one flop of each
    # about 1.2 ns late.
    tiny_block.write(HERE / "good", *tiny_block.block(trunk=7), 7.512)
    tiny_block.write(HERE / "skewed", *tiny_block.block(part_skew=2, trunk=7), 7.512)
    tiny_block.write(HERE / "early", *tiny_block.block(), 7.512)
    tiny_block.write(HERE / "late", *tiny_block.block(trunk=9), 7.512)


if __name__ == "__main__":
    sys.exit(main())

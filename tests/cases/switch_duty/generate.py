#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# generate.py  Clock mux delays, one pair matched and one skewed
# -----------------------------------------------------------------------------

import pathlib

HERE = pathlib.Path(__file__).resolve().parent
MERGE = r"u_clock_entry\.u_mux\.u_merge"


# The cell type is the one that the layout puts at the mux output
def sdf(rise_ns, fall_ns):
    return f"""\
(DELAYFILE
 (SDFVERSION "3.0")
 (DESIGN "prx_top")
 (DIVIDER .)
 (TIMESCALE 1ns)
 (CELL
  (CELLTYPE "sg13g2_nand2_1")
  (INSTANCE {MERGE})
  (DELAY
   (ABSOLUTE
    (IOPATH A Y ({rise_ns:.3f}::{rise_ns:.3f}) ({fall_ns:.3f}::{fall_ns:.3f}))
    (IOPATH B Y ({rise_ns:.3f}::{rise_ns:.3f}) ({fall_ns:.3f}::{fall_ns:.3f}))
   )
  )
 )
)
"""


def main():
    (HERE / "good.sdf").write_text(sdf(0.050, 0.050))
    # A rise 250 ps slower than the fall cuts each high phase to 3.506 ns
    (HERE / "bad.sdf").write_text(sdf(0.300, 0.050))


if __name__ == "__main__":
    main()

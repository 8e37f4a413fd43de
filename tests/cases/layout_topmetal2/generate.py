#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# generate.py  Tiny DEFs and GDS for the layout figures, good and bad
# -----------------------------------------------------------------------------

import pathlib
import sys

import klayout.db as database

HERE = pathlib.Path(__file__).resolve().parent
UNITS = 1000
ROW_HEIGHT = 3.78
SITE_WIDTH = 0.48
CORE_SPACE = (3.78, 3.78, 2.40, 2.40)

PART_SIZE = (1041.60, 1084.86)
PART_DIE = (200.0, 200.0)
FLOP = ("sg13g2_dfrbpq_1", 12.96)
TOP_DIE = (4400.0, 1440.0)
TOP_SIDE = 20.0
TOP_SOUTH = 20.0


def dbu(value):
    return int(round(value * UNITS))


def definition(design, die, components):
    bottom, top, left, right = CORE_SPACE
    sites = int((die[0] - left - right) / SITE_WIDTH)
    rows = []
    for index in range(int((die[1] - bottom - top) / ROW_HEIGHT)):
        orient = "N" if index % 2 == 0 else "FS"
        rows.append(f"ROW row_{index} CoreSite {dbu(left)} {dbu(bottom + index * ROW_HEIGHT)} {orient} "
                    f"DO {sites} BY 1 STEP {dbu(SITE_WIDTH)} 0 ;")
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {design} ;",
             f"UNITS DISTANCE MICRONS {UNITS} ;", f"DIEAREA ( 0 0 ) ( {dbu(die[0])} {dbu(die[1])} ) ;",
             *rows, f"COMPONENTS {len(components)} ;"]
    for name, master, x, y, status in components:
        lines.append(f"- {name} {master} + {status} ( {dbu(x)} {dbu(y)} ) N ;")
    lines += ["END COMPONENTS", "END DESIGN", ""]
    return "\n".join(lines)


def partition(flops):
    bottom, top, left, right = CORE_SPACE
    per_row = int((PART_DIE[0] - left - right) // FLOP[1])
    components = []
    for index in range(flops):
        row, column = divmod(index, per_row)
        components.append((f"flop_{index}", FLOP[0], left + column * FLOP[1], bottom + row * ROW_HEIGHT, "PLACED"))
    return definition("prx_part", PART_DIE, components)


def top(channel):
    components = []
    for index in range(4):
        x = TOP_SIDE + index * (PART_SIZE[0] + channel)
        components.append((f"u_part{index}", "prx_part", x, TOP_SOUTH, "FIXED"))
    components.append(("launch", FLOP[0], 2000.0, 1300.0, "PLACED"))
    return definition("prx_top", TOP_DIE, components)


def lef():
    return "\n".join(["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "MACRO prx_part",
                      "  CLASS BLOCK ;", "  ORIGIN 0 0 ;", f"  SIZE {PART_SIZE[0]} BY {PART_SIZE[1]} ;",
                      "END prx_part", "END LIBRARY", ""])


def gds(path, forbidden):
    layout = database.Layout()
    layout.dbu = 1.0 / UNITS
    cell = layout.create_cell("prx_top")
    metal5 = layout.layer(67, 0)
    cell.shapes(metal5).insert(database.Box(0, 0, dbu(10.0), dbu(2.0)))
    if forbidden:
        cell.shapes(layout.layer(134, 0)).insert(database.Box(0, 0, dbu(20.0), dbu(20.0)))
    options = database.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(str(path), options)


def main():
    # The bad inputs are a 60 um channel, one TopMetal2 rectangle and a
    # partition placed at about 30 % against its 53 %
    (HERE / "prx_part.lef").write_text(lef())
    (HERE / "good_top.def").write_text(top(40.0))
    (HERE / "wide_channel.def").write_text(top(60.0))
    (HERE / "good_part.def").write_text(partition(406))
    (HERE / "sparse_part.def").write_text(partition(230))
    gds(HERE / "good.gds", False)
    gds(HERE / "topmetal2.gds", True)


if __name__ == "__main__":
    sys.exit(main())

# -----------------------------------------------------------------------------
# generate.py  Tiny released and changed layouts for the GDS comparison
# -----------------------------------------------------------------------------
#
# klayout -b -r generate.py -rd variant=NAME -rd out=FILE.gds

import pya

METAL2 = (10, 0)
METAL4 = (50, 0)
METAL5 = (67, 0)
VIA3 = (49, 0)
VIA4 = (66, 0)

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("chip")
block = layout.create_cell("block")
via3 = layout.create_cell("via3")
via4 = layout.create_cell("via4")


def box(cell, layer, x1, y1, x2, y2):
    cell.shapes(layout.layer(*layer)).insert(pya.Box(x1, y1, x2, y2))


box(via3, VIA3, -95, -95, 95, 95)
box(via3, METAL4, -150, -150, 150, 150)
box(via4, VIA4, -95, -95, 95, 95)
box(via4, METAL5, -150, -150, 150, 150)

# Released block: signal wires, a strap and vias
box(block, METAL2, 0, 0, 200, 5000)
box(block, METAL4, 1000, 0, 1200, 5000)
box(block, METAL5, 0, 2000, 8000, 4000)
block.insert(pya.CellInstArray(via3.cell_index(), pya.Trans(1100, 1000)))
block.insert(pya.CellInstArray(via4.cell_index(), pya.Trans(1100, 3000)))

# Top: its own wire and two copies of the block
box(top, METAL2, 0, 20000, 30000, 20200)
top.insert(pya.CellInstArray(block.cell_index(), pya.Trans(0, 0)))
top.insert(pya.CellInstArray(block.cell_index(), pya.Trans(10000, 0)))

if variant == "wire_moved":
    block.shapes(layout.layer(*METAL2)).insert(pya.Box(400, 0, 600, 3000))
    block.insert(pya.CellInstArray(via3.cell_index(), pya.Trans(500, 2500)))
elif variant == "strap_changed":
    block.shapes(layout.layer(*METAL5)).insert(pya.Box(0, 4500, 8000, 4700))
elif variant == "via4_added":
    block.insert(pya.CellInstArray(via4.cell_index(), pya.Trans(6000, 3000)))
elif variant == "top_changed":
    top.shapes(layout.layer(*METAL2)).insert(pya.Box(0, 21000, 30000, 21200))
elif variant == "block_moved":
    top.insert(pya.CellInstArray(block.cell_index(), pya.Trans(20000, 0)))
elif variant != "released":
    raise RuntimeError(f"generate: no variant {variant}")

layout.write(out)

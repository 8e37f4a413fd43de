# -----------------------------------------------------------------------------
# common/gds.py  GDS of a routed DEF with its cells' layouts merged
# -----------------------------------------------------------------------------

import re
import sys

import pya


def read_routed_def(def_file, tech_file, map_file, lef_files):
    technology = pya.Technology()
    technology.load(tech_file)
    options = technology.load_layout_options
    # The LEF paths of the technology file count from the DEF's folder, so
    # every LEF is named in full here. Without them the vias would be lost.
    options.lefdef_config.map_file = map_file
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.read_lef_with_def = False
    layout = pya.Layout()
    layout.read(def_file, options)
    return layout


def merge_layouts(layout, top, layout_files):
    # Cells made from LEF hold only pins and obstructions: empty them and
    # take the real layout from the kit's or the block's GDS
    for cell in layout.each_cell():
        if cell.name == top or cell.name.startswith("VIA_") or cell.name.endswith("_DEF_FILL"):
            continue
        cell.clear()

    # A block's GDS repeats the kit's cells, so a later copy replaces an
    # earlier one rather than adding its shapes a second time
    options = pya.LoadLayoutOptions()
    options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
    for path in layout_files:
        print("gds: reading", path)
        layout.read(path, options)


def top_only(layout, top):
    result = pya.Layout()
    result.dbu = layout.dbu
    cell = result.create_cell(top)
    cell.copy_tree(layout.cell(top))
    return result


def check_cells(layout, top, allow_empty):
    allowed = re.compile(allow_empty) if allow_empty else None
    errors = 0
    for cell in layout.each_cell():
        if cell.is_empty() and not (allowed and allowed.match(cell.name)):
            print("gds: ERROR cell", cell.name, "has no layout")
            errors += 1
        if cell.name != top and cell.parent_cells() == 0:
            print("gds: ERROR cell", cell.name, "is not placed under", top)
            errors += 1
    return errors


# Arguments come from klayout's -rd options
settings = globals()
top = settings["top"]
lef_files = settings["lef_files"].split()
layout_files = settings["layout_files"].split()
out_file = settings["out_file"]

layout = read_routed_def(settings["def_file"], settings["tech_file"], settings["map_file"], lef_files)
merge_layouts(layout, top, layout_files)
final = top_only(layout, top)
errors = check_cells(final, top, settings.get("allow_empty", ""))
final.write(out_file)
print("gds: wrote", out_file, "with", errors, "errors")
sys.exit(1 if errors else 0)

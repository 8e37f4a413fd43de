# -----------------------------------------------------------------------------
# gds_xor.py  Layer-by-layer comparison of a GDS with its release
# -----------------------------------------------------------------------------
#
# klayout -b -r scripts/gds_xor.py -rd before=OLD.gds -rd after=NEW.gds
#   -rd top=CELL -rd map_file=MAP -rd may_change="Metal1 Via1 ..."
#   [-rd inside=CELL] -rd report=FILE
#
# Both files must hold the same cells and instances. Each cell's own shapes
# are compared layer by layer by XOR, and its labels as text. Only the top
# cell, or the cell named by inside, may differ, and only on the layers of
# may_change, which the map file gives by name. Anything else fails.

import collections
import sys

import pya


def layer_names(path):
    names = {}
    for line in open(path):
        fields = line.split()
        if len(fields) >= 4 and not line.startswith("#"):
            names.setdefault(int(fields[2]), fields[0])
    if not names:
        raise RuntimeError(f"gds_xor: no layer in {path}")
    return names


def read(path):
    layout = pya.Layout()
    layout.read(path)
    return layout


def instances(cell):
    return sorted(f"{instance.cell.name} {instance.cplx_trans} {instance.na} {instance.nb} "
                  f"{instance.da} {instance.db}" for instance in cell.each_inst())


def texts(cell, layer):
    if layer is None:
        return []
    return sorted(str(shape.text) for shape in cell.shapes(layer).each(pya.Shapes.STexts))


# Layer names that a cell draws on, its children included, such as a via's
def cell_layers(layout, name):
    cell = layout.cell(name)
    found = set()
    for index in layout.layer_indexes():
        if not cell.bbox_per_layer(index).empty():
            info = layout.get_info(index)
            found.add(names.get(info.layer, f"layer {info.layer}"))
    return found


def region(cell, layer):
    if layer is None:
        return pya.Region()
    return pya.Region(cell.shapes(layer))


names = layer_names(map_file)
allowed = set(may_change.split())
unknown = allowed - set(names.values())
if unknown:
    raise RuntimeError(f"gds_xor: may_change names {sorted(unknown)}, which the map file does not hold")
changing = inside if "inside" in globals() and inside else top

old = read(before)
new = read(after)
if old.dbu != new.dbu:
    raise RuntimeError(f"gds_xor: database units {old.dbu} and {new.dbu} differ")
if old.cell(top) is None or new.cell(top) is None:
    raise RuntimeError(f"gds_xor: no cell {top} in both files")

failures = []
changes = []
old_cells = {cell.name for cell in old.each_cell()}
new_cells = {cell.name for cell in new.each_cell()}
for name in sorted(old_cells ^ new_cells):
    failures.append(f"cell {name} is in one file only")

infos = {}
for layout in (old, new):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        infos[(info.layer, info.datatype)] = info

compared = 0
for name in sorted(old_cells & new_cells):
    old_cell = old.cell(name)
    new_cell = new.cell(name)
    old_instances = collections.Counter(instances(old_cell))
    new_instances = collections.Counter(instances(new_cell))
    for sense, moved in (("removed", old_instances - new_instances), ("added", new_instances - old_instances)):
        counts = collections.Counter(entry.split()[0] for entry in moved.elements())
        for child, count in sorted(counts.items()):
            layers = cell_layers(new if sense == "added" else old, child)
            entry = f"cell {name}: {count} instances of {child} {sense}, layers {' '.join(sorted(layers))}"
            changes.append(entry)
            if name != changing or not layers or not layers <= allowed:
                failures.append(entry)
    for key in sorted(infos):
        old_layer = old.find_layer(infos[key])
        new_layer = new.find_layer(infos[key])
        if old_layer is None and new_layer is None:
            continue
        compared += 1
        difference = region(old_cell, old_layer) ^ region(new_cell, new_layer)
        labels = texts(old_cell, old_layer) != texts(new_cell, new_layer)
        if difference.is_empty() and not labels:
            continue
        layer_name = names.get(key[0], f"layer {key[0]}")
        area = difference.area() * old.dbu * old.dbu
        entry = (f"cell {name} {layer_name} {key[0]}/{key[1]}: {difference.count()} polygons, "
                 f"{area:.3f} um2 differ" + (", labels differ" if labels else ""))
        changes.append(entry)
        if name != changing or layer_name not in allowed:
            failures.append(entry)

with open(report, "w") as out:
    out.write(f"# {after} against {before}, top cell {top}\n")
    out.write(f"# may change: cell {changing}, layers {' '.join(sorted(allowed))}\n")
    for entry in changes:
        out.write(f"CHANGED {entry}\n")
    for entry in failures:
        out.write(f"FAIL {entry}\n")
    verdict = "FAIL" if failures else "PASS"
    out.write(f"gds_xor {top}: {compared} cell layers compared, {len(changes)} changed, "
              f"{len(failures)} not allowed: {verdict}\n")
print(open(report).read())
if failures:
    sys.exit(1)

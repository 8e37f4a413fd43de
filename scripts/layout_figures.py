#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# layout_figures.py  Utilization, partition channels and TopMetal2 scan
# -----------------------------------------------------------------------------

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

START_TARGET = {"prx_part": 0.53}
START_TOLERANCE = 0.005
CHANNEL_LIMIT = 40.0
PARTITION = "prx_part"
FORBIDDEN_LAYER = "TopMetal2"
LAYER_FILE = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


class Unreadable(Exception):
    pass


# =============================================================================
# LEF and DEF
# =============================================================================
def read_lef(paths):
    masters = {}
    for path in paths:
        try:
            with open(path, errors="replace") as handle:
                text = handle.read()
        except OSError as error:
            raise Unreadable(f"LEF {path}: {error.strerror}")
        for name, body in re.findall(r"^[ \t]*MACRO[ \t]+(\S+)[ \t]*$(.*?)^[ \t]*END[ \t]+\1[ \t]*$", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                continue
            width, height = float(size.group(1)), float(size.group(2))
            found = re.search(r"\bCLASS\s+([^;]+);", body)
            masters[name] = (found.group(1).split() if found else [], width, height)
    if not masters:
        raise Unreadable("no LEF macro was read")
    return masters


def read_def(path):
    try:
        with open(path, errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        raise Unreadable(f"DEF {path}: {error.strerror}")

    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not (units and die and section):
        raise Unreadable(f"DEF {path} lacks units, die area or components")
    scale = float(units.group(1))

    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    xs, ys = [x for x, _ in points], [y for _, y in points]

    rows = []
    pattern = r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)"
    for site, x, y, count_x, count_y, step_x, step_y in re.findall(pattern, text, re.M):
        rows.append((site, int(x) / scale, int(y) / scale, int(count_x), int(count_y),
                     int(step_x) / scale, int(step_y) / scale))

    components = []
    for entry in section.group(2).split(";"):
        found = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not found:
            continue
        name, master, rest = found.groups()
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", rest)
        location = (int(place.group(1)) / scale, int(place.group(2)) / scale, place.group(3)) if place else None
        components.append((name, master, location))
    if len(components) != int(section.group(1)):
        raise Unreadable(f"DEF {path} lists {section.group(1)} components and holds {len(components)}")
    return {"path": path, "die": (min(xs), min(ys), max(xs), max(ys)), "rows": rows, "components": components}


# =============================================================================
# Figures
# =============================================================================
# The core is the die less the flow's margins, because a DEF's rows stop at
# the macros and partitions
def core_space(level):
    path = os.path.join(ROOT, "flow", "config", f"{level}_floorplan.tcl")
    try:
        with open(path) as handle:
            found = re.search(r"^set\s+fp\(core_space\)\s+\{([^}]*)\}", handle.read(), re.M)
    except OSError as error:
        raise Unreadable(f"floorplan settings {path}: {error.strerror}")
    if not found or len(found.group(1).split()) != 4:
        raise Unreadable(f"{path} gives no fp(core_space)")
    return [float(value) for value in found.group(1).split()]


def core_box(layout, space):
    bottom, top, left, right = space
    x0, y0, x1, y1 = layout["die"]
    if not layout["rows"]:
        raise Unreadable(f"DEF {layout['path']} has no rows")
    return x0 + left, y0 + bottom, x1 - right, y1 - top


def utilization(layout, masters, space):
    cells = 0.0
    blocks = 0.0
    for name, master, _ in layout["components"]:
        if master not in masters:
            raise Unreadable(f"master {master} of {name} has no LEF")
        classes, width, height = masters[master]
        if classes[:1] == ["BLOCK"]:
            blocks += width * height
        elif classes[:2] != ["CORE", "SPACER"]:
            cells += width * height
    x0, y0, x1, y1 = core_box(layout, space)
    core = (x1 - x0) * (y1 - y0)
    return cells, blocks, core, (cells + blocks) / core


def partition_boxes(layout, masters):
    boxes = []
    for name, master, location in layout["components"]:
        if master != PARTITION:
            continue
        if location is None:
            raise Unreadable(f"{name} is not placed")
        x, y, orient = location
        _, width, height = masters[master]
        if orient in ("E", "W", "FE", "FW", "R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        boxes.append((x, y, x + width, y + height, name))
    return sorted(boxes)


def forbidden_sources(layer_file):
    try:
        tree = ElementTree.parse(layer_file)
    except (OSError, ElementTree.ParseError) as error:
        raise Unreadable(f"layer file {layer_file}: {error}")
    sources = []
    for entry in tree.iter("properties"):
        name = entry.findtext("name") or ""
        source = entry.findtext("source") or ""
        found = re.match(r"(\d+)/(\d+)", source)
        if name.split(".")[0] == FORBIDDEN_LAYER and found:
            sources.append((name, int(found.group(1)), int(found.group(2))))
    if not sources:
        raise Unreadable(f"layer file {layer_file} names no {FORBIDDEN_LAYER}")
    return sources


def scan_gds(path, sources):
    try:
        import klayout.db as database
    except ImportError:
        raise Unreadable("this Python has no klayout module")
    if not os.path.isfile(path):
        raise Unreadable(f"GDS {path} does not exist")
    layout = database.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable(f"GDS {path}: {error}")
    if layout.cells() == 0:
        raise Unreadable(f"GDS {path} holds no cell")

    found = []
    for name, layer, datatype in sources:
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        for cell in layout.each_cell():
            count = cell.shapes(index).size()
            if count:
                found.append((name, layer, datatype, cell.name, count))
    tops = [cell.name for cell in layout.top_cells()]
    return tops, layout.cells(), found


# =============================================================================
# Main
# =============================================================================
def main():
    parser = argparse.ArgumentParser(description="Utilization, channels and TopMetal2 of one level")
    parser.add_argument("--level", required=True, choices=["prx_part", "prx_top"])
    parser.add_argument("--placed", required=True, help="DEF placed before the clock tree")
    parser.add_argument("--final", required=True, help="final DEF")
    parser.add_argument("--gds", required=True, help="final GDS")
    parser.add_argument("--lef", action="append", required=True, help="LEF of cells, SRAMs and the partition")
    parser.add_argument("--layers", help="KLayout layer properties of the kit")
    parser.add_argument("--report", help="report file")
    options = parser.parse_args()

    lines = [f"Layout figures of {options.level}", ""]
    verdicts = []

    def result(ok, text):
        verdicts.append(f"{'PASS' if ok else 'FAIL'} {text}")
        print(verdicts[-1])

    def finish(status, summary):
        print(summary)
        if options.report:
            os.makedirs(os.path.dirname(os.path.abspath(options.report)), exist_ok=True)
            with open(options.report, "w") as handle:
                handle.write("\n".join(lines + ["== checks"] + verdicts + ["", summary]) + "\n")
        return status

    try:
        layer_file = options.layers or os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), LAYER_FILE)
        sources = forbidden_sources(layer_file)
        masters = read_lef(options.lef)
        space = core_space(options.level)
        placed = read_def(options.placed)
        final = read_def(options.final)
        figures = {stage: utilization(layout, masters, space) for stage, layout in (("start", placed), ("final", final))}
        boxes = partition_boxes(final, masters) if options.level == "prx_top" else []
        tops, cell_count, shapes = scan_gds(options.gds, sources)
    except Unreadable as error:
        result(False, f"input: {error}")
        return finish(2, "layout_figures: input unreadable")

    # Utilization
    lines += ["== utilization",
              "Standard cells leave out fill and decap cells. Macros include the SRAMs and partitions.",
              f"{'stage':<7} {'cells um2':>12} {'macros um2':>13} {'core um2':>13} {'utilization':>12}"]
    for stage, (cells, blocks, core, ratio) in figures.items():
        lines.append(f"{stage:<7} {cells:>12.1f} {blocks:>13.1f} {core:>13.1f} {100 * ratio:>11.2f}%")
    lines += ["", f"start  {options.placed}", f"final  {options.final}", ""]
    start = figures["start"][3]
    if options.level in START_TARGET:
        target = START_TARGET[options.level]
        result(abs(start - target) <= START_TOLERANCE,
               f"{options.level} starting utilization {100 * start:.2f} % against {100 * target:.1f} % "
               f"+- {100 * START_TOLERANCE:.1f}")
    print(f"     {options.level} utilization {100 * start:.2f} % placed, {100 * figures['final'][3]:.2f} % final")

    # Channels
    if options.level == "prx_top":
        lines += ["== channels", f"{'west':<10} {'east':<10} {'width um':>9}"]
        if len(boxes) < 2:
            result(False, f"{len(boxes)} {PARTITION} instances in {options.final}, no channel to measure")
        for west, east in zip(boxes, boxes[1:]):
            width = round(east[0] - west[2], 3)
            lines.append(f"{west[4]:<10} {east[4]:<10} {width:>9.2f}")
            result(0.0 < width <= CHANNEL_LIMIT,
                   f"channel between {west[4]} and {east[4]} {width:.2f} um, at most {CHANNEL_LIMIT:.0f}")
        lines.append("")

    # TopMetal2
    lines += ["== topmetal2", f"GDS {options.gds}, top cell {' '.join(tops)}, {cell_count} cells",
              "Layers " + ", ".join(f"{name} {layer}/{datatype}" for name, layer, datatype in sources)]
    for name, layer, datatype, cell, count in shapes:
        lines.append(f"  {name} {layer}/{datatype} in {cell}: {count} shapes")
    lines.append("")
    total = sum(entry[4] for entry in shapes)
    first = f", first in cell {shapes[0][3]}" if shapes else ""
    result(total == 0, f"{total} shapes on {FORBIDDEN_LAYER} in {os.path.basename(options.gds)}{first}")

    failed = sum(line.startswith("FAIL") for line in verdicts)
    return finish(1 if failed else 0, f"layout_figures: {options.level}, {len(verdicts)} checks, {failed} failed")


if __name__ == "__main__":
    sys.exit(main())

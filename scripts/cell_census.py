#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# cell_census.py  Placed cells, area and hold endpoints by kind
# -----------------------------------------------------------------------------

import argparse
import collections
import os
import re
import sys

LEVELS = ("prx_part", "prx_top")
PARTITION = "prx_part"
STAGES = ("floorplan", "place", "clock", "route")
SRAM_LEF_DIR = "ihp-sg13g2/libs.ref/sg13g2_sram/lef"
KIT_LEF = "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"

REGISTER = re.compile(r"^sg13g2_s?df\w*_\d+$")
LATCH = re.compile(r"^sg13g2_dl[lh]\w*_\d+$")
DELAY = re.compile(r"^sg13g2_dlygate\w*_\d+$")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
BUFFER = re.compile(r"^sg13g2_(buf|inv)_\d+$")
SRAM = re.compile(r"^RM_IHPSG13_")

# Kinds and their rows, in the order of the report
KINDS = [
    ("logic", ["gates", "buffers", "inverters"]),
    ("registers", ["flip-flops", "latches"]),
    ("repair", ["fanout", "load_slew", "max_cap", "max_length", "rebuffer", "remap"]),
    ("hold", ["hold buffers", "hold delay cells"]),
    ("tie", ["tie cells"]),
    ("clock", ["leaf buffers", "tree buffers", "trunk", "H-tree", "branch roots", "branch delay", "balance",
               "clock gates", "clock mux"]),
    ("ports", ["input", "output", "port buffers", "AFE buffers", "scan out"]),
    ("antenna", ["partition diodes", "router diodes"]),
    ("lockup", ["latches", "gates"]),
    ("spare", ["registers", "clock gates", "delay cells", "gates", "ties"]),
]
MACRO_KINDS = ("sram", "partition")
EXCLUDED = ("fill", "decap", "tap")

# Cells that the layout tool puts in, by name, ahead of any rule on masters
TOOL_NAMES = [
    (re.compile(r"^clkbuf_leaf_"), "clock", "leaf buffers"),
    (re.compile(r"^clkbuf_"), "clock", "tree buffers"),
    (re.compile(r"^clock_trunk\d*$"), "clock", "trunk"),
    (re.compile(r"^clock_htree\d*$"), "clock", "H-tree"),
    (re.compile(r"^clock_part_pad\d*$"), "clock", "partition pin padding"),
    (re.compile(r"^clock_(own|core)\d*$"), "clock", "branch roots"),
    (re.compile(r"^clock_branch\d*$"), "clock", "branch delay"),
    (re.compile(r"^clock_split\d*$"), "clock", "branch splits"),
    (re.compile(r"^clock_relay\d*$"), "clock", "relays"),
    (re.compile(r"^clock_balance\d*$"), "clock", "balance"),
    (re.compile(r"^scan_lockup_"), "lockup", None),
    (re.compile(r"^hold\d+$"), "hold", None),
    (re.compile(r"^input\d+$"), "ports", "input"),
    (re.compile(r"^output\d+$"), "ports", "output"),
    (re.compile(r"^\w+_port_buffer$"), "ports", "port buffers"),
    (re.compile(r"^afe_data_\d+_buffer$"), "ports", "AFE buffers"),
    (re.compile(r"^scan_out_(buffer|gate)_\d+$"), "ports", "scan out"),
    (re.compile(r"^fanout\d+$"), "repair", "fanout"),
    (re.compile(r"^load_slew\d+$"), "repair", "load_slew"),
    (re.compile(r"^max_cap\d+$"), "repair", "max_cap"),
    (re.compile(r"^max_length\d+$"), "repair", "max_length"),
    (re.compile(r"^rebuffer\d+$"), "repair", "rebuffer"),
    (re.compile(r"^remap\d+$"), "repair", "remap"),
]

# Rules of the design repair, whose buffers go in together
DESIGN_RULES = ("fanout", "load_slew", "max_cap", "max_length")

# Hold endpoint classes
ENDPOINTS = ["scan data (SCD)", "functional D", "SRAM input", "partition pin", "output port", "other"]


class Unreadable(Exception):
    pass


class Unclassified(Exception):
    pass


# =============================================================================
# LEF
# =============================================================================
def read_lef(paths):
    masters = {}
    for path in paths:
        try:
            with open(path, errors="replace") as handle:
                text = handle.read()
        except OSError as error:
            raise Unreadable(f"LEF {path}: {error.strerror}")
        found = 0
        for name, body in re.findall(r"^[ \t]*MACRO[ \t]+(\S+)[ \t]*$(.*?)^[ \t]*END[ \t]+\1[ \t]*$", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            if not size:
                raise Unreadable(f"LEF {path}: macro {name} has no SIZE")
            pins = {}
            for pin, pin_body in re.findall(r"^[ \t]*PIN[ \t]+(\S+)[ \t]*$(.*?)^[ \t]*END[ \t]+\1[ \t]*$", body, re.M | re.S):
                direction = re.search(r"\bDIRECTION\s+(\w+)", pin_body)
                pins[pin] = direction.group(1) if direction else "INPUT"
            masters[name] = {
                "class": kind.group(1).split() if kind else [],
                "area": float(size.group(1)) * float(size.group(2)),
                "pins": pins,
            }
            found += 1
        if not found:
            raise Unreadable(f"LEF {path} holds no macro")
    return masters


# =============================================================================
# DEF
# =============================================================================
def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    try:
        handle = open(path, errors="replace")
    except OSError as error:
        raise Unreadable(f"DEF {path}: {error.strerror}")

    components = {}
    declared = None
    pins = {}
    nets = {}
    section = None
    statement = []
    net = None
    collecting = False
    with handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                found = re.match(r"^(COMPONENTS|PINS|NETS)\s+(\d+)\s*;", stripped)
                if found:
                    section = found.group(1)
                    if section == "COMPONENTS":
                        declared = int(found.group(2))
                continue
            if stripped.startswith("END " + section):
                section = None
                continue

            if section == "COMPONENTS":
                statement.append(stripped)
                if stripped.endswith(";"):
                    found = re.match(r"^-\s+(\S+)\s+(\S+)", " ".join(statement))
                    if found:
                        components[unescape(found.group(1))] = found.group(2)
                    statement = []
            elif section == "PINS":
                statement.append(stripped)
                if stripped.endswith(";"):
                    text = " ".join(statement)
                    name = re.match(r"^-\s+(\S+)", text)
                    direction = re.search(r"\+\s*DIRECTION\s+(\w+)", text)
                    use = re.search(r"\+\s*USE\s+(\w+)", text)
                    if name:
                        pins[unescape(name.group(1))] = (direction.group(1) if direction else "INPUT",
                                                         use.group(1) if use else "SIGNAL")
                    statement = []
            elif section == "NETS":
                if stripped.startswith("- "):
                    parts = stripped.split(None, 2)
                    net = unescape(parts[1])
                    nets[net] = []
                    collecting = True
                    stripped = parts[2] if len(parts) > 2 else ""
                if collecting and net is not None:
                    head = stripped.split("+", 1)[0].split(";", 1)[0]
                    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                        nets[net].append((unescape(inst), unescape(pin)))
                    if "+" in stripped or ";" in stripped:
                        collecting = False

    if declared is None:
        raise Unreadable(f"DEF {path} has no COMPONENTS section")
    if len(components) != declared:
        raise Unreadable(f"DEF {path} declares {declared} components and holds {len(components)}")
    return {"components": components, "pins": pins, "nets": nets}


def read_component_masters(path):
    names = {}
    try:
        with open(path, errors="replace") as handle:
            inside = False
            for line in handle:
                if not inside:
                    inside = line.startswith("COMPONENTS ")
                    continue
                if line.startswith("END COMPONENTS"):
                    return names
                found = re.match(r"^\s*-\s+(\S+)\s+(\S+)", line)
                if found:
                    names[unescape(found.group(1))] = found.group(2)
    except OSError as error:
        raise Unreadable(f"DEF {path}: {error.strerror}")
    raise Unreadable(f"DEF {path} has no complete COMPONENTS section")


# =============================================================================
# Netlist
# =============================================================================
# The netlist must hold the same instances of the same masters as the DEF,
# so that a stale file beside the DEF is caught
def check_netlist(path, components):
    try:
        with open(path, errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        raise Unreadable(f"netlist {path}: {error.strerror}")
    instances = {}
    pattern = r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\("
    for master, name in re.findall(pattern, text, re.M):
        if master not in ("module", "macromodule"):
            instances[name.lstrip("\\")] = master
    if not instances:
        raise Unreadable(f"netlist {path} holds no instance")
    missing = sorted(set(components) - set(instances))
    extra = sorted(set(instances) - set(components))
    differ = sorted(name for name in set(components) & set(instances) if components[name] != instances[name])
    if missing or extra or differ:
        first = (missing + extra + differ)[0]
        raise Unreadable(f"netlist {path} does not match the DEF: {len(missing)} instances missing, "
                         f"{len(extra)} extra, {len(differ)} of another master, first {first}")
    return len(instances)


# =============================================================================
# Classification
# =============================================================================
def name_prefix(name):
    if re.fullmatch(r"_\d+_", name):
        return "_N_"
    if "." in name:
        return re.sub(r"\[\d+\]", "[*]", name.split(".", 1)[0]) + "."
    if "$" in name:
        return "$ (top-level RTL)"
    if name.endswith("_port_buffer") and not re.search(r"\d", name):
        return "*_port_buffer"
    found = re.fullmatch(r"(\D+?)\d+_buffer", name)
    if found:
        return found.group(1) + "N_buffer"
    found = re.match(r"\D+", name)
    return found.group(0) if found else name


def classify(name, master, masters):
    info = masters.get(master)
    if info is None:
        raise Unclassified(f"{name}: master {master} is in no LEF")
    classes = info["class"]

    # Fill, macros, diodes and ties go by the master alone
    if classes[:2] == ["CORE", "SPACER"]:
        return ("decap", "decap") if "decap" in master else ("fill", "fill")
    if classes[:2] == ["CORE", "WELLTAP"] or "tap" in master:
        return "tap", "tap"
    if classes[:1] == ["BLOCK"]:
        if SRAM.match(master):
            return "sram", master
        if master == PARTITION:
            return "partition", master
        raise Unclassified(f"{name}: block {master} is neither an SRAM nor the partition")
    if classes[:2] == ["CORE", "ANTENNACELL"]:
        if name.startswith("partition_diode_"):
            return "antenna", "partition diodes"
        if name.startswith("ANTENNA"):
            return "antenna", "router diodes"
        raise Unclassified(f"{name}: diode {master} with an unknown name")
    # Spares, and the ties named after them, go by the master
    if name.startswith("spare_"):
        if TIE.match(master):
            return "spare", "ties"
        if REGISTER.match(master):
            return "spare", "registers"
        if CLOCK_GATE.match(master):
            return "spare", "clock gates"
        if DELAY.match(master):
            return "spare", "delay cells"
        return "spare", "gates"
    if TIE.match(master):
        return "tie", "tie cells"

    for pattern, kind, rule in TOOL_NAMES:
        if not pattern.match(name):
            continue
        if kind == "lockup":
            return kind, "latches" if LATCH.match(master) else "gates"
        if kind == "hold":
            return kind, "hold delay cells" if DELAY.match(master) else "hold buffers"
        # A delay cell outside the clock tree was sized for hold
        if kind != "clock" and DELAY.match(master):
            return "hold", f"delay cells on {rule}"
        return kind, rule

    if not (re.fullmatch(r"_\d+_", name) or "." in name or "$" in name):
        raise Unclassified(f"{name}: prefix {name_prefix(name)} of {master} follows no rule")
    if REGISTER.match(master):
        return "registers", "flip-flops"
    if LATCH.match(master):
        return "registers", "latches"
    if CLOCK_GATE.match(master):
        return "clock", "clock gates"
    if DELAY.match(master):
        return "hold", "delay cells on synthesis names"
    # Hand-placed cells of the clock mux and the test clock paths
    if name.startswith("u_clock_entry."):
        return "clock", "clock mux"
    if BUFFER.match(master):
        return "logic", "inverters" if "_inv_" in master else "buffers"
    return "logic", "gates"


# =============================================================================
# Hold endpoints
# =============================================================================
def endpoint_class(inst, pin, master):
    bus = re.sub(r"\[\d+\]$", "", pin)
    if inst == "PIN":
        return "output port", bus
    if SRAM.match(master):
        return "SRAM input", f"{master}/{bus}"
    if master == PARTITION:
        return "partition pin", f"{PARTITION}/{bus}"
    if REGISTER.match(master) and pin == "SCD":
        return "scan data (SCD)", f"{master}/SCD"
    if REGISTER.match(master) and pin == "D":
        return "functional D", f"{master}/D"
    return "other", f"{master}/{pin}"


# The endpoints of each hold cell, as a set of (class, group, instance, pin),
# found through every buffer, inverter and delay cell behind it
def hold_endpoints(layout, masters, holds):
    components = layout["components"]
    driven = {}
    for net, members in layout["nets"].items():
        for inst, pin in members:
            if inst != "PIN" and masters[components[inst]]["pins"].get(pin) == "OUTPUT":
                driven[(inst, pin)] = net

    results = {}
    for hold in holds:
        found = set()
        visited = {hold}
        queue = [hold]
        while queue:
            driver = queue.pop()
            for out, direction in masters[components[driver]]["pins"].items():
                net = driven.get((driver, out)) if direction == "OUTPUT" else None
                if net is None:
                    continue
                for inst, pin in layout["nets"][net]:
                    if inst == "PIN":
                        if layout["pins"].get(pin, ("INPUT", ""))[0] != "INPUT":
                            found.add(endpoint_class(inst, pin, None) + (inst, pin))
                        continue
                    master = components.get(inst)
                    if master is None:
                        raise Unreadable(f"net {net} names {inst}, which is no component")
                    if inst == driver or masters[master]["pins"].get(pin) == "OUTPUT":
                        continue
                    if masters[master]["class"][:2] == ["CORE", "ANTENNACELL"]:
                        continue
                    if BUFFER.match(master) or DELAY.match(master):
                        if inst not in visited:
                            visited.add(inst)
                            queue.append(inst)
                        continue
                    found.add(endpoint_class(inst, pin, master) + (inst, pin))
        results[hold] = found
    return results


# =============================================================================
# Report
# =============================================================================
# Columns of width 0 hold free text and are left-aligned
def table(lines, header, rows, widths):
    def text(value):
        if isinstance(value, float):
            return f"{value:,.0f}"
        if isinstance(value, int):
            return f"{value:,}"
        return str(value)

    def row(values):
        cells = []
        for index, value in enumerate(values):
            width = widths[index]
            cells.append(text(value).ljust(width) if index == 0 or width == 0 else text(value).rjust(width))
        return "  ".join(cells).rstrip()
    lines.append(row(header))
    lines.append("  ".join("-" * (width or len(header[index])) for index, width in enumerate(widths)))
    lines.extend(row(values) for values in rows)
    lines.append("")


def default_lefs(level, partition_lef, masters_in_def):
    flow_home = os.environ.get("FLOW_HOME")
    pdk_root = os.environ.get("PDK_ROOT")
    if not flow_home or not pdk_root:
        raise Unreadable("FLOW_HOME and PDK_ROOT must name the kit")
    paths = [os.path.join(flow_home, KIT_LEF)]
    for master in sorted(set(masters_in_def)):
        if SRAM.match(master):
            paths.append(os.path.join(pdk_root, SRAM_LEF_DIR, master + ".lef"))
    if level == "prx_top":
        paths.append(partition_lef)
    return paths


def ordered_rules(count):
    for kind, rules in KINDS:
        extra = sorted(rule for (other, rule) in count if other == kind and rule not in rules)
        yield kind, [rule for rule in rules + extra if (kind, rule) in count]


def hold_label(found):
    classes = {entry[0] for entry in found}
    if not classes:
        return "none"
    return classes.pop() if len(classes) == 1 else "several classes"


# The tool counts new cells through a session in one series, whatever their
# prefix, so the numbers of a stage's cells give the order of its steps
def stage_order(first_seen, kinds):
    runs = []
    numbered = []
    for name, stage in first_seen.items():
        found = re.fullmatch(r"([a-z_]*[a-z])(\d+)", name)
        if found and kinds[name][0] in ("repair", "hold", "ports"):
            numbered.append((STAGES.index(stage) if stage in STAGES else len(STAGES), int(found.group(2)),
                             stage, found.group(1)))
    for _, number, stage, prefix in sorted(numbered):
        group = "design rules" if prefix in DESIGN_RULES else ("ports" if prefix in ("input", "output") else prefix)
        if runs and runs[-1][0] == stage and runs[-1][1] == group:
            runs[-1][3] = number
            runs[-1][4][prefix] += 1
        else:
            runs.append([stage, group, number, number, collections.Counter({prefix: 1})])
    return runs


def main():
    parser = argparse.ArgumentParser(description="Placed cells and area by kind, hold cells by endpoint")
    parser.add_argument("--level", required=True, choices=LEVELS)
    parser.add_argument("--build", default="build", help="build folder, holding a folder for each level")
    parser.add_argument("--level-dir", help="the level's folder instead of the one in the build folder")
    parser.add_argument("--def", dest="def_file", help="DEF instead of the level's final one")
    parser.add_argument("--netlist", help="netlist instead of the level's final one")
    parser.add_argument("--lef", action="append", help="LEF instead of the kit's, the SRAMs' and the partition's")
    parser.add_argument("--stages", action="store_true", help="count cells by the stage DEFs of the build")
    parser.add_argument("--report", help="text report file")
    parser.add_argument("--tsv", help="tab-separated report file")
    options = parser.parse_args()

    level_dir = options.level_dir or os.path.join(options.build, options.level)
    final = os.path.join(level_dir, "final", options.level)
    def_file = options.def_file or final + ".def"
    netlist = options.netlist or final + ".v"
    partition_lef = os.path.join(options.build, PARTITION, "views", PARTITION + ".lef")
    try:
        layout = read_def(def_file)
        lefs = options.lef or default_lefs(options.level, partition_lef, layout["components"].values())
        masters = read_lef(lefs)
        instances = check_netlist(netlist, layout["components"])
        stages = []
        if options.stages:
            for stage in STAGES:
                path = os.path.join(level_dir, stage, stage + ".def")
                stages.append((stage, path, read_component_masters(path)))
    except Unreadable as error:
        print(f"cell_census: input: {error}", file=sys.stderr)
        return 2

    # Kinds
    kinds = {}
    unclassified = []
    for name, master in layout["components"].items():
        try:
            kinds[name] = classify(name, master, masters)
        except Unclassified as error:
            unclassified.append(str(error))
    if unclassified:
        for text in unclassified[:20]:
            print(f"cell_census: unclassified {text}", file=sys.stderr)
        print(f"cell_census: {len(unclassified)} components follow no rule", file=sys.stderr)
        return 1

    area = {name: masters[master]["area"] for name, master in layout["components"].items()}
    count = collections.Counter(kinds.values())
    summed = collections.defaultdict(float)
    for name, key in kinds.items():
        summed[key] += area[name]
    placed = [name for name, (kind, _) in kinds.items() if kind not in EXCLUDED + MACRO_KINDS]
    placed_area = sum(area[name] for name in placed)

    tsv = []
    lines = [f"Cell census of {options.level}", "",
             f"DEF      {def_file}", f"netlist  {netlist} ({instances} instances, as in the DEF)"]
    lines += [f"LEF      {path}" for path in lefs]
    lines.append("")

    # Kinds and rules
    rows = []
    for kind, rules in ordered_rules(count):
        kind_count = sum(count[(kind, rule)] for rule in rules)
        kind_area = sum(summed[(kind, rule)] for rule in rules)
        rows.append((kind, "", kind_count, kind_area, f"{100 * kind_area / placed_area:.1f}"))
        tsv += [("kind", kind, "", "cells", kind_count), ("kind", kind, "", "area_um2", f"{kind_area:.1f}")]
        for rule in rules:
            rows.append(("", rule, count[(kind, rule)], summed[(kind, rule)],
                         f"{100 * summed[(kind, rule)] / placed_area:.1f}"))
            tsv += [("rule", kind, rule, "cells", count[(kind, rule)]),
                    ("rule", kind, rule, "area_um2", f"{summed[(kind, rule)]:.1f}")]
    rows.append(("placed", "standard cells", len(placed), placed_area, "100.0"))
    tsv += [("kind", "placed", "", "cells", len(placed)), ("kind", "placed", "", "area_um2", f"{placed_area:.1f}")]
    lines.append("== placed standard cells by kind, without fill, decap and tap cells")
    table(lines, ("kind", "rule", "cells", "area um2", "area %"), rows, (10, 28, 8, 12, 7))

    rows = []
    for kind in MACRO_KINDS + EXCLUDED:
        for (other, rule), value in sorted(count.items()):
            if other == kind:
                rows.append((kind, rule, value, summed[(other, rule)]))
                tsv += [("apart", kind, rule, "cells", value), ("apart", kind, rule, "area_um2", f"{summed[(other, rule)]:.1f}")]
    lines.append("== macros and partitions, and the cells left out above")
    table(lines, ("kind", "master", "cells", "area um2"), rows, (10, 34, 8, 12))

    # Prefixes
    prefixes = collections.defaultdict(collections.Counter)
    prefix_area = collections.Counter()
    prefix_masters = collections.defaultdict(collections.Counter)
    for name, key in kinds.items():
        prefix = name_prefix(name)
        prefixes[prefix][key] += 1
        prefix_area[prefix] += area[name]
        prefix_masters[prefix][layout["components"][name]] += 1
    rows = []
    for prefix in sorted(prefixes, key=lambda item: (-sum(prefixes[item].values()), item)):
        counted = ", ".join(f"{kind}/{rule} {value}" for (kind, rule), value in prefixes[prefix].most_common())
        common = ", ".join(f"{master} {value}" for master, value in prefix_masters[prefix].most_common(2))
        rows.append((prefix, sum(prefixes[prefix].values()), prefix_area[prefix], counted + "; " + common))
        for (kind, rule), value in prefixes[prefix].items():
            tsv.append(("prefix", prefix, f"{kind}/{rule}", "cells", value))
    lines.append("== instance-name prefixes, the kinds they were counted as and their commonest masters")
    table(lines, ("prefix", "cells", "area um2", "counted as; masters"), rows, (22, 7, 10, 0))

    # Stages
    first = {}
    created = {}
    if stages:
        columns = [stage for stage, _, _ in stages] + ["final"]
        for name in placed:
            created[name] = next((stage for stage, _, held in stages if name in held), "final")
            first[name] = "final"
            for stage, _, held in stages:
                if name not in held:
                    continue
                try:
                    if classify(name, held[name], masters)[0] == kinds[name][0]:
                        first[name] = stage
                        break
                except Unclassified:
                    continue
        by_stage = collections.Counter((kinds[name], first[name]) for name in placed)
        rows = []
        for kind, rules in ordered_rules(count):
            for rule in rules:
                values = [by_stage[((kind, rule), stage)] for stage in columns]
                if sum(values):
                    rows.append((f"{kind}/{rule}", *values))
                    tsv += [("stage", f"{kind}/{rule}", stage, "cells", value) for stage, value in zip(columns, values)]
        lines.append("== placed standard cells by the first stage DEF that holds them as their kind")
        lines += [f"{stage:<10} {path}" for stage, path, _ in stages]
        lines.append("final      the routed DEF above; a cell resized into another kind counts from that stage")
        lines.append("")
        table(lines, ("kind/rule", *columns), rows, (34,) + (9,) * len(columns))

        rows = []
        for stage, group, low, high, prefixes_seen in stage_order(created, kinds):
            text = ", ".join(f"{prefix} {value}" for prefix, value in sorted(prefixes_seen.items()))
            rows.append((stage, group, f"{low}-{high}", sum(prefixes_seen.values()), text))
            tsv.append(("order", f"{stage}/{group}", f"{low}-{high}", "cells", sum(prefixes_seen.values())))
        lines.append("== repair, hold and port cells of the final DEF by the stage that named them, in the order of their numbers")
        table(lines, ("stage", "group", "numbers", "cells", "prefixes"), rows, (10, 14, 12, 7, 0))

    # Hold endpoints
    holds = sorted(name for name, (kind, _) in kinds.items() if kind == "hold")
    try:
        reached = hold_endpoints(layout, masters, holds)
    except Unreadable as error:
        print(f"cell_census: input: {error}", file=sys.stderr)
        return 2
    labels = {hold: hold_label(found) for hold, found in reached.items()}
    hold_rules = [rule for kind, rules in ordered_rules(count) if kind == "hold" for rule in rules]
    by_rule = collections.Counter((labels[hold], kinds[hold][1]) for hold in holds)
    endpoint_pins = collections.defaultdict(set)
    groups = collections.defaultdict(set)
    for found in reached.values():
        for key, group, inst, pin in found:
            endpoint_pins[key].add((inst, pin))
            groups[(key, group)].add((inst, pin))
    rows = []
    for label in ENDPOINTS + ["several classes", "none"]:
        cells = sum(by_rule[(label, rule)] for rule in hold_rules)
        if cells or endpoint_pins[label]:
            pins = len(endpoint_pins[label]) if label in ENDPOINTS else ""
            rows.append((label, cells, *[by_rule[(label, rule)] for rule in hold_rules], pins))
            tsv.append(("hold", label, "", "cells", cells))
            tsv += [("hold", label, rule, "cells", by_rule[(label, rule)]) for rule in hold_rules]
            if label in ENDPOINTS:
                tsv.append(("hold", label, "", "pins", len(endpoint_pins[label])))
    rows.append(("all", len(holds), *[sum(value for (_, other), value in by_rule.items() if other == rule)
                                      for rule in hold_rules], ""))
    lines.append("== hold cells by the endpoints that their output reaches through buffers, inverters and delay cells")
    lines.append("A cell counts under the one class of all its endpoints or under several classes; pins are distinct endpoints.")
    table(lines, ("endpoint class", "cells", *hold_rules, "pins"),
          rows, (18, 6) + tuple(max(7, len(rule)) for rule in hold_rules) + (6,))

    rows = []
    for (key, group), pins in sorted(groups.items(), key=lambda item: (ENDPOINTS.index(item[0][0]), -len(item[1]))):
        rows.append((key, group, len(pins)))
        tsv.append(("hold_pins", key, group, "pins", len(pins)))
    lines.append("== hold endpoint pins by master and pin, or by port")
    table(lines, ("endpoint class", "master/pin or port", "pins"), rows, (18, 44, 6))

    if stages:
        by_stage = collections.Counter((labels[hold], first[hold]) for hold in holds)
        rows = []
        for label in ENDPOINTS + ["several classes", "none"]:
            values = [by_stage[(label, stage)] for stage in columns]
            if sum(values):
                rows.append((label, *values))
                tsv += [("hold_stage", label, stage, "cells", value) for stage, value in zip(columns, values)]
        lines.append("== hold cells by endpoint class and the stage that made them hold cells")
        table(lines, ("endpoint class", *columns), rows, (18,) + (9,) * len(columns))

    excluded = sum(count[key] for key in count if key[0] in EXCLUDED)
    macros = sum(count[key] for key in count if key[0] in MACRO_KINDS)
    lines.append(f"cell_census: {options.level}, {len(placed)} standard cells placed ({placed_area:,.0f} um2), "
                 f"{len(holds)} hold cells, {macros} macros and partitions, {excluded} fill, decap and tap cells left out")

    # With a report file, only its last line is printed
    text = "\n".join(lines) + "\n"
    sys.stdout.write(lines[-1] + "\n" if options.report else text)
    try:
        if options.report:
            os.makedirs(os.path.dirname(os.path.abspath(options.report)), exist_ok=True)
            with open(options.report, "w") as handle:
                handle.write(text)
        if options.tsv:
            os.makedirs(os.path.dirname(os.path.abspath(options.tsv)), exist_ok=True)
            with open(options.tsv, "w") as handle:
                handle.write("table\tkey\tgroup\tfield\tvalue\n")
                for row in tsv:
                    handle.write("\t".join(str(value) for value in row) + "\n")
    except OSError as error:
        print(f"cell_census: output: {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())

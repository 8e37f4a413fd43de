#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# sync_stages.py  First synchronizer stages of the layout netlists
# -----------------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

# =============================================================================
# Synchronizers of the specification
# =============================================================================
# Level, instance path ({k} for generated copies), copies, and the row of the
# specification that names it. Every instance of a synchronizer module in
# rtl/ must stand here, and every one here must be found in the netlist.
SYNCHRONIZERS = [
    ("prx_top", "u_cmd_sync.g_request_sync[{k}].u_sync", 3, "7 Crossings: command request, pclk to core"),
    ("prx_top", "u_apb.g_ack_sync[{k}].u_sync", 3, "7 Crossings: command acknowledge, core to pclk"),
    ("prx_top", "u_apb.u_status_sync", 1, "7 Crossings: status, counters, core to pclk (toggle)"),
    ("prx_top", "u_cmd_sync.u_status_ack_sync", 1, "7 Crossings: status, counters, pclk to core (toggle answer)"),
    ("prx_top", "u_clock_entry.u_mux.u_select_sync_a", 1, "7 Crossings: clock select, core to clk_a"),
    ("prx_top", "u_clock_entry.u_mux.u_select_sync_b", 1, "7 Crossings: clock select, core to clk_b"),
    ("prx_top", "u_clock_entry.u_mux.u_enable_b_sync", 1, "7 Crossings: mux enables, clk_b to clk_a"),
    ("prx_top", "u_clock_entry.u_mux.u_enable_a_sync", 1, "7 Crossings: mux enables, clk_a to clk_b"),
    ("prx_top", "u_enable_a_core_sync", 1, "7 Crossings: mux enable, new clock, clk_a to core"),
    ("prx_top", "u_enable_b_core_sync", 1, "7 Crossings: mux enable, new clock, clk_b to core"),
    ("prx_top", "u_line_sync.u_line_sync", 1, "7 Crossings: line_sync, port to core"),
    ("prx_top", "u_reset.u_core_status_sync", 1, "7 Crossings: core_rst_n status, core to pclk"),
    ("prx_top", "u_reset.u_core_sync", 1, "6.1 Reset domains: core_rst_n, core domain"),
    ("prx_top", "u_reset.u_clk_a_sync", 1, "6.1 Reset domains: core_rst_n, clk_a domain (mux enable reset)"),
    ("prx_top", "u_reset.u_clk_b_sync", 1, "6.1 Reset domains: core_rst_n, clk_b domain (mux enable reset)"),
    ("prx_top", "u_reset.u_apb_sync", 1, "6.1 Reset domains: presetn, pclk domain"),
    ("prx_part", "u_reset_sync", 1, "6.1 Reset domains: partition rst_n, two stages of its own"),
]

# Synchronizer modules and their first and second stage registers
STAGES = {
    "prx_sync": ("stage1", "stage2"),
    "prx_reset_sync": ("stage1", "stage2"),
    "prx_reset_sync_clocked": ("stage1", "stage2"),
    "prx_reset_sync_mux": ("stage1", "stage2"),
}

PARTITIONS = 4
FLOP_CELL = re.compile(r"^sg13g2_s?df")


class Failure(Exception):
    pass


def expected_paths():
    paths = {"prx_top": {}, "prx_part": {}}
    for level, path, copies, row in SYNCHRONIZERS:
        names = [path.format(k=k) for k in range(copies)] if "{k}" in path else [path]
        if len(names) != copies:
            raise Failure(f"{path}: {copies} copies without {{k}}")
        for name in names:
            paths[level][name] = row
    return paths


# =============================================================================
# RTL
# =============================================================================
MODULE = re.compile(r"^\s*module\s+(\w+)(.*?)^\s*endmodule\b", re.M | re.S)
INSTANCE = re.compile(r"^\s*(\w+)\s+(\w+)\s*\(\s*$")
LOOP = re.compile(r"^\s*for\s*\(\s*genvar\s+\w+\s*=\s*0\s*;\s*\w+\s*<\s*(\w+)\s*;.*\bbegin\s*:\s*(\w+)")
CONSTANT = re.compile(r"\b(?:localparam|parameter)\s+(?:int\s+(?:unsigned\s+)?)?(\w+)\s*=\s*(\d+)\s*;")


def read_rtl(folder):
    sources = sorted(folder.rglob("*.sv"))
    if not sources:
        raise Failure(f"no RTL in {folder}")
    text = "\n".join(re.sub(r"//[^\n]*", "", source.read_text()) for source in sources)
    constants = {name: int(value) for name, value in CONSTANT.findall(text)}
    bodies = {name: body for name, body in MODULE.findall(text)}
    return bodies, constants


def instances_of(body, modules, module_name):
    """Instances of known modules, with the generate loops around them."""
    found = []
    blocks = []
    for line in body.splitlines():
        loop = LOOP.match(line)
        for keyword in re.findall(r"\b(begin|end)\b", line):
            if keyword == "end":
                if not blocks:
                    raise Failure(f"{module_name}: unbalanced begin and end")
                blocks.pop()
            elif loop:
                blocks.append((loop.group(2), loop.group(1)))
                loop = None
            else:
                blocks.append(None)
        match = INSTANCE.match(line)
        if match and match.group(1) in modules:
            found.append((match.group(1), match.group(2), [block for block in blocks if block]))
    if blocks:
        raise Failure(f"{module_name}: unbalanced begin and end")

    # A synchronizer written in another form would be missed above
    for module in STAGES:
        named = len(re.findall(rf"\b{module}\b", body))
        read = sum(1 for child, _, _ in found if child == module)
        if named != read:
            raise Failure(f"{module_name}: {named} mentions of {module}, {read} instances read")
    return found


def expand(prefix, loops, constants, module_name):
    names = [prefix]
    for label, bound in loops:
        if not bound.isdigit() and bound not in constants:
            raise Failure(f"{module_name}: loop bound {bound} of {label} is not known")
        count = int(bound) if bound.isdigit() else constants[bound]
        names = [f"{name}{label}[{index}]." for name in names for index in range(count)]
    return names


def rtl_synchronizers(folder):
    bodies, constants = read_rtl(folder)
    for module, (first, second) in STAGES.items():
        if module not in bodies:
            raise Failure(f"synchronizer module {module} is not in {folder}")
        if not re.search(rf"\b{second}\s*<=\s*{first}\s*;", bodies[module]):
            raise Failure(f"{module}: {second} is not loaded from {first}")

    children = {module: instances_of(body, bodies, module) for module, body in bodies.items()}
    holds = {}

    def holds_synchronizer(module):
        if module not in holds:
            holds[module] = module in STAGES or any(
                holds_synchronizer(child) for child, _, _ in children[module] if child != "prx_part")
        return holds[module]

    found = {}
    for level in ("prx_top", "prx_part"):
        found[level] = {}
        pending = [(level, "")]
        while pending:
            module, prefix = pending.pop()
            for child, name, loops in children[module]:
                if child == "prx_part" or not holds_synchronizer(child):
                    continue
                for scope in expand(prefix, loops, constants, module):
                    if child in STAGES:
                        found[level][scope + name] = child
                    else:
                        pending.append((child, scope + name + "."))
    return found


# =============================================================================
# Netlist
# =============================================================================
CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)


def netlist_cells(path, module):
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    match = re.search(rf"^module\s+{module}\b(.*?)^endmodule", text, re.M | re.S)
    if not match:
        raise Failure(f"no module {module} in {path}")
    return [(cell, name.lstrip("\\")) for cell, name in CELL.findall(match.group(1)) if cell != "module"]


def first_stages(cells, modules, where):
    """Exactly one flop for each first stage register."""
    registers = {f"{path}.{STAGES[module][0]}": path for path, module in modules}
    hits = {register: [] for register in registers}
    for cell, name in cells:
        register = name.split("$", 1)[0]
        if register in hits:
            hits[register].append((cell, name))
    stages = []
    for register, path in registers.items():
        flops = [name for cell, name in hits[register] if FLOP_CELL.match(cell)]
        if len(flops) != 1:
            found = ", ".join(f"{cell} {name}" for cell, name in hits[register] if FLOP_CELL.match(cell))
            raise Failure(f"{where}: first stage {register} of {path}: expected one flop, found {found or 'none'}")
        stages.append((path, flops[0]))
    return stages


# =============================================================================
# List
# =============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["prx_top", "prx_part"], required=True)
    parser.add_argument("--top-netlist")
    parser.add_argument("--part-netlist", required=True)
    parser.add_argument("--scope", required=True, help="hierarchical name of the netlist's top in the bench")
    parser.add_argument("--rtl", default=str(ROOT / "rtl"))
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.level == "prx_top" and not arguments.top_netlist:
        parser.error("--level prx_top needs --top-netlist")

    try:
        paths = expected_paths()
        found = rtl_synchronizers(pathlib.Path(arguments.rtl))
        for level in paths:
            missing = sorted(set(paths[level]) - set(found[level]))
            unnamed = sorted(set(found[level]) - set(paths[level]))
            if missing:
                raise Failure(f"{level}: not in the RTL: {', '.join(missing)}")
            if unnamed:
                raise Failure(f"{level}: synchronizers of the RTL without a row: {', '.join(unnamed)}")

        rows = []
        part_cells = netlist_cells(arguments.part_netlist, "prx_part")
        modules = {level: [(path, found[level][path]) for path in paths[level]] for level in paths}
        part_stages = first_stages(part_cells, modules["prx_part"], arguments.part_netlist)
        if arguments.level == "prx_top":
            top_cells = netlist_cells(arguments.top_netlist, "prx_top")
            for path, flop in first_stages(top_cells, modules["prx_top"], arguments.top_netlist):
                rows.append((f"{arguments.scope}.{flop}", paths["prx_top"][path]))
            partitions = sorted(name for cell, name in top_cells if cell == "prx_part")
            if partitions != [f"u_part{index}" for index in range(PARTITIONS)]:
                raise Failure(f"{arguments.top_netlist}: partitions {', '.join(partitions) or 'none'},"
                              f" expected u_part0 to u_part{PARTITIONS - 1}")
            scopes = [f"{arguments.scope}.{name}" for name in partitions]
        else:
            scopes = [arguments.scope]
        for scope in scopes:
            for path, flop in part_stages:
                rows.append((f"{scope}.{flop}", paths["prx_part"][path]))
    except Failure as error:
        sys.exit(f"sync_stages.py: {error}")

    with open(arguments.out, "w") as handle:
        handle.write("instance\tspecification\n")
        for instance, row in rows:
            handle.write(f"{instance}\t{row}\n")
    print(f"sync_stages.py: {len(rows)} first stages in {arguments.out}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# saif_pins.py  Net activity of a SAIF file onto cell pins
# -----------------------------------------------------------------------------

import argparse
import re
import sys

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

MODULE = re.compile(r"^module\s+(\S+)", re.M)
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", re.S)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0]
    return text.replace(" ", "")


def read_modules(paths, wanted):
    """Cell instances of each wanted module: (instance, cell, [(pin, net)])."""
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        starts = [(match.start(), match.group(1)) for match in MODULE.finditer(text)]
        for index, (start, name) in enumerate(starts):
            if name not in wanted:
                continue
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            cells = []
            for match in INSTANCE.finditer(body):
                cell, instance, pins = match.groups()
                if cell in ("module", "input", "output", "inout", "wire", "assign"):
                    continue
                connections = []
                for pin, net in PIN.findall(pins):
                    net = net_name(net)
                    if net and not net.startswith("{") and "'" not in net:
                        connections.append((pin, net))
                cells.append((net_name(instance), cell, connections))
            modules[name] = cells
    return modules


# ---------------------------------------------------------------------------
# SAIF
# ---------------------------------------------------------------------------

ENTRY = re.compile(r"\(INSTANCE\s+(\S+)|\(NET\b|\((\S+)((?:\s*\((?:T0|T1|TX|TZ|TC|TB|IG)\s+\d+\))+)\)|\)")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_saif(path):
    """Header lines and {scope path: {net: durations text}}."""
    with open(path) as handle:
        text = handle.read()
    header = []
    for line in text.splitlines():
        if line.startswith("(INSTANCE"):
            break
        header.append(line)
    scopes = {}
    path_names = []
    opened = []
    for match in ENTRY.finditer(text, text.find("(INSTANCE")):
        if match.group(1) is not None:
            path_names.append(unescape(match.group(1)))
            opened.append("instance")
        elif match.group(0).startswith("(NET"):
            opened.append("net")
        elif match.group(2) is not None:
            scopes.setdefault("/".join(path_names), {})[unescape(match.group(2))] = match.group(3).strip()
        elif opened and opened.pop() == "instance":
            path_names.pop()
    return header, scopes


def saif_name(name):
    # The timer keeps dots and dollars of flat names and escapes brackets
    return name.replace("[", "\\[").replace("]", "\\]")


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("saif")
    parser.add_argument("out")
    parser.add_argument("--scope", required=True, help="path of the design in the SAIF, / divided")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--block", action="append", default=[], help="INSTANCE=MODULE of a netlist block")
    arguments = parser.parse_args()

    blocks = dict(item.split("=", 1) for item in arguments.block)
    modules = read_modules(arguments.netlist, {arguments.top, *blocks.values()})
    header, scopes = read_saif(arguments.saif)

    lines = list(header)
    lines.extend(f"(INSTANCE {part}" for part in arguments.scope.split("/"))
    pins = 0
    missing = 0

    # The timer reads activity only for pins of the instance that a SAIF
    # scope names, so every cell gets a scope of its own holding its pins
    def emit(scope, module):
        nonlocal pins, missing
        nets = scopes.get(scope, {})
        for instance, cell, connections in modules[module]:
            if instance in blocks:
                continue
            rows = []
            for pin, net in connections:
                durations = nets.get(net)
                if durations is None:
                    missing += 1
                    continue
                rows.append(f"({pin} {durations})")
            if rows:
                pins += len(rows)
                lines.append(f"(INSTANCE {saif_name(instance)}")
                lines.append("(NET")
                lines.extend(rows)
                lines.append("))")

    emit(arguments.scope, arguments.top)
    for instance, module in blocks.items():
        lines.append(f"(INSTANCE {saif_name(instance)}")
        emit(f"{arguments.scope}/{instance}", module)
        lines.append(")")
    lines.extend(")" for _ in arguments.scope.split("/"))
    lines.append(")")

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"saif_pins.py: {pins} pins written, {missing} pin nets without activity")
    if pins == 0:
        sys.exit(1)


if __name__ == "__main__":
    main()

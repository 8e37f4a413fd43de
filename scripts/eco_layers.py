#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_layers.py  Nets and layers that an ECO changed
# -----------------------------------------------------------------------------
"""Compare the routed nets of two DEF files of one design, the start of an
ECO and its result, and report which nets changed and on which layers.

A net counts as changed when its set of wire segments and vias differs. For
each changed net the report gives the segments and vias it has per layer
before and after, and at the end the layers on which any shape was added or
removed, which are the masks that the ECO changes. Special nets (the supply
grid) are compared whole. An unreadable file or a DEF without a NETS section
fails the run.
"""

import argparse
import collections
import re
import sys


def read_def(path):
    """Routing of each net as a set of (layer, shape) items, and the vias"""
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"eco_layers: {error}")
    vias = {}
    via_section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    if via_section:
        for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);", via_section.group(1), re.M | re.S):
            layers = re.findall(r"\+ LAYERS (\S+) (\S+) (\S+)", body)
            vias[name] = list(layers[0]) if layers else re.findall(r"\+ RECT (\S+)", body)
    sections = {}
    for section in ("SPECIALNETS", "NETS"):
        match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.M | re.S)
        if not match:
            sys.exit(f"eco_layers: {path} has no {section} section")
        nets = {}
        for entry in re.split(r"\n\s*-\s+", "\n" + match.group(1))[1:]:
            name = entry.split()[0]
            items = set()
            for layer, rest in re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)\s+([^\n]*)", entry):
                items.add((layer, " ".join(rest.split())))
            nets[name] = items
        sections[section] = nets
    return sections, vias


def layers_of(items, vias):
    counts = collections.Counter()
    for layer, rest in items:
        counts[layer] += 1
        for token in rest.split():
            if token in vias:
                for via_layer in vias[token]:
                    counts[via_layer] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True, help="DEF before the ECO")
    parser.add_argument("--result", required=True, help="DEF after the ECO")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    start, start_vias = read_def(args.start)
    result, result_vias = read_def(args.result)
    vias = {**start_vias, **result_vias}

    lines = [f"# start {args.start}", f"# result {args.result}"]
    changed_layers = collections.Counter()
    special = [name for name in set(start["SPECIALNETS"]) | set(result["SPECIALNETS"])
               if start["SPECIALNETS"].get(name) != result["SPECIALNETS"].get(name)]
    for name in sorted(special):
        lines.append(f"special\t{name}\tchanged")
        before = layers_of(start["SPECIALNETS"].get(name, set()), vias)
        after = layers_of(result["SPECIALNETS"].get(name, set()), vias)
        for layer in set(before) | set(after):
            if before[layer] != after[layer]:
                changed_layers[layer] += 1

    changed = []
    for name in sorted(set(start["NETS"]) | set(result["NETS"])):
        before_items = start["NETS"].get(name, set())
        after_items = result["NETS"].get(name, set())
        if before_items == after_items:
            continue
        changed.append(name)
        removed = layers_of(before_items - after_items, vias)
        added = layers_of(after_items - before_items, vias)
        for layer in set(removed) | set(added):
            changed_layers[layer] += 1
        state = "new" if name not in start["NETS"] else "rerouted"
        detail = " ".join(f"{layer}:-{removed[layer]}/+{added[layer]}" for layer in sorted(set(removed) | set(added)))
        lines.append(f"net\t{name}\t{state}\t{detail}")

    lines.append(f"summary\tnets_changed\t{len(changed)}")
    lines.append(f"summary\tspecial_nets_changed\t{len(special)}")
    lines.append("summary\tlayers_changed\t" + " ".join(f"{layer}:{count}" for layer, count in sorted(changed_layers.items())))
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"eco_layers: {len(changed)} nets changed, {len(special)} special nets changed, "
          f"layers {' '.join(sorted(changed_layers))}")


if __name__ == "__main__":
    main()

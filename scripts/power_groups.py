#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# power_groups.py  Sign-off workload power by group, register and SRAM
# -----------------------------------------------------------------------------

import argparse
import collections
import json
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_census import CLOCK_GATE, TOOL_NAMES  # noqa: E402

LEVELS = ("prx_part", "prx_top")
PARTITION = "prx_part"
SRAM = re.compile(r"^RM_IHPSG13_")
SRAM_LIB = "ihp-sg13g2/libs.ref/sg13g2_sram/lib/{master}_typ_1p20V_25C.lib"
FIGURES = ("power_mw", "sequential_power_mw", "clock_power_mw", "combinational_power_mw", "macro_power_mw")
TOLERANCE_MW = 0.001

# A register is loaded rarely when its Q toggles on fewer than this share
# of its clock's rising edges
RARE = 0.01

# Weight banks and the adapt flag that the lanes see at the MAC stage. The
# partition's ctl_adapt port is valid only with ctl_sample, so its duty is
# not the share of time in which the weights adapt.
WEIGHT_BANK = re.compile(r"\.u_weight_bank\.u_macro$")
ADAPT_PIN = re.compile(r"^u_ctl\.mac_adapt\$\w*\.Q$")


class Unreadable(Exception):
    pass


# =============================================================================
# Inputs
# =============================================================================
def read_text(path, what):
    try:
        with open(path, errors="replace") as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(f"{what} {path}: {error.strerror}")


def read_figures(path):
    try:
        figures = json.loads(read_text(path, "report"))["figures"]
    except (ValueError, KeyError) as error:
        raise Unreadable(f"report {path}: {error}")
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        raise Unreadable(f"report {path} lacks {', '.join(missing)}")
    return figures


def read_instances(path):
    lines = read_text(path, "instance table").splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise Unreadable(f"instance table {path} has no header of six columns")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            rows[fields[0]] = (fields[1], float(fields[5]) * 1e3)
        except (IndexError, ValueError):
            raise Unreadable(f"instance table {path} line {number} is not understood")
    return rows


def read_groups(path):
    groups = {"sequential": set(), "clock": set()}
    for line in read_text(path, "group list").splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] == "GROUP":
            if fields[1] not in groups:
                raise Unreadable(f"group list {path} names group {fields[1]}")
            groups[fields[1]].add(fields[2])
    if not groups["sequential"]:
        raise Unreadable(f"group list {path} names no register")
    return groups


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for line in read_text(path, "activity").splitlines():
        found = pattern.match(line)
        if found:
            activity[found.group(1).replace("\\", "")] = (float(found.group(2)), float(found.group(3)))
    if not activity:
        raise Unreadable(f"activity {path} sets no activity")
    return activity


# Rising-edge energy of a clock pin for each when-condition, in pJ
def clock_energies(path, pin):
    text = read_text(path, "Liberty")
    unit = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text)
    volt = re.search(r'voltage_unit\s*:\s*"1V"', text)
    if not (unit and volt):
        raise Unreadable(f"Liberty {path} does not give energy in pF times V squared")
    start = re.search(rf"\bpin\s*\(\s*{pin}\s*\)\s*\{{", text)
    if not start:
        raise Unreadable(f"Liberty {path} has no pin {pin}")
    depth = 0
    for index in range(start.end() - 1, len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            body = text[start.end():index]
            break
    else:
        raise Unreadable(f"Liberty {path}: pin {pin} is not closed")
    energies = []
    pattern = (r'internal_power\s*\(\s*\)\s*\{\s*when\s*:\s*"([^"]+)"\s*;\s*rise_power\s*\(\s*"scalar"\s*\)\s*\{\s*'
               r'values\s*\(\s*([\d.]+)\s*\)\s*;\s*\}\s*fall_power\s*\(\s*"scalar"\s*\)\s*\{\s*values\s*\(\s*([\d.]+)\s*\)')
    for when, rise, fall in re.findall(pattern, body):
        energies.append((" ".join(when.split()), float(rise), float(fall)))
    if not energies:
        raise Unreadable(f"Liberty {path}: pin {pin} has no internal power by when-condition")
    return energies


# The timer takes the pins of a when-condition as independent of each other
def when_probability(when, duty):
    probability = 1.0
    for term in when.replace(" ", "").split("&"):
        pin = term.lstrip("!")
        if pin not in duty or not re.fullmatch(r"!?\w+", term):
            raise Unreadable(f"when-condition {when} is not a product of known pins")
        probability *= (1.0 - duty[pin]) if term.startswith("!") else duty[pin]
    return probability


# =============================================================================
# Report
# =============================================================================
def table(lines, header, rows, widths):
    def row(values):
        cells = []
        for index, value in enumerate(values):
            if isinstance(value, float):
                text = f"{value:,.3f}"
            elif isinstance(value, int):
                text = f"{value:,}"
            else:
                text = str(value)
            cells.append(text.ljust(widths[index]) if index == 0 else text.rjust(widths[index]))
        return "  ".join(cells).rstrip()
    lines.append(row(header))
    lines.append("  ".join("-" * width for width in widths))
    lines.extend(row(values) for values in rows)
    lines.append("")


def clock_part(name, cell):
    for pattern, kind, rule in TOOL_NAMES:
        if kind == "clock" and pattern.match(name):
            return rule
    if CLOCK_GATE.match(cell):
        return "clock gates"
    if name.startswith("u_clock_entry."):
        return "clock mux"
    return "other (" + re.split(r"[.\d]", name, 1)[0] + ")"


def bank_name(name):
    name = re.sub(r"\$.*$", "", name)
    return re.sub(r"(\[\d+\])+", "", name)


def main():
    parser = argparse.ArgumentParser(description="Sign-off workload power by group, register and SRAM")
    parser.add_argument("--level", required=True, choices=LEVELS)
    parser.add_argument("--signoff", required=True, help="sign-off folder of the level")
    parser.add_argument("--partition", help="sign-off folder of the partition, for the top")
    parser.add_argument("--report", help="text report file")
    parser.add_argument("--tsv", help="tab-separated report file")
    options = parser.parse_args()

    folder = options.signoff
    try:
        figures = read_figures(os.path.join(folder, "report.json"))
        instances = read_instances(os.path.join(folder, "power", "instances.tsv"))
        groups = read_groups(os.path.join(folder, "power", "clocks.log"))
        activity = read_activity(os.path.join(folder, "activity", "activity.tcl"))
        partition_mw = None
        if options.level == "prx_top":
            if not options.partition:
                raise Unreadable("the top needs --partition, whose power stands for each partition instance")
            partition_mw = read_figures(os.path.join(options.partition, "report.json"))["power_mw"]
        pdk_root = os.environ.get("PDK_ROOT")
        if not pdk_root:
            raise Unreadable("PDK_ROOT must name the kit")
        energies = {}
        for cell in sorted({cell for cell, _ in instances.values() if SRAM.match(cell)}):
            path = os.path.join(pdk_root, SRAM_LIB.format(master=cell))
            energies[cell] = {"path": path, "A_CLK": clock_energies(path, "A_CLK")}
            if "_2P_" in cell:
                energies[cell]["B_CLK"] = clock_energies(path, "B_CLK")
    except Unreadable as error:
        print(f"power_groups: input: {error}", file=sys.stderr)
        return 2

    tsv = []
    lines = [f"Workload power of {options.level} at sign-off", "",
             f"report     {os.path.join(folder, 'report.json')}",
             f"instances  {os.path.join(folder, 'power', 'instances.tsv')} ({len(instances)} instances)",
             f"groups     {os.path.join(folder, 'power', 'clocks.log')}",
             f"activity   {os.path.join(folder, 'activity', 'activity.tcl')} ({len(activity)} pins and ports)", ""]

    # Groups, in the order in which sign-off's figures take them
    group_of = {}
    for name, (cell, _) in instances.items():
        if SRAM.match(cell) or cell == PARTITION:
            group_of[name] = "macro"
        elif name in groups["sequential"]:
            group_of[name] = "sequential"
        elif name in groups["clock"]:
            group_of[name] = "clock"
        else:
            group_of[name] = "combinational"
    power = collections.Counter()
    count = collections.Counter()
    for name, group in group_of.items():
        power[group] += instances[name][1]
        count[group] += 1
    partitions = sum(1 for cell, _ in instances.values() if cell == PARTITION)
    if partitions:
        power["partitions"] = partitions * partition_mw
    total = sum(power.values())

    rows = []
    mismatch = []
    for group, figure in (("sequential", "sequential_power_mw"), ("clock", "clock_power_mw"),
                          ("combinational", "combinational_power_mw"), ("macro", None),
                          ("partitions", None), ("total", "power_mw")):
        value = total if group == "total" else power[group]
        if group == "partitions" and not partitions:
            continue
        reported = figures[figure] if figure else None
        if group == "macro":
            reported = figures["macro_power_mw"] - power["partitions"]
        if reported is not None and abs(reported - value) > TOLERANCE_MW:
            mismatch.append(f"{group} {value:.4f} mW against {reported:.4f}")
        cells = count[group] if group not in ("partitions", "total") else (partitions if group == "partitions" else len(instances))
        rows.append((group, cells, value, f"{100 * value / total:.1f}",
                     "" if reported is None else f"{reported:.3f}"))
        tsv.append(("group", group, "", "mw", f"{value:.4f}"))
    lines.append("== power by group (mW); macros are SRAMs, partitions count at the partition's own figure")
    table(lines, ("group", "instances", "mW", "%", "report"), rows, (14, 10, 9, 6, 8))
    if partitions:
        lines.append(f"Each of {partitions} partitions counts {partition_mw:.3f} mW, from {options.partition}/report.json.")
        lines.append("")

    # Registers by module
    clock_of = {}
    rare = {}
    for name in groups["sequential"]:
        cell, _ = instances.get(name, ("", 0.0))
        if group_of.get(name) != "sequential":
            continue
        clock = activity.get(f"{name}.CLK") or activity.get(f"{name}.GATE_N")
        output = activity.get(f"{name}.Q")
        if clock is None or output is None:
            print(f"power_groups: input: no clock or Q activity for register {name}", file=sys.stderr)
            return 2
        clock_of[name] = clock[0] / 2
        rare[name] = clock[0] > 0 and output[0] < RARE * clock[0] / 2

    def register_rows(key_of, limit=None):
        totals = collections.defaultdict(lambda: [0, 0.0, 0, 0.0, []])
        for name in clock_of:
            entry = totals[key_of(name)]
            entry[0] += 1
            entry[1] += instances[name][1]
            entry[4].append(clock_of[name])
            if rare[name]:
                entry[2] += 1
                entry[3] += instances[name][1]
        ordered = sorted(totals.items(), key=lambda item: -item[1][1])
        return [(key, entry[0], entry[1], 1e3 * entry[1] / entry[0], statistics.median(entry[4]) / 1e6,
                 entry[2], entry[3]) for key, entry in ordered[:limit]]

    def module(name):
        return "scan_lockup" if name.startswith("scan_lockup_") else re.sub(r"\[\d+\]", "[*]", name.split(".")[0])

    header = ("registers", "count", "mW", "uW each", "clock MHz", "rare", "rare mW")
    rows = register_rows(module)
    for row in rows:
        tsv.append(("registers", row[0], "", "mw", f"{row[2]:.4f}"))
        tsv.append(("registers", row[0], "", "rare_mw", f"{row[6]:.4f}"))
    all_rows = register_rows(lambda name: "all")
    lines.append(f"== registers by module; rare: Q toggles on fewer than {100 * RARE:.0f}% of the clock's rising edges")
    table(lines, ("module",) + header[1:], rows + all_rows, (22, 6, 8, 8, 10, 6, 8))

    rows = register_rows(bank_name, 20)
    lines.append("== the 20 register banks that draw most")
    table(lines, ("bank",) + header[1:], rows, (40, 6, 8, 8, 10, 6, 8))

    # Clock network
    parts = collections.defaultdict(lambda: [0, 0.0])
    for name, group in group_of.items():
        if group == "clock":
            entry = parts[clock_part(name, instances[name][0])]
            entry[0] += 1
            entry[1] += instances[name][1]
    rows = [(part, entry[0], entry[1], f"{100 * entry[1] / power['clock']:.1f}")
            for part, entry in sorted(parts.items(), key=lambda item: -item[1][1])]
    for part, cells, value, _ in rows:
        tsv.append(("clock", part, "", "mw", f"{value:.4f}"))
    lines.append("== clock network by part")
    table(lines, ("part", "cells", "mW", "%"), rows, (26, 6, 8, 6))

    # The tree builder names its buffers after the clock net that it splits
    nets = collections.defaultdict(lambda: [0, 0.0])
    for name, group in group_of.items():
        found = re.match(r"^clkbuf_(?:leaf_)?(?:\d+_)+(?:_f_)?(.+)$", name)
        if group == "clock" and found:
            entry = nets[found.group(1)]
            entry[0] += 1
            entry[1] += instances[name][1]
    rows = [(net, entry[0], entry[1], f"{100 * entry[1] / power['clock']:.1f}")
            for net, entry in sorted(nets.items(), key=lambda item: -item[1][1])]
    for net, cells, value, _ in rows:
        tsv.append(("clock_net", net, "", "mw", f"{value:.4f}"))
    lines.append("== leaf and tree buffers by the clock net that they split")
    table(lines, ("net", "cells", "mW", "%"), rows, (36, 6, 8, 6))

    # SRAMs
    if energies:
        lines.append("== SRAM clock-pin energy by when-condition (typical corner, pJ per rising edge)")
        rows = []
        for cell, entry in energies.items():
            for pin in ("A_CLK", "B_CLK"):
                for when, rise, fall in entry.get(pin, []):
                    rows.append((f"{cell}/{pin}", when, rise, fall))
        table(lines, ("master/pin", "when", "rise pJ", "fall pJ"), rows, (40, 26, 8, 8))
        lines += [f"Liberty {entry['path']}" for entry in energies.values()]
        lines.append("")

        adapt = [duty for pin, (_, duty) in activity.items() if ADAPT_PIN.match(pin)]
        rows = []
        writes_idle = []
        for name, (cell, total_mw) in sorted(instances.items()):
            if not SRAM.match(cell):
                continue
            clock_mw = 0.0
            for pin, entries in energies[cell].items():
                if pin == "path":
                    continue
                port = pin[0]
                names = {f"{port}_{signal}": f"{name}.{port}_{signal}" for signal in ("MEN", "WEN", "REN", "CLK")}
                missing = [full for full in names.values() if full not in activity]
                if missing:
                    print(f"power_groups: input: no activity for {missing[0]}", file=sys.stderr)
                    return 2
                duty = {signal: activity[full][1] for signal, full in names.items()}
                rises = activity[names[f"{port}_CLK"]][0] / 2
                port_mw = 0.0
                write_mw = 0.0
                for when, rise, fall in entries:
                    share = when_probability(when, duty)
                    port_mw += rises * share * (rise + fall) * 1e-9
                    asserted = {term for term in when.replace(" ", "").split("&") if not term.startswith("!")}
                    if {f"{port}_MEN", f"{port}_WEN"} <= asserted:
                        write_mw += rises * share * (rise + fall) * 1e-9
                clock_mw += port_mw
                rows.append((name, port, f"{rises / 1e6:.2f}", f"{duty[f'{port}_MEN']:.4f}",
                             f"{duty[f'{port}_WEN']:.4f}", f"{duty[f'{port}_REN']:.4f}", port_mw, write_mw))
                tsv.append(("sram", name, port, "clock_pin_mw", f"{port_mw:.4f}"))
                if WEIGHT_BANK.search(name) and write_mw > 0:
                    writes_idle.append((name, port, write_mw))
            rows.append((name, "all", "", "", "", "", total_mw, None))
            tsv.append(("sram", name, "all", "mw", f"{total_mw:.4f}"))
        lines.append("== SRAM ports: clock rate, enable duties and clock-pin power as sign-off takes them (mW)")
        lines.append("The timer multiplies the duties of a when-condition's pins, also where the RTL ties them together.")
        table(lines, ("instance", "port", "clk MHz", "MEN", "WEN", "REN", "clk mW", "write mW"),
              [row[:7] + ("" if row[7] is None else row[7],) for row in rows], (44, 4, 8, 7, 7, 7, 8, 8))

        if writes_idle:
            if len(adapt) != 1:
                print(f"power_groups: input: {len(adapt)} activities of the adapt flag, not one", file=sys.stderr)
                return 2
            rows = []
            for name, port, write_mw in writes_idle:
                idle_mw = write_mw * (1.0 - adapt[0])
                rows.append((name, write_mw, f"{adapt[0]:.4f}", idle_mw, f"{100 * idle_mw / instances[name][1]:.1f}"))
                tsv.append(("weight_writes", name, port, "idle_mw", f"{idle_mw:.4f}"))
            lines.append("== weight-bank writes while the lanes do not adapt (write power times 1 - duty of the adapt flag)")
            table(lines, ("instance", "write mW", "adapt", "idle mW", "% SRAM"), rows, (44, 9, 7, 8, 7))

    if mismatch:
        for text in mismatch:
            print(f"power_groups: recomputed {text} from the report", file=sys.stderr)
        return 1
    lines.append(f"power_groups: {options.level}, {total:.3f} mW, groups within {TOLERANCE_MW} mW of the report")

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
        print(f"power_groups: output: {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())

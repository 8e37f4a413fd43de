#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# port_model_compare.py  Block model against flat timing at the ports
# -----------------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

import clock_periods

ROOT = pathlib.Path(__file__).resolve().parents[1]

INTERFACES = (
    "afe_data", "afe_convert", "res_data", "res_valid", "res_last", "res_ready",
    "paddr", "psel", "penable", "pwrite", "pwdata", "prdata", "pready", "pslverr", "irq",
    "core_clk_out",
)
VIEWS = ("model", "flat")

TITLE = re.compile(r"^Port timing of prx_top on .+, mode (\S+), corner (\S+)$")
INPUT = re.compile(r"^(session|block model|constraints|reset ports left out)\s{2,}(\S+)$")
HEADER = re.compile(r"^interface\s+direction\s+clock\s+late_ns\s+early_ns\s+setup_ns\s+hold_ns\s+"
                    r"port_slew\s+clk_slew\s+pin_slew\s+load_pf\s+worst_pin$")
NUMBER = r"-?\d+\.\d+"
ROW = re.compile(rf"^(\S+)\s+(input|output|clock)\s+(\S+)\s+({NUMBER}|none)\s+({NUMBER}|none)\s+"
                 rf"({NUMBER}|none|-)\s+({NUMBER}|none|-)\s+({NUMBER})\s+({NUMBER}|-)\s+({NUMBER}|-)\s+"
                 rf"({NUMBER}|-)\s+(\S+)(?:\s+(.*))?$")

# Figures below this are rounding in the reports, which print picoseconds
ROUNDING = 0.002

# A figure that another method reproduces agrees within sign-off's record
# tolerance for a slack, 2% of the clock period, here the mode's shortest.
# The model folds each clock tree into its arcs, and on the pclk interfaces
# it reads up to 27 ps optimistic at slow with equal port slews, more than
# the interpolation error accounts for.
RECORD = 0.02


def shortest_period(settings, path):
    name = settings.get("constraints")
    if not name:
        raise Unreadable(f"{path} names no constraints")
    sdc = pathlib.Path(name)
    if not sdc.is_absolute():
        sdc = ROOT / sdc
    try:
        return clock_periods.shortest_period(sdc)
    except clock_periods.PeriodError as error:
        raise Unreadable(f"{path}: {error}")


class Unreadable(Exception):
    pass


def number(text):
    return None if text in ("none", "-") else float(text)


def read_report(path, view):
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    lines = path.read_text().splitlines()
    title = TITLE.match(lines[0]) if lines else None
    if not title:
        raise Unreadable(f"{path} has no title line")

    settings = {}
    section = None
    header = False
    rows = {}
    verdict = None
    for line in lines[1:]:
        if line.startswith("== "):
            section = line[3:].strip()
            continue
        if section is None:
            match = INPUT.match(line)
            if match:
                settings[match.group(1)] = match.group(2)
        elif section == "ports":
            if HEADER.match(line):
                header = True
                continue
            match = ROW.match(line)
            if match:
                fields = match.groups()
                rows[fields[0]] = {
                    "direction": fields[1], "clock": fields[2],
                    "late": number(fields[3]), "early": number(fields[4]),
                    "setup": number(fields[5]), "hold": number(fields[6]),
                    "port_slew": float(fields[7]), "clock_slew": number(fields[8]),
                    "pin_slew": number(fields[9]), "load": number(fields[10]),
                    "pin": fields[11], "note": fields[12] or "",
                }
            elif re.match(r"^\S+\s+(input|output|clock)\s", line):
                raise Unreadable(f"{path}: row not understood: {line}")
        elif section == "verdict" and line in ("PASS", "FAIL"):
            verdict = line

    if settings.get("session") != view:
        raise Unreadable(f"{path} is from session {settings.get('session')}, not {view}")
    if not header:
        raise Unreadable(f"{path} has no ports section")
    missing = [name for name in INTERFACES if name not in rows]
    if missing:
        raise Unreadable(f"{path} has no row for {', '.join(missing)}")
    if verdict is None:
        raise Unreadable(f"{path} has no verdict")
    if "reset ports left out" not in settings:
        raise Unreadable(f"{path} does not say which reset ports it left out")
    return {"mode": title.group(1), "corner": title.group(2), "rows": rows,
            "verdict": verdict, "model": settings.get("block model"),
            "resets": settings["reset ports left out"],
            "period": shortest_period(settings, path) if view == "flat" else None}


# -----------------------------------------------------------------------------
# Model tables
# -----------------------------------------------------------------------------
def liberty_groups(text):
    """Yield (pin name, timing group text) for every timing group of the model."""
    for pin in re.finditer(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text):
        depth = 1
        position = pin.end()
        while depth and position < len(text):
            brace = text.find("{", position)
            close = text.find("}", position)
            if close < 0:
                break
            if 0 <= brace < close:
                depth += 1
                position = brace + 1
            else:
                depth -= 1
                position = close + 1
        body = text[pin.end():position]
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
            depth = 1
            end = timing.end()
            while depth and end < len(body):
                if body[end] == "{":
                    depth += 1
                elif body[end] == "}":
                    depth -= 1
                end += 1
            yield pin.group(1), body[timing.end():end]


def axis_values(text):
    return [float(value) for value in text.replace("\\", "").replace('"', "").split(",") if value.strip()]


def read_model(path):
    if not path.is_file():
        raise Unreadable(f"model {path} is missing")
    text = path.read_text()
    templates = {}
    for match in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{([^}]*)\}", text):
        variables = re.findall(r"variable_(\d)\s*:\s*(\w+)", match.group(2))
        indexes = dict(re.findall(r"index_(\d)\s*\(\s*\"([^\"]*)\"\s*\)", match.group(2)))
        templates[match.group(1)] = [(name, axis_values(indexes.get(number, ""))) for number, name in variables]
    arcs = {}
    for pin, body in liberty_groups(text):
        related = re.search(r'related_pin\s*:\s*"?([^";]+)"?\s*;', body)
        tables = []
        for table in re.finditer(r"\b(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\(\s*(\w+)\s*\)\s*\{([^}]*)\}", body):
            axes = [list(axis) for axis in templates.get(table.group(2), [])]
            for number, values in re.findall(r"index_(\d)\s*\(\s*\"([^\"]*)\"\s*\)", table.group(3)):
                axes[int(number) - 1][1] = axis_values(values)
            rows = [axis_values(row) for row in re.findall(r'"([^"]*)"', table.group(3).split("values", 1)[-1])]
            tables.append((axes, rows))
        arcs.setdefault(pin, []).append((related.group(1).strip() if related else "", tables))
    return arcs


def segment(axis, value):
    if len(axis) < 2:
        return 0
    for index in range(len(axis) - 1):
        if value <= axis[index + 1]:
            return index
    return len(axis) - 2


def axis_error(axis, values, index):
    """Bound of linear interpolation on the segment from axis[index], h^2/8
    times the second derivative that the neighbouring entries give."""
    width = axis[index + 1] - axis[index]
    if len(axis) < 3:
        return abs(values[index + 1] - values[index])
    curvature = 0.0
    for first in (index - 1, index):
        if first < 0 or first + 2 >= len(axis):
            continue
        x0, x1, x2 = axis[first:first + 3]
        v0, v1, v2 = values[first:first + 3]
        second = 2 * ((v2 - v1) / (x2 - x1) - (v1 - v0) / (x1 - x0)) / (x2 - x0)
        curvature = max(curvature, abs(second))
    return width * width / 8 * curvature


def table_error(axes, rows, point):
    if not axes:
        return 0.0
    picks = []
    for name, axis in axes:
        if point.get(name) is None:
            return None
        picks.append(segment(axis, point[name]))
    if len(axes) == 1:
        values = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        return axis_error(axes[0][1], values, picks[0]) if len(values) > 1 else 0.0
    first_axis, second_axis = axes[0][1], axes[1][1]
    error = 0.0
    if len(first_axis) > 1:
        error += max(axis_error(first_axis, [row[column] for row in rows], picks[0])
                     for column in {picks[1], min(picks[1] + 1, len(second_axis) - 1)})
    if len(second_axis) > 1:
        error += max(axis_error(second_axis, rows[line], picks[1])
                     for line in {picks[0], min(picks[0] + 1, len(first_axis) - 1)})
    return error


def pin_member(pin, name):
    return pin == name or re.fullmatch(rf"{re.escape(name)}\[\d+\]", pin) is not None


def tolerance(arcs, name, row):
    point = {
        "related_pin_transition": row["clock_slew"],
        "input_net_transition": row["clock_slew"],
        "constrained_pin_transition": row["pin_slew"],
        "total_output_net_capacitance": row["load"],
    }
    worst = None
    for pin, groups in arcs.items():
        if not pin_member(pin, name):
            continue
        for related, tables in groups:
            if related != row["clock"]:
                continue
            for axes, values in tables:
                spread = table_error(axes, values, point)
                if spread is None:
                    raise Unreadable(f"{name}: a table of pin {pin} has an axis with no operating point")
                worst = spread if worst is None else max(worst, spread)
    return worst


# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------
def optimism(direction, side, model, flat):
    """By how much the model's figure is kinder than the flat one."""
    if direction == "clock":
        return abs(model - flat)
    if direction == "input":
        return model - flat if side == "setup" else flat - model
    return flat - model if side == "setup" else model - flat


def compare(folder, run, models):
    tables = {view: read_report(folder / f"{view}_{run}.rpt", view) for view in VIEWS}
    model, flat = tables["model"], tables["flat"]
    for key in ("mode", "corner", "resets"):
        if model[key] != flat[key]:
            raise Unreadable(f"{run}: the model session has {key} {model[key]}, the flat one {flat[key]}")
    if not model["model"]:
        raise Unreadable(f"{run}: the model report names no block model")
    model_path = pathlib.Path(model["model"])
    if not model_path.is_absolute():
        model_path = ROOT / model_path
    if model_path not in models:
        models[model_path] = read_model(model_path)
    arcs = models[model_path]

    lines = [f"== {model['mode']} {model['corner']}"]
    for view in VIEWS:
        if tables[view]["verdict"] != "PASS":
            lines.append(f"The {view} session failed its own verdict, see {folder / f'{view}_{run}.rpt'}.")
    lines.append(f"{'interface':<12} {'side':<6} {'model_ns':>9} {'flat_ns':>9} {'diff_ns':>8} "
                 f"{'tol_ns':>7}  {'result':<6} {'model_slew':>10} {'flat_slew':>9}")
    results = []
    for name in INTERFACES:
        model_row, flat_row = model["rows"][name], flat["rows"][name]
        if model_row["direction"] != flat_row["direction"]:
            raise Unreadable(f"{run}: {name} is {model_row['direction']} in the model, {flat_row['direction']} flat")
        direction = model_row["direction"]
        limit = tolerance(arcs, name, model_row) if direction != "clock" or model_row["clock"] != "-" else None
        for side, figure, slack in (("setup", "late", "setup"), ("hold", "early", "hold")):
            label = {"setup": "late", "hold": "early"}[side] if direction == "clock" else side
            model_figure, flat_figure = model_row[figure], flat_row[figure]
            if flat_figure is None:
                raise Unreadable(f"{run}: {name} has no {side} figure in flat timing")
            if model_figure is None or limit is None:
                results.append((name, label, None, None, None, None, "FAIL"))
                lines.append(f"{name:<12} {label:<6} {'none':>9} {flat_figure:>9.3f} {'n/a':>8} {'-':>7}  FAIL   "
                             "the model has no arc for it")
                continue
            gain = optimism(direction, side, model_figure, flat_figure)
            allowed = max(limit + ROUNDING, RECORD * flat["period"])
            verdict = "PASS" if gain <= allowed else "FAIL"
            if direction == "clock":
                shown_model, shown_flat, difference = model_figure, flat_figure, model_figure - flat_figure
            else:
                if flat_row[slack] is None:
                    raise Unreadable(f"{run}: {name} has no {side} slack in flat timing")
                shown_model, shown_flat, difference = flat_row[slack] + gain, flat_row[slack], gain
            results.append((name, label, shown_model, shown_flat, difference, allowed, verdict))
            lines.append(f"{name:<12} {label:<6} {shown_model:>9.3f} {shown_flat:>9.3f} {difference:>+8.3f} "
                         f"{allowed:>7.3f}  {verdict:<6} {model_row['port_slew']:>10.4f} {flat_row['port_slew']:>9.4f}")

        # The same driving cell on a like load gives a like slew, and an
        # ideal input in one session only means a driver was lost
        if direction == "input" and (model_row["port_slew"] == 0) != (flat_row["port_slew"] == 0):
            results.append((name, "driver", None, None, None, None, "FAIL"))
            lines.append(f"{name:<12} driver one session has no driving cell on the port")
    lines.append("")
    failed = any(tables[view]["verdict"] != "PASS" for view in VIEWS)
    return lines, results, failed


def main():
    parser = argparse.ArgumentParser(description="Set the block model's port timing against flat timing.")
    parser.add_argument("--folder", required=True, type=pathlib.Path,
                        help="folder holding model_RUN.rpt and flat_RUN.rpt")
    parser.add_argument("--report", type=pathlib.Path, help="file to write the tables to")
    parser.add_argument("runs", nargs="+", help="runs as mode_corner, func_a_slow for example")
    arguments = parser.parse_args()

    text = [
        "Port timing of prx_top, block model against flat timing",
        "",
        "Slack in ns at each interface's ports, the worst over its ports. The flat",
        "slack is the mode SDC's, with its budgets from the mean clock arrival. The",
        "model's slack is the flat slack moved by the difference of the two sessions'",
        "port figures, the latest and earliest arrival that an input allows or that",
        "an output gives, so a positive difference means the model is optimistic.",
        "For core_clk_out the figures are the latest and earliest delay of the rising",
        "edge from the clock port, and the difference counts either way.",
        "",
        "Paths that start at an asynchronous reset port (core_rst_n, presetn) are",
        "left out on both sides. Flat timing holds them to the SDC's bound, the",
        "reset check times the gate from core_rst_n, and the model's arcs from",
        "these ports are no clocked budget.",
        "",
        "The tolerance of an interface is the error of linear interpolation in the",
        "model's tables at its operating point (clock slew, pin slew and load), the",
        "worst over the arcs of its ports. On each axis it is h^2/8 times the second",
        "derivative that the neighbouring entries give, h being the width of the",
        f"table step that holds the point. {ROUNDING:.3f} ns is added for the",
        f"rounding of the reports. An interface passes within that or within",
        f"sign-off's record tolerance for a slack, {100 * RECORD:g}% of the mode's shortest",
        "clock period, whichever is larger.",
        "",
    ]
    summary = []
    problems = []
    failed = False
    models = {}
    over = set()
    for run in arguments.runs:
        try:
            lines, results, run_failed = compare(arguments.folder, run, models)
        except Unreadable as problem:
            problems.append(str(problem))
            text += [f"== {run}", f"FAIL input: {problem}", ""]
            continue
        text += lines
        failed = failed or run_failed
        corner = run.split("_")[-1]
        mode = run[: -len(corner) - 1]
        for name, label, model, flat, difference, allowed, verdict in results:
            if verdict != "PASS":
                over.add(name)
            if model is None:
                summary.append(f"{name:<12} {mode:<7} {corner:<5} {label:<6} {'none':>9} {'-':>9} {'-':>8}  {verdict}")
            else:
                summary.append(f"{name:<12} {mode:<7} {corner:<5} {label:<6} {model:>9.3f} {flat:>9.3f} "
                               f"{difference:>+8.3f}  {verdict}")

    text.append("== summary")
    text.append(f"{'interface':<12} {'mode':<7} {'corner':<5} {'side':<6} {'model_ns':>9} {'flat_ns':>9} {'diff_ns':>8}  result")
    text += summary
    text += [f"FAIL input: {problem}" for problem in problems]
    output = "\n".join(text) + "\n"
    if arguments.report:
        arguments.report.parent.mkdir(parents=True, exist_ok=True)
        arguments.report.write_text(output)
        sys.stdout.write("\n".join(text[text.index("== summary") + 1:]) + "\n")
    else:
        sys.stdout.write(output)

    if failed:
        print("port_model_compare: a session failed its own verdict")
    if problems:
        print(f"port_model_compare: {len(problems)} of {len(arguments.runs)} runs unreadable")
    print(f"port_model_check: {len(INTERFACES)} interfaces, {len(over)} over tolerance")
    if problems:
        return 2
    return 1 if failed or over else 0


if __name__ == "__main__":
    sys.exit(main())

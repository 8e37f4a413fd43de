#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# boundary_compare.py  Boundary slack, timing view against flat timing
# -----------------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

TITLE = re.compile(r"^Boundary slack of prx_top on .+, mode (\S+), corner (\S+)$")
SESSION = re.compile(r"^session\s+(\S+)$")
ROW = re.compile(r"^(\S+)\s+(input|output)\s+(-?\d+\.\d+|none)\s+(-?\d+\.\d+|none)\s+(\S+)\s+(\S+)\s*(.*)$")
HEADER = re.compile(r"^group\s+direction\s+setup_ns\s+hold_ns\s+worst_pin$")
VIEWS = ("hier", "flat")


class Unreadable(Exception):
    pass


def read_table(path, view):
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    lines = path.read_text().splitlines()
    title = TITLE.match(lines[0]) if lines else None
    if not title:
        raise Unreadable(f"{path} has no title line")

    session = None
    section = None
    header = False
    rows = {}
    verdict = None
    for line in lines[1:]:
        if line.startswith("== "):
            section = line[3:].strip()
            continue
        match = SESSION.match(line)
        if section is None and match:
            session = match.group(1)
        if section == "boundary":
            if HEADER.match(line):
                header = True
                continue
            match = ROW.match(line)
            if match:
                group, direction, setup, hold, setup_pin, hold_pin, note = match.groups()
                rows[(group, direction)] = {
                    "setup": None if setup == "none" else float(setup),
                    "hold": None if hold == "none" else float(hold),
                    "setup_pin": setup_pin,
                    "hold_pin": hold_pin,
                    "note": note,
                }
            elif re.match(r"^\S+\s+(input|output)\s", line):
                raise Unreadable(f"{path}: row not understood: {line}")
        if section == "verdict" and line in ("PASS", "FAIL"):
            verdict = line

    if session != view:
        raise Unreadable(f"{path} is from session {session}, not {view}")
    if not header or not rows:
        raise Unreadable(f"{path} has no boundary table")
    if verdict is None:
        raise Unreadable(f"{path} has no verdict")
    return {"mode": title.group(1), "corner": title.group(2), "rows": rows, "verdict": verdict}


def shown(value):
    return "none" if value is None else f"{value:.3f}"


def difference(view, flat):
    if view is None or flat is None:
        return None
    return view - flat


def compare(folder, run):
    tables = {view: read_table(folder / f"{view}_{run}.rpt", view) for view in VIEWS}
    hier, flat = tables["hier"], tables["flat"]
    for key in ("mode", "corner"):
        if hier[key] != flat[key]:
            raise Unreadable(f"{run}: the view session has {key} {hier[key]}, the flat one {flat[key]}")
    if f"{hier['mode']}_{hier['corner']}" != run:
        raise Unreadable(f"{run}: the reports are of {hier['mode']} {hier['corner']}, not of the run {run}")
    if set(hier["rows"]) != set(flat["rows"]):
        only = sorted(set(hier["rows"]) ^ set(flat["rows"]))
        raise Unreadable(f"{run}: the sessions list different rows, {only}")

    lines = [f"== {hier['mode']} {hier['corner']}"]
    for view in VIEWS:
        if tables[view]["verdict"] != "PASS":
            lines.append(f"The {view} session failed its own verdict, see {folder / f'{view}_{run}.rpt'}.")
    lines.append(f"{'group':<10} {'direction':<9} {'setup_view':>10} {'setup_flat':>10} {'setup_diff':>10}"
                 f" {'hold_view':>10} {'hold_flat':>10} {'hold_diff':>10}")
    notes = []
    spans = {"setup": [], "hold": []}
    for key in hier["rows"]:
        group, direction = key
        view_row, flat_row = hier["rows"][key], flat["rows"][key]
        cells = []
        for side in ("setup", "hold"):
            change = difference(view_row[side], flat_row[side])
            cells += [shown(view_row[side]), shown(flat_row[side]), "n/a" if change is None else f"{change:+.3f}"]
            if change is not None:
                spans[side].append((change, group, direction))
        lines.append(f"{group:<10} {direction:<9} " + " ".join(f"{cell:>10}" for cell in cells))
        if view_row["note"] and view_row["note"] == flat_row["note"]:
            notes.append(f"{group} {direction}, both: {view_row['note']}")
        else:
            for session, row in (("view", view_row), ("flat", flat_row)):
                if row["note"]:
                    notes.append(f"{group} {direction}, {session}: {row['note']}")
    if notes:
        lines.append("")
        lines.append("Rows with no timed path on a side:")
        lines += [f"  {note}" for note in notes]
    lines.append("")

    summary = []
    for side in ("setup", "hold"):
        if spans[side]:
            low, high = min(spans[side]), max(spans[side])
            summary.append(f"{side} {low[0]:+.3f} ({low[1]} {low[2]}) to {high[0]:+.3f} ({high[1]} {high[2]})")
        else:
            summary.append(f"{side} n/a, no row timed in both sessions")
    failed = any(tables[view]["verdict"] != "PASS" for view in VIEWS)
    return lines, f"{hier['mode']:<7} {hier['corner']:<5} " + ", ".join(summary), failed


def main():
    parser = argparse.ArgumentParser(description="Set the view and flat boundary slack tables side by side.")
    parser.add_argument("--folder", required=True, type=pathlib.Path,
                        help="folder holding hier_RUN.rpt and flat_RUN.rpt")
    parser.add_argument("--report", type=pathlib.Path, help="file to write the tables to, leaving only the summary on standard output")
    parser.add_argument("runs", nargs="+", help="runs as mode_corner, func_a_slow for example")
    arguments = parser.parse_args()

    text = [
        "Boundary slack of prx_top, timing view against flat timing",
        "",
        "Slack in ns. The difference is the view's slack less the flat slack, so a",
        "positive difference means the view is optimistic.",
        "",
    ]
    summary = []
    problems = []
    failed = False
    for run in arguments.runs:
        try:
            lines, line, run_failed = compare(arguments.folder, run)
        except Unreadable as problem:
            problems.append(str(problem))
            text += [f"== {run}", f"FAIL input: {problem}", ""]
            continue
        text += lines
        summary.append(line)
        failed = failed or run_failed

    text.append("== summary")
    text.append("Span of the difference over the timed rows of each run, in ns.")
    text += summary
    text += [f"FAIL input: {problem}" for problem in problems]
    output = "\n".join(text) + "\n"
    if arguments.report:
        arguments.report.parent.mkdir(parents=True, exist_ok=True)
        arguments.report.write_text(output)
        sys.stdout.write("\n".join(text[text.index("== summary") + 1:]) + "\n")
    else:
        sys.stdout.write(output)

    if problems:
        print(f"boundary_compare: {len(problems)} of {len(arguments.runs)} runs unreadable")
        return 2
    if failed:
        print("boundary_compare: a session failed its own verdict")
        return 1
    print(f"boundary_compare: {len(arguments.runs)} runs compared")
    return 0


if __name__ == "__main__":
    sys.exit(main())

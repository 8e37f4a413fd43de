#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# handoff_readback.py  Hand-off timing read back against sign-off figures
# -----------------------------------------------------------------------------

import argparse
import concurrent.futures
import json
import os
import pathlib
import re
import shlex
import subprocess
import sys

import clock_periods

ROOT = pathlib.Path(__file__).resolve().parents[1]
SESSION = ROOT / "scripts" / "handoff_readback.tcl"
LINE = re.compile(r"^readback (\S+) (\S+) (\S+) (\S+) (\S+) setup (-?[0-9.]+) hold (-?[0-9.]+)$")
SIGNOFF = re.compile(r"^(\w+):(\w+)=(.+)$")


def arguments():
    parser = argparse.ArgumentParser(description="Read the hand-off timing back and compare it with sign-off")
    parser.add_argument("--handoff", required=True, type=pathlib.Path)
    parser.add_argument("--signoff", action="append", default=[], metavar="LEVEL:GRADE=REPORT_JSON", required=True,
                        help="sign-off figures of one level at one grade, prx_top:a147=build/signoff/prx_top_a147/report.json")
    parser.add_argument("--part-grade", required=True, help="grade of the partition model that the top reads, the layout's")
    parser.add_argument("--modes", default="func_a func_b scan_shift")
    parser.add_argument("--corners", default="slow typ fast")
    parser.add_argument("--timer", default="sta -no_splash -threads 4 -exit", help="timing tool command, the script follows it")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--tolerance", type=float, default=0.02, help="fraction of the mode's shortest period")
    parser.add_argument("--work", type=pathlib.Path, help="session logs, default HANDOFF/readback")
    parser.add_argument("--report", type=pathlib.Path)
    return parser.parse_args()


def session(args, work, level, grade, mode, corner):
    log = work / f"{level}_{grade}_{mode}_{corner}.log"
    environment = dict(os.environ, LEVEL=level, GRADE=grade, PART_GRADE=args.part_grade, MODE=mode, CORNER=corner,
                       HANDOFF_DIR=str(args.handoff.resolve()))
    command = shlex.split(args.timer) + [str(SESSION)]
    try:
        with open(log, "w") as out:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, env=environment,
                                    timeout=args.timeout, cwd=ROOT).returncode
    except subprocess.TimeoutExpired:
        return None, [f"session timed out after {args.timeout} s, see {log}"]
    except OSError as error:
        return None, [f"session did not start: {error}"]

    text = log.read_text(errors="replace").splitlines()
    found = [LINE.match(line) for line in text]
    found = [match for match in found if match]
    problems = [line for line in text if line.startswith("FAIL")]
    if status != 0 or len(found) != 1:
        problems.append(f"exit {status} with {len(found)} readback lines, see {log}")
        return None, problems
    match = found[0]
    if match.group(1, 2, 3, 4) != (level, grade, mode, corner):
        return None, [f"readback line names {' '.join(match.group(1, 2, 3, 4))}, see {log}"]
    return (match.group(5), float(match.group(6)), float(match.group(7))), problems


# Sign-off records a slack within 2% of the period, taken here as the
# shortest clock period of the grade's and mode's resolved constraints
def shortest_period(handoff, level, grade, mode):
    path = handoff / f"{level}_{grade}_{mode}.resolved.sdc"
    try:
        return clock_periods.shortest_period(path), None
    except clock_periods.PeriodError as error:
        return None, str(error)


def main():
    args = arguments()
    work = args.work or args.handoff / "readback"
    work.mkdir(parents=True, exist_ok=True)
    modes = args.modes.split()
    corners = args.corners.split()

    # Sign-off figures of each level and grade
    figures = {}
    failures = []
    for item in args.signoff:
        match = SIGNOFF.match(item)
        if not match:
            failures.append(f"--signoff {item} is not LEVEL:GRADE=REPORT_JSON")
            continue
        level, grade, path = match.groups()
        try:
            figures[(level, grade)] = json.loads(pathlib.Path(path).read_text())["figures"]
        except (OSError, ValueError, KeyError, TypeError) as error:
            failures.append(f"{level} {grade}: sign-off figures unreadable in {path}: {error}")
            figures[(level, grade)] = {}

    runs = [(level, grade, mode, corner) for level, grade in figures for mode in modes for corner in corners]
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = dict(zip(runs, pool.map(lambda run: session(args, work, *run), runs)))

    # Table
    lines = [f"{'level':<9} {'grade':<6} {'mode':<11} {'corner':<7} {'check':<6} {'read back':>10} {'sign-off':>10} "
             f"{'difference':>11} {'tolerance':>10}  result"]
    compared = 0
    over = 0
    periods = {}
    for level, grade, mode, corner in runs:
        values, problems = results[(level, grade, mode, corner)]
        name = f"{level} {grade} {mode} {corner}"
        head = f"{level:<9} {grade:<6} {mode:<11} {corner:<7}"
        failures += [f"{name}: {problem}" for problem in problems]
        if values is None:
            lines.append(f"{head} {'-':<6} {'-':>10} {'-':>10} {'-':>11} {'-':>10}  no result")
            continue
        library_corner, setup, hold = values
        if (level, grade, mode) not in periods:
            periods[(level, grade, mode)] = shortest_period(args.handoff, level, grade, mode)
        period, problem = periods[(level, grade, mode)]
        if problem:
            failures.append(f"{name}: {problem}")
            lines.append(f"{head} {'-':<6} {'-':>10} {'-':>10} {'-':>11} {'-':>10}  no period")
            continue
        for check, measured in (("setup", setup), ("hold", hold)):
            key = f"{check}_slack_{mode}_{library_corner}_ns"
            figure = figures[(level, grade)].get(key)
            if not isinstance(figure, (int, float)):
                failures.append(f"{name}: no sign-off figure {key}")
                lines.append(f"{head} {check:<6} {measured:>10.4f} {'-':>10} {'-':>11} {'-':>10}  no figure")
                continue
            compared += 1
            difference = measured - figure
            tolerance = args.tolerance * period
            within = abs(difference) <= tolerance
            over += not within
            lines.append(f"{head} {check:<6} {measured:>10.4f} {figure:>10.4f} "
                         f"{difference:>+11.4f} {tolerance:>10.4f}  {'ok' if within else 'OVER'}")

    lines.append(f"slacks in ns, tolerance {100 * args.tolerance:g}% of the grade's and mode's shortest clock period")
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append(f"handoff_readback: {compared} of {2 * len(runs)} compared, {over} over tolerance")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        args.report.parent.mkdir(parents=True, exist_ok=True)
        args.report.write_text(text)

    if failures:
        return 2
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())

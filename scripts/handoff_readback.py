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

ROOT = pathlib.Path(__file__).resolve().parents[1]
SESSION = ROOT / "scripts" / "handoff_readback.tcl"
LINE = re.compile(r"^readback (\S+) (\S+) (\S+) (\S+) setup (-?[0-9.]+) hold (-?[0-9.]+)$")
PERIOD = re.compile(r"^create_clock\b.*\s-period\s+([0-9.]+)")


def arguments():
    parser = argparse.ArgumentParser(description="Read the hand-off timing back and compare it with sign-off")
    parser.add_argument("--handoff", required=True, type=pathlib.Path)
    parser.add_argument("--signoff", action="append", default=[], metavar="LEVEL=REPORT_JSON", required=True)
    parser.add_argument("--modes", default="func_a func_b scan_shift")
    parser.add_argument("--corners", default="slow typ fast")
    parser.add_argument("--timer", default="sta -no_splash -threads 4 -exit", help="timing tool command, the script follows it")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--tolerance", type=float, default=0.02, help="fraction of the mode's shortest period")
    parser.add_argument("--work", type=pathlib.Path, help="session logs, default HANDOFF/readback")
    parser.add_argument("--report", type=pathlib.Path)
    return parser.parse_args()


def session(args, work, level, mode, corner):
    log = work / f"{level}_{mode}_{corner}.log"
    environment = dict(os.environ, LEVEL=level, MODE=mode, CORNER=corner, HANDOFF_DIR=str(args.handoff.resolve()))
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
    if match.group(1, 2, 3) != (level, mode, corner):
        return None, [f"readback line names {' '.join(match.group(1, 2, 3))}, see {log}"]
    return (match.group(4), float(match.group(5)), float(match.group(6))), problems


# Sign-off records a slack within 2% of the period, taken here as the
# shortest clock period of the mode's resolved constraints
def shortest_period(handoff, level, mode):
    path = handoff / f"{level}_{mode}.resolved.sdc"
    try:
        periods = [float(match.group(1)) for match in map(PERIOD.match, path.read_text().splitlines()) if match]
    except OSError as error:
        return None, f"{path} unreadable: {error}"
    if not periods:
        return None, f"{path} defines no clock period"
    return min(periods), None


def main():
    args = arguments()
    work = args.work or args.handoff / "readback"
    work.mkdir(parents=True, exist_ok=True)
    modes = args.modes.split()
    corners = args.corners.split()

    # Sign-off figures of each level
    figures = {}
    failures = []
    for item in args.signoff:
        level, _, path = item.partition("=")
        try:
            figures[level] = json.loads(pathlib.Path(path).read_text())["figures"]
        except (OSError, ValueError, KeyError, TypeError) as error:
            failures.append(f"{level}: sign-off figures unreadable in {path}: {error}")
            figures[level] = {}
    levels = list(figures)

    runs = [(level, mode, corner) for level in levels for mode in modes for corner in corners]
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = dict(zip(runs, pool.map(lambda run: session(args, work, *run), runs)))

    # Table
    lines = [f"{'level':<9} {'mode':<11} {'corner':<7} {'check':<6} {'read back':>10} {'sign-off':>10} "
             f"{'difference':>11} {'tolerance':>10}  result"]
    compared = 0
    over = 0
    for level, mode, corner in runs:
        values, problems = results[(level, mode, corner)]
        failures += [f"{level} {mode} {corner}: {problem}" for problem in problems]
        if values is None:
            lines.append(f"{level:<9} {mode:<11} {corner:<7} {'-':<6} {'-':>10} {'-':>10} {'-':>11} {'-':>10}  no result")
            continue
        library_corner, setup, hold = values
        period, problem = shortest_period(args.handoff, level, mode)
        if problem:
            failures.append(f"{level} {mode} {corner}: {problem}")
            continue
        for check, measured in (("setup", setup), ("hold", hold)):
            key = f"{check}_slack_{mode}_{library_corner}_ns"
            figure = figures[level].get(key)
            if not isinstance(figure, (int, float)):
                failures.append(f"{level} {mode} {corner}: no sign-off figure {key}")
                lines.append(f"{level:<9} {mode:<11} {corner:<7} {check:<6} {measured:>10.4f} {'-':>10} "
                             f"{'-':>11} {'-':>10}  no figure")
                continue
            compared += 1
            difference = measured - figure
            tolerance = args.tolerance * period
            within = abs(difference) <= tolerance
            over += not within
            lines.append(f"{level:<9} {mode:<11} {corner:<7} {check:<6} {measured:>10.4f} {figure:>10.4f} "
                         f"{difference:>+11.4f} {tolerance:>10.4f}  {'ok' if within else 'OVER'}")

    lines.append(f"slacks in ns, tolerance {100 * args.tolerance:g}% of the mode's shortest clock period")
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append(f"handoff_readback: {compared} compared, {over} over tolerance")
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

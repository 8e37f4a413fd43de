#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# judge_checks.py  Timing-check violations against the synchronizer list
# -----------------------------------------------------------------------------

import argparse
import bisect
import collections
import re
import sys

HEADER = ["time_ps", "instance", "cell", "check"]
EVENT = re.compile(r"^event ([0-9.]+) ns: (.*)$")
SHOWN = 12


def fail(message):
    print(f"judge_checks.py: {message}")
    sys.exit(1)


def read_list(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t")[0] != "instance":
        fail(f"{path}: no list header")
    names = [line.split("\t")[0] for line in lines[1:] if line.strip()]
    if not names or len(set(names)) != len(names):
        fail(f"{path}: empty, or an instance twice")
    return set(names)


def read_report(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != HEADER:
        fail(f"{path}: no report header")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 4 or not fields[0].isdigit():
            fail(f"{path}:{number}: unparsed line '{line}'")
        rows.append((int(fields[0]), fields[1], fields[2], fields[3].lstrip("$")))
    return rows


def read_events(path):
    events = []
    with open(path) as handle:
        for line in handle:
            match = EVENT.match(line.strip())
            if match:
                events.append((round(float(match.group(1)) * 1000), match.group(2)))
    return sorted(events)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--list", required=True, help="first stages whose checks are off")
    parser.add_argument("--dropped", nargs="*", default=[], help="instances whose checks the SDF cut took out")
    parser.add_argument("--require-cut", action="store_true", help="every listed instance must have been cut")
    parser.add_argument("--from-ns", type=float, default=0.0)
    parser.add_argument("--reason", default="", help="why violations before --from-ns are left out")
    parser.add_argument("--events", help="log with 'event T ns: ...' lines of the bench")
    arguments = parser.parse_args()
    if arguments.from_ns > 0 and not arguments.reason:
        parser.error("--from-ns needs --reason")

    listed = read_list(arguments.list)
    cut = []
    for path in arguments.dropped:
        cut += open(path).read().split()
    unknown = sorted(set(cut) - listed)
    if unknown or len(cut) != len(set(cut)):
        fail(f"checks cut on instances that are not listed, or twice: {', '.join(unknown) or 'repeats'}")
    print(f"checks cut from the SDF on {len(cut)} of {len(listed)} listed first stages")
    if arguments.require_cut and len(cut) != len(listed):
        fail(f"no checks found to cut on: {', '.join(sorted(listed - set(cut)))}")

    rows = read_report(arguments.report)
    start = round(arguments.from_ns * 1000)
    early = [row for row in rows if row[0] < start]
    on_listed = [row for row in rows if row[0] >= start and row[1] in listed]
    remaining = [row for row in rows if row[0] >= start and row[1] not in listed]

    summary = f"timing-check violations: {len(rows)} reported"
    if arguments.from_ns > 0:
        summary += f", {len(early)} before {arguments.from_ns:g} ns ({arguments.reason})"
    summary += f", {len(on_listed)} on listed first stages, {len(remaining)} remaining"
    print(summary)

    if on_listed:
        print("violations on listed first stages, whose checks should be off:")
        for time_ps, instance, cell, check in on_listed[:SHOWN]:
            print(f"  {time_ps / 1000:.3f} ns  {check:9s} {instance} ({cell})")

    if remaining:
        events = read_events(arguments.events) if arguments.events else []
        times = [time_ps for time_ps, _ in events]
        bursts = collections.OrderedDict()
        for row in sorted(remaining):
            index = bisect.bisect_right(times, row[0]) - 1
            key = events[index] if index >= 0 else (0, "start")
            bursts.setdefault(key, []).append(row)
        print("remaining violations, by the bench event before them:")
        for (event_ps, event), group in bursts.items():
            checks = collections.Counter(row[3] for row in group)
            span = f"{(group[0][0] - event_ps) / 1000:.3f} to {(group[-1][0] - event_ps) / 1000:.3f} ns"
            noun = "violation" if len(group) == 1 else "violations"
            print(f"  {event} at {event_ps / 1000:.3f} ns: {len(group)} {noun} {span} later"
                  f" ({', '.join(f'{count} {check}' for check, count in checks.most_common())})")
            for time_ps, instance, cell, check in group[:SHOWN]:
                print(f"    {time_ps / 1000:.3f} ns  {check:9s} {instance} ({cell})")
            if len(group) > SHOWN:
                print(f"    and {len(group) - SHOWN} more")

    if on_listed or remaining:
        sys.exit(1)


if __name__ == "__main__":
    main()

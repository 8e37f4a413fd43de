#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# idle_ratio.py  Standard-cell power of the idle run over the workload
# -----------------------------------------------------------------------------

import argparse
import sys

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad")


def read_groups(path):
    """Total power of each group of a power report, in mW."""
    groups = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 5 and words[0] in GROUPS + ("Total",):
                try:
                    groups[words[0]] = float(words[4]) * 1000.0
                except ValueError:
                    continue
    missing = [name for name in GROUPS + ("Total",) if name not in groups]
    if missing:
        sys.exit(f"idle_ratio.py: {path} has no row for {', '.join(missing)}")
    return groups


def standard_cells(groups):
    # Macros and pads are left out, as the idle limit is on standard cells
    return groups["Total"] - groups["Macro"] - groups["Pad"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--idle", required=True)
    parser.add_argument("--workload", required=True)
    parser.add_argument("--limit", type=float, required=True)
    arguments = parser.parse_args()

    runs = {"workload": read_groups(arguments.workload), "idle": read_groups(arguments.idle)}
    print(f"{'run':<10} {'sequential':>11} {'combinational':>14} {'clock':>9} {'macros':>9} {'std cells':>10}  (mW)")
    for name, groups in runs.items():
        print(f"{name:<10} {groups['Sequential']:11.3f} {groups['Combinational']:14.3f} {groups['Clock']:9.3f}"
              f" {groups['Macro']:9.3f} {standard_cells(groups):10.3f}")

    workload = standard_cells(runs["workload"])
    if workload <= 0.0:
        sys.exit("idle_ratio.py: the workload draws no standard-cell power")
    ratio = standard_cells(runs["idle"]) / workload
    verdict = "pass" if ratio <= arguments.limit else "FAIL"
    print(f"idle ratio: {ratio:.4f} of sustained standard-cell power, limit {arguments.limit}: {verdict}")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())

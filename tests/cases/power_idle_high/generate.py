#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# generate.py  Power reports with a good and a high idle run
# -----------------------------------------------------------------------------

import pathlib

HERE = pathlib.Path(__file__).resolve().parent

# Internal, switching and leakage of each group, in mW
WORKLOAD = {"Sequential": (28.0, 2.0, 0.01), "Combinational": (5.0, 10.0, 0.01),
            "Clock": (8.0, 7.0, 0.002), "Macro": (80.0, 0.0, 0.002)}
IDLE_GOOD = {"Sequential": (1.9, 0.01, 0.01), "Combinational": (0.02, 0.08, 0.01),
             "Clock": (1.0, 0.8, 0.002), "Macro": (0.0, 0.0, 0.002)}
# About a fifth of the workload's standard-cell power, but under 15% of its
# total with the memories counted
IDLE_HIGH = {"Sequential": (6.0, 0.1, 0.01), "Combinational": (0.5, 0.5, 0.01),
             "Clock": (2.6, 2.2, 0.002), "Macro": (0.0, 0.0, 0.002)}


def report(groups):
    rows = dict(groups)
    rows["Pad"] = (0.0, 0.0, 0.0)
    total = [sum(values[index] for values in rows.values()) for index in range(3)]
    grand = sum(total)
    lines = [
        "Group                    Internal    Switching      Leakage        Total",
        "                            Power        Power        Power        Power (Watts)",
        "-" * 72,
    ]
    for name in ("Sequential", "Combinational", "Clock", "Macro", "Pad"):
        values = [value / 1000.0 for value in rows[name]]
        share = 100.0 * sum(rows[name]) / grand
        lines.append(f"{name:<20} {values[0]:.6e} {values[1]:.6e} {values[2]:.6e} {sum(values):.6e} {share:5.1f}%")
    lines.append("-" * 72)
    values = [value / 1000.0 for value in total]
    lines.append(f"{'Total':<20} {values[0]:.6e} {values[1]:.6e} {values[2]:.6e} {sum(values):.6e} 100.0%")
    shares = [100.0 * value / grand for value in total]
    lines.append(f"{'':<20} {shares[0]:11.1f}% {shares[1]:11.1f}% {shares[2]:11.1f}%")
    return "\n".join(lines) + "\n"


def main():
    (HERE / "workload.rpt").write_text(report(WORKLOAD))
    (HERE / "idle_good.rpt").write_text(report(IDLE_GOOD))
    (HERE / "idle_high.rpt").write_text(report(IDLE_HIGH))


if __name__ == "__main__":
    main()

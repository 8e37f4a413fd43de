#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# generate.py  Tiny sign-off power results for the power groups
# -----------------------------------------------------------------------------

import json
import pathlib

HERE = pathlib.Path(__file__).resolve().parent
SRAM = "g_lane[0].u_lane.u_weight_bank.u_macro"

# Instance, cell, total power in W, group
INSTANCES = [
    ("u_core.state_q[0]$_DFF_PP0_", "sg13g2_sdfrbpq_1", 5e-6, "sequential"),
    ("u_core.state_q[1]$_DFF_PP0_", "sg13g2_sdfrbpq_1", 6e-6, "sequential"),
    ("u_ctl.mac_adapt$_DFFE_PP0P_", "sg13g2_sdfrbpq_1", 4e-6, "sequential"),
    ("clkbuf_leaf_0_clk", "sg13g2_buf_4", 2e-6, "clock"),
    ("_001_", "sg13g2_nand2_1", 1e-6, None),
    ("FILLER_0_0", "sg13g2_fill_2", 0.0, None),
    (SRAM, "RM_IHPSG13_2P_256x32_c2_bm_bist", 5e-3, None),
]

# Toggles per second and duty of each pin. The first flop holds its value,
# the adapt flag is high a quarter of the time, and both SRAM ports are
# enabled half of the time.
ACTIVITY = {
    "clk": (2e8, 0.5),
    "u_core.state_q[0]$_DFF_PP0_.CLK": (2e8, 0.5),
    "u_core.state_q[0]$_DFF_PP0_.Q": (1e3, 0.5),
    "u_core.state_q[1]$_DFF_PP0_.CLK": (2e8, 0.5),
    "u_core.state_q[1]$_DFF_PP0_.Q": (5e7, 0.5),
    "u_ctl.mac_adapt$_DFFE_PP0P_.CLK": (2e8, 0.5),
    "u_ctl.mac_adapt$_DFFE_PP0P_.Q": (1e3, 0.25),
    f"{SRAM}.A_CLK": (2e8, 0.5),
    f"{SRAM}.A_MEN": (1e6, 0.5),
    f"{SRAM}.A_REN": (1e6, 0.5),
    f"{SRAM}.A_WEN": (0, 0),
    f"{SRAM}.B_CLK": (2e8, 0.5),
    f"{SRAM}.B_MEN": (1e6, 0.5),
    f"{SRAM}.B_WEN": (1e6, 0.5),
    f"{SRAM}.B_REN": (0, 0),
}


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]").replace("$", "\\$")


def write(folder, figures, activity=True):
    (folder / "power").mkdir(parents=True, exist_ok=True)
    (folder / "activity").mkdir(parents=True, exist_ok=True)
    (folder / "report.json").write_text(json.dumps({"name": "prx_part", "figures": figures}, indent=1) + "\n")
    rows = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
    rows += [f"{name}\t{cell}\t{power}\t0.0\t0.0\t{power}" for name, cell, power, _ in INSTANCES]
    (folder / "power" / "instances.tsv").write_text("\n".join(rows) + "\n")
    groups = [f"GROUP {group} {name}" for name, _, _, group in INSTANCES if group]
    (folder / "power" / "clocks.log").write_text("\n".join(groups + ["CLOCK clk 7.512e-09 3", "SCRIPT FINISHED"]) + "\n")
    path = folder / "activity" / "activity.tcl"
    if activity:
        lines = [f'set "::so::activity({escape(pin)})" {{{rate:g} {duty:g}}}' for pin, (rate, duty) in ACTIVITY.items()]
        path.write_text("\n".join(lines) + "\n")
    elif path.exists():
        path.unlink()


def main():
    figures = {
        "power_mw": 5.018,
        "sequential_power_mw": 0.015,
        "clock_power_mw": 0.002,
        "combinational_power_mw": 0.001,
        "macro_power_mw": 5.0,
    }
    write(HERE / "good", figures)
    write(HERE / "mismatch", dict(figures, clock_power_mw=0.004, power_mw=5.020))
    write(HERE / "no_activity", figures, activity=False)


if __name__ == "__main__":
    main()

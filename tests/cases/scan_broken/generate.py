#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# generate.py  Tiny partition netlists with good and broken scan chains
# -----------------------------------------------------------------------------

import pathlib

HERE = pathlib.Path(__file__).resolve().parent
CHAINS = 8
FLOPS = 3

PORTS = [
    ("input", "clk", 1), ("input", "rst_n", 1), ("input", "afe_data", 396),
    ("output", "cm_psum", 18), ("input", "bc_valid", 1), ("input", "bc_addr", 5),
    ("input", "bc_data", 16), ("input", "ctl_sample", 1), ("input", "ctl_flush", 1),
    ("input", "ctl_sym_first", 1), ("input", "ctl_frame_first", 1), ("input", "ctl_adapt", 1),
    ("input", "ctl_mu", 4), ("input", "ctl_edge", 1), ("output", "acc_valid", 1),
    ("output", "acc_data", 32), ("input", "test_mode", 1), ("input", "scan_en", 1),
    ("input", "scan_in", 8), ("output", "scan_out", 8),
]


def netlist(file_name, description, longer_chain, stopped_chain):
    lines = [
        "// " + "-" * 77,
        f"// {file_name}  {description}",
        "// " + "-" * 77,
        "",
        "module prx_part (" + ", ".join(name for _, name, _ in PORTS) + ");",
    ]
    for direction, name, width in PORTS:
        lines.append(f"  {direction} {'[' + str(width - 1) + ':0] ' if width > 1 else ''}{name};")
    lines.append("")
    if stopped_chain is not None:
        lines.append("  wire stopped_clk;")
        lines.append("  sg13g2_tielo u_stopped (.L_LO(stopped_clk));")
    for chain in range(CHAINS):
        count = FLOPS + (1 if chain == longer_chain else 0)
        previous = f"scan_in[{chain}]"
        for index in range(count):
            net = f"chain_{chain}_{index}"
            clock = "stopped_clk" if chain == stopped_chain and index == 1 else "clk"
            lines.append(f"  wire {net};")
            lines.append(f"  sg13g2_sdfrbpq_1 u_flop_{chain}_{index} (.CLK({clock}), .D(1'b0), .RESET_B(rst_n),"
                         f" .SCD({previous}), .SCE(scan_en), .Q({net}));")
            previous = net
        lines.append(f"  assign scan_out[{chain}] = {previous};")
    lines += ["", "endmodule", ""]
    return "\n".join(lines)


def report():
    rows = []
    for chain in range(CHAINS):
        rows.append(f"chain {chain}  {FLOPS:5d} elements   0 lockup latches  first u_flop_{chain}_0"
                    f"  last u_flop_{chain}_{FLOPS - 1}")
    return "\n".join(rows) + "\n"


def main():
    (HERE / "good_part.v").write_text(netlist("good_part.v", "Tiny partition, chains as reported", None, None))
    # One chain is a flop longer than its report, one has a flop whose clock never runs
    (HERE / "bad_part.v").write_text(netlist("bad_part.v", "Tiny partition, two chains wrong", 2, 5))
    (HERE / "chains.rpt").write_text(report())


if __name__ == "__main__":
    main()

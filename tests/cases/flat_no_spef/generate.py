#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# generate.py  Tiny two-level block with netlists, SPEFs and SDCs
# -----------------------------------------------------------------------------

import pathlib
import sys

HERE = pathlib.Path(__file__).resolve().parent
PARTS = 4
WIRE_CAP = 0.002
WIRE_RES = 40.0
DELAY_CELL = "sg13g2_dlygate4sd3_1"

OUTPUTS = {"X", "Q", "L_HI"}


class Module:
    def __init__(self, name, ports):
        self.name = name
        self.ports = ports
        self.instances = []

    def add(self, name, master, pins):
        self.instances.append((name, master, pins))

    def chain(self, prefix, master, source, count):
        net = source
        for index in range(count):
            self.add(f"{prefix}{index}", master, {"A": net, "X": f"{prefix}{index}_x"})
            net = f"{prefix}{index}_x"
        return net

    def verilog(self):
        names = [name for name, _ in self.ports]
        lines = [f"module {self.name} ({', '.join(names)});"]
        lines += [f"  {direction} {name};" for name, direction in self.ports]
        nets = sorted({net for _, _, pins in self.instances for net in pins.values()} - set(names))
        lines += [f"  wire {net};" for net in nets]
        for name, master, pins in self.instances:
            connections = ", ".join(f".{pin}({net})" for pin, net in pins.items())
            lines.append(f"  {master} {name} ({connections});")
        lines.append("endmodule")
        return "\n".join(lines) + "\n"

    def spef(self):
        nodes = {}
        for name, direction in self.ports:
            nodes.setdefault(name, []).append(("P", name, "I" if direction == "input" else "O"))
        for name, master, pins in self.instances:
            for pin, net in pins.items():
                nodes.setdefault(net, []).append(("I", f"{name}:{pin}", "O" if pin in OUTPUTS else "I"))
        lines = [
            '*SPEF "ieee 1481-1999"', f'*DESIGN "{self.name}"', '*DATE "generated"', '*VENDOR "test"',
            '*PROGRAM "generate.py"', '*VERSION "1"', '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"',
            "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER []", "*T_UNIT 1 NS", "*C_UNIT 1 PF",
            "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", "",
        ]
        for net, members in sorted(nodes.items()):
            if len(members) < 2:
                continue
            driver = next((node for node in members if node[2] == ("I" if node[0] == "P" else "O")), members[0])
            lines.append(f"*D_NET {net} {WIRE_CAP * len(members):.4f}")
            lines.append("*CONN")
            lines += [f"*{kind} {node} {direction}" for kind, node, direction in members]
            lines.append("*CAP")
            lines += [f"{index} {node} {WIRE_CAP:.4f}" for index, (_, node, _) in enumerate(members, 1)]
            lines.append("*RES")
            loads = [node for node in members if node is not driver]
            lines += [f"{index} {driver[1]} {node[1]} {WIRE_RES:.1f}" for index, node in enumerate(loads, 1)]
            lines += ["*END", ""]
        return "\n".join(lines)


def block(part_skew=0, trunk=0, logic=0):
    part = Module("prx_part", [("clk", "input"), ("d_in", "input"), ("q_out", "output")])
    part.add("tie", "sg13g2_tiehi", {"L_HI": "one"})
    part.add("clock_root", "sg13g2_buf_4", {"A": "clk", "X": "clock_0"})
    late_clock = part.chain("clock_delay", DELAY_CELL, "clock_0", part_skew)
    part.add("first", "sg13g2_dfrbpq_1", {"D": "d_in", "CLK": "clock_0", "RESET_B": "one", "Q": "first_q"})
    data = part.chain("data_delay", DELAY_CELL, "first_q", logic)
    part.add("data_buffer", "sg13g2_buf_4", {"A": data, "X": "second_d"})
    part.add("second", "sg13g2_dfrbpq_1", {"D": "second_d", "CLK": late_clock, "RESET_B": "one", "Q": "q_out"})

    top = Module("prx_top", [("clk_a", "input"), ("d_in", "input"), ("q_out", "output")])
    top.add("tie", "sg13g2_tiehi", {"L_HI": "one"})
    top.add("u_merge", "sg13g2_buf_4", {"A": "clk_a", "X": "core_root"})
    core = top.chain("trunk", DELAY_CELL, "core_root", trunk)
    top.add("core_buffer", "sg13g2_buf_4", {"A": core, "X": "core_tree"})
    top.add("launch", "sg13g2_dfrbpq_1", {"D": "d_in", "CLK": "core_tree", "RESET_B": "one", "Q": "broadcast"})
    for index in range(PARTS):
        top.add(f"u_part{index}", "prx_part", {"clk": "core_tree", "d_in": "broadcast", "q_out": f"result_{index}"})
        output = {"Q": "q_out"} if index == 0 else {"Q": f"capture_{index}_q"}
        top.add(f"capture_{index}", "sg13g2_dfrbpq_1",
                {"D": f"result_{index}", "CLK": "core_tree", "RESET_B": "one", **output})
    return part, top


def constraints(period):
    return "\n".join([
        f"create_clock -name clk_a -period {period} [get_ports clk_a]",
        "create_generated_clock -name core -source [get_ports clk_a] -combinational [get_pins u_merge/X]",
        "set_input_delay 0.5 -clock core [get_ports d_in]",
        "set_output_delay 0.5 -clock core [get_ports q_out]",
        "set_clock_uncertainty -setup 0.21 [all_clocks]",
        "set_clock_uncertainty -hold 0.05 [all_clocks]",
        "",
    ])


def write(folder, part, top, period):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "prx_part.v").write_text(part.verilog())
    (folder / "prx_top.v").write_text(top.verilog())
    (folder / "prx_part.spef").write_text(part.spef())
    (folder / "prx_top.spef").write_text(top.spef())
    (folder / "block.sdc").write_text(constraints(period))


def main():
    # The bad run is the good block with the partition's SPEF left out. The
    # tight one has two delay cells more in the partition and a 0.8 ns clock.
    write(HERE / "good", *block(), 7.512)
    write(HERE / "no_spef", *block(), 7.512)
    (HERE / "no_spef" / "prx_part.spef").unlink()
    write(HERE / "tight", *block(logic=2), 0.8)
    # Without a clock no path is timed, so the report sections stay empty
    write(HERE / "unclocked", *block(), 7.512)
    (HERE / "unclocked" / "block.sdc").write_text("set_load 0.01 [get_ports q_out]\n")


if __name__ == "__main__":
    sys.exit(main())

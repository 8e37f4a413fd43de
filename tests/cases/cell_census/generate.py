#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# generate.py  Tiny partition layouts for the cell census
# -----------------------------------------------------------------------------

import pathlib

HERE = pathlib.Path(__file__).resolve().parent
UNITS = 1000

CELLS = [
    ("_001_", "sg13g2_nand2_1"),
    ("_002_", "sg13g2_inv_1"),
    ("u_core.state_q[0]$_DFF_PP0_", "sg13g2_sdfrbpq_1"),
    ("u_core.state_q[1]$_DFF_PP0_", "sg13g2_sdfrbpq_1"),
    ("u_core.state_q[2]$_DFF_PP0_", "sg13g2_sdfrbpq_1"),
    ("input1", "sg13g2_buf_1"),
    ("output2", "sg13g2_buf_1"),
    ("fanout3", "sg13g2_buf_2"),
    ("rebuffer4", "sg13g2_inv_1"),
    ("hold5", "sg13g2_dlygate4sd3_1"),
    ("hold6", "sg13g2_buf_1"),
    ("hold7", "sg13g2_buf_1"),
    ("clkbuf_leaf_0_clk", "sg13g2_buf_4"),
    ("u_core.state_q[0]$_DFF_PP0__8", "sg13g2_tielo"),
    ("FILLER_0_0", "sg13g2_fill_2"),
    ("FILLER_0_1", "sg13g2_fill_1"),
]

# The first flop's D behind a hold delay cell, the chain hop from the first
# flop to the second's scan data pin behind two hold buffers, the second
# flop's D through the repair buffers
NETS = {
    "data_in": ["( PIN data_in )", "( input1 A )"],
    "data_buffered": ["( input1 X )", "( hold5 A )", "( _001_ A )"],
    "data_delayed": ["( hold5 X )", "( u_core.state_q\\[0\\]$_DFF_PP0_ D )"],
    "state_0": ["( u_core.state_q\\[0\\]$_DFF_PP0_ Q )", "( hold6 A )", "( _001_ B )"],
    "chain_0": ["( hold6 X )", "( hold7 A )"],
    "chain_1": ["( hold7 X )", "( u_core.state_q\\[1\\]$_DFF_PP0_ SCD )"],
    "gated": ["( _001_ Y )", "( fanout3 A )"],
    "gated_1": ["( fanout3 X )", "( rebuffer4 A )"],
    "gated_2": ["( rebuffer4 Y )", "( _002_ A )"],
    "gated_3": ["( _002_ Y )", "( u_core.state_q\\[1\\]$_DFF_PP0_ D )", "( u_core.state_q\\[2\\]$_DFF_PP0_ D )"],
    "state_1": ["( u_core.state_q\\[1\\]$_DFF_PP0_ Q )", "( u_core.state_q\\[2\\]$_DFF_PP0_ SCD )"],
    "state_2": ["( u_core.state_q\\[2\\]$_DFF_PP0_ Q )", "( output2 A )"],
    "data_out": ["( output2 X )", "( PIN data_out )"],
    "low": ["( u_core.state_q\\[0\\]$_DFF_PP0__8 L_LO )", "( u_core.state_q\\[0\\]$_DFF_PP0_ SCD )"],
    "clk": ["( PIN clk )", "( clkbuf_leaf_0_clk A )"],
    "clk_leaf": ["( clkbuf_leaf_0_clk X )"] + [f"( u_core.state_q\\[{bit}\\]$_DFF_PP0_ CLK )" for bit in range(3)],
}

PORTS = [("data_in", "INPUT"), ("clk", "INPUT"), ("data_out", "OUTPUT")]


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def definition(name, title, cells):
    lines = [
        "# " + "-" * 77,
        f"# {name}  Written by generate.py, {title}",
        "# " + "-" * 77,
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        "DESIGN prx_part ;",
        f"UNITS DISTANCE MICRONS {UNITS} ;",
        "DIEAREA ( 0 0 ) ( 100000 60000 ) ;",
        f"COMPONENTS {len(cells)} ;",
    ]
    for index, (name, master) in enumerate(cells):
        lines.append(f"    - {escape(name)} {master} + PLACED ( {10000 + 4800 * (index % 16)} {20000} ) N ;")
    lines += ["END COMPONENTS", f"PINS {len(PORTS)} ;"]
    for index, (port, direction) in enumerate(PORTS):
        lines.append(f"    - {port} + NET {port} + DIRECTION {direction} + USE SIGNAL")
        lines.append(f"      + PORT + LAYER Metal4 ( -100 -400 ) ( 100 400 ) + PLACED ( {20000 + 4800 * index} 400 ) N ;")
    lines += ["END PINS", f"NETS {len(NETS)} ;"]
    for net, members in NETS.items():
        lines.append(f"    - {net} {' '.join(members)} + USE SIGNAL ;")
    lines += ["END NETS", "END DESIGN", ""]
    return "\n".join(lines)


# Connections are left out, since the census reads only the instances here
def netlist(name, title, cells):
    lines = ["// " + "-" * 77, f"// {name}  Written by generate.py, {title}", "// " + "-" * 77,
             "module prx_part (clk, data_in, data_out);",
             " input clk;", " input data_in;", " output data_out;", ""]
    for name, master in cells:
        instance = f"\\{name} " if any(character in name for character in "[].$") else name
        lines.append(f" {master} {instance} ();")
    lines += ["endmodule", ""]
    return "\n".join(lines)


def main():
    unknown_prefix = CELLS + [("gain9", "sg13g2_buf_1")]
    unknown_master = CELLS + [("_010_", "sg13g2_nand9_1")]
    files = [
        ("good.def", definition, "a partition that every rule covers", CELLS),
        ("good.v", netlist, "the instances of good.def", CELLS),
        ("unknown_prefix.def", definition, "a buffer of a prefix that no rule knows", unknown_prefix),
        ("unknown_prefix.v", netlist, "the instances of unknown_prefix.def", unknown_prefix),
        ("unknown_master.def", definition, "a cell of a master in no LEF", unknown_master),
        ("unknown_master.v", netlist, "the instances of unknown_master.def", unknown_master),
        ("stale.v", netlist, "good.v less its output buffer", CELLS[:6] + CELLS[7:]),
    ]
    for name, writer, title, cells in files:
        (HERE / name).write_text(writer(name, title, cells))


if __name__ == "__main__":
    main()

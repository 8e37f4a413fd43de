#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# generate.py  Tiny partition DEFs for the AFE fan-out walk
# -----------------------------------------------------------------------------

import pathlib

HERE = pathlib.Path(__file__).resolve().parent
UNITS = 1000
DIE = (120.0, 80.0)
PIN = (100, 400)

CELLS = [
    ("buffer_0", "sg13g2_buf_1"),
    ("inverter_1", "sg13g2_inv_1"),
    ("gate_1", "sg13g2_nand2_1"),
    ("delay_3", "sg13g2_dlygate4sd3_1"),
    ("capture_0", "sg13g2_sdfrbpq_1"),
    ("capture_1", "sg13g2_sdfrbpq_1"),
    ("capture_2", "sg13g2_sdfrbpq_1"),
    ("capture_3", "sg13g2_sdfrbpq_1"),
]
CAPTURES = [name for name, master in CELLS if name.startswith("capture")]

# Bit 0 through a buffer, bit 1 inverted into a gate with bit 2, bit 2 also
# straight to a flop, bit 3 through a hold delay
AFE_NETS = {
    "afe_data[0]": ["( PIN afe_data[0] )", "( buffer_0 A )"],
    "afe_buffered_0": ["( buffer_0 X )", "( capture_0 D )"],
    "afe_data[1]": ["( PIN afe_data[1] )", "( inverter_1 A )"],
    "afe_inverted_1": ["( inverter_1 Y )", "( gate_1 A )"],
    "afe_data[2]": ["( PIN afe_data[2] )", "( gate_1 B )", "( capture_2 D )"],
    "afe_gated_1": ["( gate_1 Y )", "( capture_1 D )"],
    "afe_data[3]": ["( PIN afe_data[3] )", "( delay_3 A )"],
    "afe_delayed_3": ["( delay_3 X )", "( capture_3 D )"],
}


def dbu(value):
    return int(round(value * UNITS))


def definition(name, title, leak):
    components = []
    for index, (cell, master) in enumerate(CELLS):
        x = 10.0 + 12.0 * (index % 4)
        y = 20.0 + 3.78 * 4 * (index // 4)
        components.append(f"- {cell} {master} + PLACED ( {dbu(x)} {dbu(y)} ) N ;")

    pins = []
    for bit in range(4):
        pins.append((f"afe_data[{bit}]", "INPUT", 20.0 + 4.8 * bit, "south"))
    for index, port in enumerate(["clk", "scan_en", "scan_in[0]", "scan_out[0]"]):
        direction = "OUTPUT" if port.startswith("scan_out") else "INPUT"
        pins.append((port, direction, 20.0 + 4.8 * index, "north"))

    nets = dict(AFE_NETS)
    nets["scan_in[0]"] = ["( PIN scan_in[0] )", f"( {CAPTURES[0]} SCD )"]
    for index in range(len(CAPTURES) - 1):
        nets[f"chain_{index}"] = [f"( {CAPTURES[index]} Q )", f"( {CAPTURES[index + 1]} SCD )"]
    nets["scan_out[0]"] = [f"( {CAPTURES[-1]} Q )", "( PIN scan_out[0] )"]
    nets["scan_en"] = ["( PIN scan_en )"] + [f"( {cell} SCE )" for cell in CAPTURES]
    nets["clk"] = ["( PIN clk )"] + [f"( {cell} CLK )" for cell in CAPTURES]

    # One-net edit: the gated bit also drives the next flop's scan data pin
    if leak:
        nets["chain_0"] = ["( capture_0 Q )"]
        nets["afe_gated_1"] = nets["afe_gated_1"] + ["( capture_1 SCD )"]

    lines = [
        "# " + "-" * 77,
        f"# {name}  Written by generate.py, {title}",
        "# " + "-" * 77,
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        "DESIGN prx_part ;",
        f"UNITS DISTANCE MICRONS {UNITS} ;",
        f"DIEAREA ( 0 0 ) ( {dbu(DIE[0])} {dbu(DIE[1])} ) ;",
        f"COMPONENTS {len(components)} ;",
        *components,
        "END COMPONENTS",
        f"PINS {len(pins)} ;",
    ]
    for port, direction, x, edge in pins:
        y = PIN[1] if edge == "south" else dbu(DIE[1]) - PIN[1]
        lines.append(
            f"- {port} + NET {port} + DIRECTION {direction} + USE SIGNAL"
            f" + LAYER Metal4 ( {-PIN[0]} {-PIN[1]} ) ( {PIN[0]} {PIN[1]} )"
            f" + PLACED ( {dbu(x)} {y} ) N ;"
        )
    lines += ["END PINS", f"NETS {len(nets)} ;"]
    for net, connections in nets.items():
        lines.append(f"- {net} {' '.join(connections)} ;")
    lines += ["END NETS", "END DESIGN", ""]
    return "\n".join(lines)


def main():
    (HERE / "good.def").write_text(definition("good.def", "AFE bits on D pins only", False))
    (HERE / "bad.def").write_text(definition("bad.def", "one AFE bit on a scan data pin", True))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# generate.py  Tiny partition DEFs, one good and one with a macro moved
# -----------------------------------------------------------------------------

import pathlib

HERE = pathlib.Path(__file__).resolve().parent
UNITS = 1000

DIE = (1041.60, 1084.86)
CORE_SPACE = (2.40, 3.78)
BANK = ("RM_IHPSG13_2P_256x32_c2_bm_bist", 702.83, 136.97)
HALO = 10.0
CHAINS = 8
FLOPS_PER_CHAIN = 2
AFE_BITS = 4
PIN = (100, 400)

BANKS = [
    ("g_lane\\[0\\].u_lane.u_weight_bank.u_macro", 170.10, "FS"),
    ("g_lane\\[1\\].u_lane.u_weight_bank.u_macro", 521.64, "N"),
    ("u_demod.u_acc_bank.u_macro", 929.88, "N"),
]


def dbu(value):
    return int(round(value * UNITS))


def definition(acc_shift):
    bank_x = CORE_SPACE[0] + HALO
    column_x = bank_x + BANK[1] + HALO
    column_mid = (column_x + DIE[0] - CORE_SPACE[0]) / 2.0

    components = []
    for name, y, orient in BANKS:
        x = bank_x + (acc_shift if "acc" in name else 0.0)
        components.append(f"- {name} {BANK[0]} + FIXED ( {dbu(x)} {dbu(y)} ) {orient} ;")
    flops = []
    for chain in range(CHAINS):
        for index in range(FLOPS_PER_CHAIN):
            name = f"scan_flop_{chain}_{index}"
            flops.append(name)
            x = column_x + 20.0 + 30.0 * index
            y = 200.0 + 3.78 * 10 * chain
            components.append(f"- {name} sg13g2_sdfrbpq_1 + PLACED ( {dbu(x)} {dbu(y)} ) N ;")

    pins = []
    for bit in range(AFE_BITS):
        x = 400.0 + 2.4 * bit
        pins.append((f"afe_data[{bit}]", "INPUT", x, "south"))
    north = ["scan_en", "clk"] + [f"scan_in[{c}]" for c in range(CHAINS)] + [f"scan_out[{c}]" for c in range(CHAINS)]
    first = column_mid - 2.88 * 1
    for index, name in enumerate(north):
        direction = "OUTPUT" if name.startswith("scan_out") else "INPUT"
        pins.append((name, direction, first + 2.88 * index, "north"))

    nets = []
    for chain in range(CHAINS):
        names = [f"scan_flop_{chain}_{index}" for index in range(FLOPS_PER_CHAIN)]
        nets.append(f"- scan_in[{chain}] ( PIN scan_in[{chain}] ) ( {names[0]} SCD ) ;")
        for index in range(FLOPS_PER_CHAIN - 1):
            nets.append(f"- chain_{chain}_{index} ( {names[index]} Q ) ( {names[index + 1]} SCD ) ;")
        nets.append(f"- scan_out[{chain}] ( PIN scan_out[{chain}] ) ( {names[-1]} Q ) ;")
    enable = " ".join(f"( {name} SCE )" for name in flops)
    nets.append(f"- scan_en ( PIN scan_en ) {enable} ;")
    clock = " ".join(f"( {name} CLK )" for name in flops)
    nets.append(f"- clk ( PIN clk ) {clock} ;")
    for bit in range(AFE_BITS):
        nets.append(f"- afe_data[{bit}] ( PIN afe_data[{bit}] ) ;")

    rows = []
    row_h = 3.78
    count = int((DIE[1] - 2 * CORE_SPACE[1]) / row_h)
    sites = int((DIE[0] - 2 * CORE_SPACE[0]) / 0.48)
    # The first and last rows give the core outline
    for row in (0, count - 1):
        y = CORE_SPACE[1] + row * row_h
        orient = "N" if row % 2 == 0 else "FS"
        rows.append(f"ROW row_{row} CoreSite {dbu(CORE_SPACE[0])} {dbu(y)} {orient} DO {sites} BY 1 STEP 480 0 ;")

    lines = [
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        "DESIGN prx_part ;",
        f"UNITS DISTANCE MICRONS {UNITS} ;",
        f"DIEAREA ( 0 0 ) ( {dbu(DIE[0])} {dbu(DIE[1])} ) ;",
        *rows,
        f"COMPONENTS {len(components)} ;",
        *components,
        "END COMPONENTS",
        f"PINS {len(pins)} ;",
    ]
    for name, direction, x, edge in pins:
        y = PIN[1] if edge == "south" else dbu(DIE[1]) - PIN[1]
        lines.append(
            f"- {name} + NET {name} + DIRECTION {direction} + USE SIGNAL"
            f" + LAYER Metal4 ( {-PIN[0]} {-PIN[1]} ) ( {PIN[0]} {PIN[1]} )"
            f" + PLACED ( {dbu(x)} {y} ) N ;"
        )
    lines += ["END PINS", f"NETS {len(nets)} ;", *nets, "END NETS", "END DESIGN", ""]
    return "\n".join(lines)


def main():
    (HERE / "good.def").write_text(definition(0.0))
    # The acc bank slides 300 um east, over the north pin window
    (HERE / "bad.def").write_text(definition(300.0))


if __name__ == "__main__":
    main()

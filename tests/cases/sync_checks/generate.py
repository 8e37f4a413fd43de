#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# generate.py  Tiny netlists and SDFs for the synchronizer list and judgement
# -----------------------------------------------------------------------------

import pathlib
import sys

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent.parent))
import sync_stages  # noqa: E402

# One flop outside every synchronizer, which the bench can make fail
OTHER = "u_apb.status_ack"
MISSING = "u_line_sync.u_line_sync"


def flop(name, data, reset):
    return (f"  sg13g2_dfrbpq_1 \\{name}$_DFF_PN0_  (.CLK(clk), .D({data}), .RESET_B({reset}),"
            f" .Q(\\{name} ));")


def synchronizers(paths):
    lines = []
    for path in paths:
        lines.append(f"  wire \\{path}.stage1 ;")
        lines.append(f"  wire \\{path}.stage2 ;")
        lines.append(flop(f"{path}.stage1", "d_first", "rst_first_n"))
        lines.append(flop(f"{path}.stage2", f"\\{path}.stage1 ", "rst_n"))
    return lines


def part_netlist(paths):
    lines = ["// " + "-" * 77, "// part.v  Tiny partition with its reset synchronizer", "// " + "-" * 77, "",
             "module prx_part (clk, d_first, rst_first_n, rst_n);",
             "  input clk;", "  input d_first;", "  input rst_first_n;", "  input rst_n;", ""]
    lines += synchronizers(paths)
    return "\n".join(lines + ["", "endmodule", ""])


def top_netlist(file_name, description, paths):
    lines = ["// " + "-" * 77, f"// {file_name}  {description}", "// " + "-" * 77, "",
             "module prx_top (clk, d_first, d_other, rst_first_n, rst_n);",
             "  input clk;", "  input d_first;", "  input d_other;", "  input rst_first_n;", "  input rst_n;", "",
             f"  wire \\{OTHER} ;"]
    lines.append(flop(OTHER, "d_other", "rst_n"))
    lines += synchronizers(paths)
    lines.append("")
    for index in range(sync_stages.PARTITIONS):
        lines.append(f"  prx_part u_part{index} (.clk(clk), .d_first(d_first), .rst_first_n(rst_first_n),"
                     f" .rst_n(rst_n));")
    return "\n".join(lines + ["", "endmodule", ""])


def sdf(design, instances):
    cells = []
    for name in instances:
        escaped = name.replace(".", "\\.").replace("[", "\\[").replace("]", "\\]").replace("$", "\\$")
        cells.append(f"""\
 (CELL
  (CELLTYPE "sg13g2_dfrbpq_1")
  (INSTANCE {escaped})
  (DELAY
   (ABSOLUTE
    (IOPATH CLK Q (0.300::0.300) (0.300::0.300))
   )
  )
  (TIMINGCHECK
    (WIDTH (negedge RESET_B) (0.500::0.500))
    (REMOVAL (posedge RESET_B) (posedge CLK) (-0.270::-0.270))
    (RECOVERY (posedge RESET_B) (posedge CLK) (0.310::0.310))
    (SETUP (posedge D) (posedge CLK) (0.350::0.350))
    (SETUP (negedge D) (posedge CLK) (0.350::0.350))
    (HOLD (posedge D) (posedge CLK) (-0.250::-0.250))
    (HOLD (negedge D) (posedge CLK) (-0.250::-0.250))
    (WIDTH (posedge CLK) (0.150::0.150))
    (WIDTH (negedge CLK) (0.150::0.150))
  )
 )
""")
    return (f'(DELAYFILE\n (SDFVERSION "3.0")\n (DESIGN "{design}")\n (DIVIDER .)\n (TIMESCALE 1ns)\n'
            + "".join(cells) + ")\n")


def main():
    paths = sync_stages.expected_paths()
    top = list(paths["prx_top"])
    part = list(paths["prx_part"])

    (HERE / "part.v").write_text(part_netlist(part))
    (HERE / "good_top.v").write_text(top_netlist("good_top.v", "Tiny top with every synchronizer", top))
    # The line_sync synchronizer is left out
    (HERE / "bad_top.v").write_text(top_netlist("bad_top.v", "Tiny top without the line_sync synchronizer",
                                                [path for path in top if path != MISSING]))

    stages = [f"{path}.stage{stage}$_DFF_PN0_" for path in top for stage in (1, 2)]
    (HERE / "top.sdf").write_text(sdf("prx_top", [f"{OTHER}$_DFF_PN0_"] + stages))
    (HERE / "part.sdf").write_text(sdf("prx_part", [f"{path}.stage{stage}$_DFF_PN0_" for path in part
                                                    for stage in (1, 2)]))


if __name__ == "__main__":
    main()

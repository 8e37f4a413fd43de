# ------------------------------------------------------------------
# prx_part_a147.limits.toml  Partition limits, 147.456 MHz grade
# ------------------------------------------------------------------

kind = "block"
kit = "ihp-sg13g2"
cells = 34000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# ------------------------------------------------------------------
# Clocks by mode, protocol A at 576 kS/s
# ------------------------------------------------------------------
[[timing.clock]]
name = "core"
modes = ["func_a"]
period_ns = 6.781
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "core"
modes = ["func_b"]
period_ns = 10.417
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "scan_clk"
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.21]

# ------------------------------------------------------------------
# Outline at 53% starting utilization
# ------------------------------------------------------------------
# At most the outline of the frozen RTL: 612,300 um2 of cells and
# SRAMs placed with scan, over 0.53, plus the core margins. The
# outline may shrink with the placed area, since the utilization
# target, not the die, is fixed.
[[goal]]
figure = "die_area_um2"
min = 1050000
max = 1185000

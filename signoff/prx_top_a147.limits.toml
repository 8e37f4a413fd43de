# ------------------------------------------------------------------
# prx_top_a147.limits.toml  Block top limits, 147.456 MHz grade
# ------------------------------------------------------------------

kind = "block"
kit = "ihp-sg13g2"
cells = 20000

[limits]
ir_drop_pct = 1.5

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
name = "clk_a"
modes = ["func_a", "func_b"]
period_ns = 6.781
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "clk_b"
modes = ["func_a", "func_b"]
period_ns = 10.417
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "pclk"
modes = ["func_a", "func_b"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "scan_clk"
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.21]

# ------------------------------------------------------------------
# Port budgets by interface
# ------------------------------------------------------------------
[[timing.port]]
name = ["afe_data*"]
modes = ["func_a", "func_b"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = ["afe_convert"]
modes = ["func_a", "func_b"]
output_ns = [0.0, 3.1]

[[timing.port]]
name = ["res_data*", "res_valid", "res_last", "res_ready"]
modes = ["func_a", "func_b"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]

[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*", "pready", "pslverr", "irq"]
modes = ["func_a", "func_b"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# ------------------------------------------------------------------
# Throughput and fixed latency from the testbench's sustained run
# ------------------------------------------------------------------
[[goal]]
figure = "bench_sample_cycles"
max = 256

[[goal]]
figure = "bench_cm_latency_cycles"
max = 9

# ------------------------------------------------------------------
# Outline from four partitions at 53%, 40 um channels and the strip
# ------------------------------------------------------------------
[[goal]]
figure = "die_area_um2"
max = 6700000

# ------------------------------------------------------------------
# prx_part_eco4.toml  Release 2.3 partition sign-off configuration
# ------------------------------------------------------------------

include = "signoff/prx_part.limits.toml"
design  = "designs/prx_part_eco4.json"

[files]
synth = "build/eco2/synth/prx_part.v"
def   = "build/prx_part_eco2/final/prx_part.def"
gds   = "build/prx_part_eco2/final/prx_part.gds"

# ------------------------------------------------------------------
# Metal-only change on the released partition
# ------------------------------------------------------------------
# The start is release 2.0's final layout. The ECO may change Metal1 to
# Metal4 and Via1 to Via3 only; the listed layers, the straps on Metal5
# among them, must not change.
[frozen]
start  = "build/prx_part/final/prx_part.def"
keep   = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["Metal5", "Via4", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "ECO 2 joins one spare nand2 a lane to the sum's start bit and reroutes only the nets whose pins change"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The bound of the edit list (eco/eco2/eco.tcl), written before the run
[[goal]]
figure = "nets_rerouted"
max = 12

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------
[[mode]]
name = "func_a"
sdc  = ["constraints/prx_part_func_a.sdc"]

[[mode]]
name = "func_b"
sdc  = ["constraints/prx_part_func_b.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/prx_part_scan_shift.sdc"]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The top's memories, for the bench that tests the partition in place
[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ------------------------------------------------------------------
# Scan, added in layout
# ------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and stitched after placement; test_mode is 0 in every functional mode, and the scan modes are tested by the scan shift simulation"

# ------------------------------------------------------------------
# Port budgets derived from the top's timing
# ------------------------------------------------------------------
[[timing.port]]
name     = ["*"]
driver   = "sg13g2_buf_4"
load_ff  = 10

[[timing.port]]
name     = ["afe_data*"]
input_ns = [0.0, 3.9]

[[timing.port]]
name     = ["ctl_*", "bc_*", "rst_n"]
input_ns = [0.0, 3.0]

[[timing.port]]
name      = ["cm_psum*"]
output_ns = [0.0, 3.0]

[[timing.port]]
name      = ["acc_valid", "acc_data*"]
output_ns = [0.0, 2.5]

[[timing.port]]
name      = ["scan_in*"]
modes     = ["func_a", "func_b"]
input_ns  = [0.0, 3.5]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func_a", "func_b"]
output_ns = [0.0, 3.5]

[[timing.port]]
name      = ["scan_in*"]
modes     = ["scan_shift"]
input_ns  = [0.0, 10.0]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["scan_shift"]
output_ns = [0.0, 10.0]

# ------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------
[decks]
extra_rules = false

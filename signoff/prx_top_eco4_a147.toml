# ------------------------------------------------------------------
# prx_top_eco4_a147.toml  Release 2.3 top sign-off configuration,
#                    147.456 MHz grade, on the same layout as prx_top_eco4.toml
# ------------------------------------------------------------------

include = "signoff/prx_top_a147.limits.toml"
design  = "designs/prx_top_eco4.json"
patience = 3

# In scan_shift the APB branch of scan_clk is a clock of its own name,
# with scan_clk's phase
related_clocks = [["scan_clk", "scan_pclk"]]

[files]
synth = "build/eco4/synth/prx_top.v"
def   = "build/prx_top_eco4/final/prx_top.def"
gds   = "build/prx_top_eco4/final/prx_top.gds"

# ------------------------------------------------------------------
# Metal-only change on ECO 3's top
# ------------------------------------------------------------------
# The start is ECO 3's final layout. The ECO may change Metal1 to
# Metal4 and Via1 to Via3 only; the listed layers, the straps on Metal5
# among them, must not change.
[frozen]
start  = "build/prx_top_eco3/final/prx_top.def"
keep   = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["Metal5", "Via4", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "ECO 4 passes the line unit's raw edge through one spare mux2 that the sequencer's idle period kind holds low, and reroutes only the nets whose pins change"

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

# The bound of the edit list (eco/eco4/eco.tcl), written before the run
[[goal]]
figure = "nets_rerouted"
max = 8

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------
[[mode]]
name = "func_a"
sdc  = ["constraints/prx_top_func_a_a147.sdc"]

[[mode]]
name = "func_b"
sdc  = ["constraints/prx_top_func_b_a147.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/prx_top_scan_shift_a147.sdc"]

# ------------------------------------------------------------------
# Power, from the bench's workload with clk_a at this grade's period
# ------------------------------------------------------------------
[power]
workload = "+test=workload +seed=1 +period_ns=6.781"

# ------------------------------------------------------------------
# Macros and the hardened partition
# ------------------------------------------------------------------
[[macro]]
name = "prx_part"
lef  = "build/prx_part_eco2/views/prx_part.lef"
gds  = "build/prx_part_eco2/final/prx_part.gds"
lib  = { slow = "build/prx_part_eco2/views/prx_part_slow.lib", typical = "build/prx_part_eco2/views/prx_part_typ.lib", fast = "build/prx_part_eco2/views/prx_part_fast.lib" }
# The partition's power and verdict come from its run at the same grade,
# since both grades' runs of the partition stand under build/signoff
report = "build/signoff/prx_part_eco4_a147/report.json"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ------------------------------------------------------------------
# Scan, added in layout
# ------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0, "u_part*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and stitched after placement, with lockup latches in front of each partition's scan_in; test_mode is 0 in every functional mode; with scan_en at 0 a partition reads its scan_in nowhere, as its own equivalence check shows; the scan modes are tested by the scan shift simulation"

# ------------------------------------------------------------------
# The APB branch of scan_clk in shift mode
# ------------------------------------------------------------------
[[timing.clock]]
name           = "scan_pclk"
modes          = ["scan_shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.21]

# ------------------------------------------------------------------
# Asynchronous inputs
# ------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["line_sync"]
reason = "display line sync from the panel, asynchronous to every clock"

# ------------------------------------------------------------------
# Crossings between the clocks
# ------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.request", "u_apb.status_ack", "u_clock_entry.u_mux.enable_a", "u_clock_entry.u_mux.enable_b", "u_cmd_sync.acknowledge", "u_cmd_sync.status_toggle", "u_sequencer.protocol"]
reason = "command request and acknowledge, status toggle and acknowledge, and the clock mux's select and cross-coupled enables, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_reset.u_clk_a_sync.stage1", "u_reset.u_clk_b_sync.stage1", "u_reset.u_core_sync.stage1", "u_reset.u_core_sync.stage2"]
reason = "the core reset port, taken by a rising-edge and then a falling-edge stage of clk_a and of clk_b for the mux enables, and released through a synchronizer in core"

[[crossing]]
scheme = "reset"
from   = ["u_clock_entry.u_mux.stopped_a", "u_clock_entry.u_mux.stopped_b"]
to     = ["u_reset.u_core_sync.stage1", "u_reset.u_core_sync.stage2"]
reason = "the mux's stopped flags assert the core reset once both enables are off, while core has no edge; the port releases it through the core synchronizer"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_reset.u_apb_sync.stage1", "u_reset.u_apb_sync.stage2"]
reason = "the APB reset port, released through a synchronizer in pclk"

[[crossing]]
scheme = "reset"
from   = ["u_reset.u_core_sync.stage2"]
reason = "the synchronized core reset, which each partition synchronizes again and the pclk side reads through a synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.cfg_train", "u_apb.cfg_symbols", "u_apb.cfg_samples", "u_apb.cfg_mu", "u_apb.cfg_nco_a", "u_apb.cfg_nco_b", "u_apb.cfg_line_locked", "u_apb.cfg_delay_a", "u_apb.cfg_delay_b", "u_apb.cfg_cm_shift", "u_apb.cfg_cm_gain"]
reason = "configuration held still from the START request until its acknowledge, and copied into core on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_cmd_sync.snap_tap_delay", "u_cmd_sync.snap_running", "u_cmd_sync.snap_protocol", "u_cmd_sync.snap_period_valid", "u_cmd_sync.snap_overrun_count", "u_cmd_sync.snap_line_period", "u_cmd_sync.snap_overrun"]
reason = "status snapshot held still while its toggle is in flight, and copied into pclk on the synchronized toggle"

# ------------------------------------------------------------------
# Ports the specification leaves without a budget
# ------------------------------------------------------------------
[[timing.port]]
name     = ["*"]
driver   = "sg13g2_buf_4"
load_ff  = 10

# scan_in is held still in the functional modes
[[timing.port]]
name      = ["scan_in*"]
modes     = ["func_a", "func_b"]
input_ns  = [0.0, 0.5]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func_a", "func_b"]
output_ns = [0.0, 3.1]

# The tester holds scan_in for 1.0 ns after the scan_clk edge
[[timing.port]]
name      = ["scan_in*"]
modes     = ["scan_shift"]
input_ns  = [1.0, 10.0]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["scan_shift"]
output_ns = [0.0, 10.0]

# The scan_shift mode keeps the functional budgets on the other ports
[[timing.port]]
name      = ["afe_data*"]
modes     = ["scan_shift"]
input_ns  = [0.0, 3.5]

[[timing.port]]
name      = ["afe_convert", "res_data*", "res_valid", "res_last"]
modes     = ["scan_shift"]
output_ns = [0.0, 3.1]

[[timing.port]]
name      = ["res_ready"]
modes     = ["scan_shift"]
input_ns  = [0.0, 3.1]

[[timing.port]]
name      = ["paddr*", "psel", "penable", "pwrite", "pwdata*"]
modes     = ["scan_shift"]
input_ns  = [0.0, 20.0]

[[timing.port]]
name      = ["prdata*", "pready", "pslverr", "irq"]
modes     = ["scan_shift"]
output_ns = [0.0, 20.0]

# ------------------------------------------------------------------
# Committed views
# ------------------------------------------------------------------
# The AFE pin order written from the final DEF by make pin-order
[[rebuilt]]
committed = "runs/afe_pin_order_eco4.csv"
built     = "build/prx_top_eco4/final/afe_pin_order.csv"

# ------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------
[decks]
extra_rules = false

# ------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

[[allow]]
what   = "unread_input"
names  = ["paddr[0]", "paddr[1]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "registers are word-addressed, so the byte address bits are unused, and no register has a field above bit 23"

# -----------------------------------------------------------------------------
# prx_top_crossings.sdc  Clock-domain crossings of the functional modes
# -----------------------------------------------------------------------------

# Every bound below is one clk_a period, the shortest clock of both
# functional modes, counted without clock latency. Hold is dropped because
# the clocks on either side have no fixed phase.

# =============================================================================
# pclk to core
# =============================================================================
# Command requests and the status acknowledge, first stages of their
# two-flop synchronizers in core.
set_max_delay $clk_a_period -ignore_clock_latency -from [get_clocks pclk] \
  -to [get_pins {u_cmd_sync.g_request_sync*.u_sync.stage1*/D u_cmd_sync.u_status_ack_sync.stage1*/D}]
# Same reason as above.
set_false_path -hold -from [get_clocks pclk] \
  -to [get_pins {u_cmd_sync.g_request_sync*.u_sync.stage1*/D u_cmd_sync.u_status_ack_sync.stage1*/D}]

# Configuration is held still from the START request until its
# acknowledge, so core copies settled values once it sees the request.
set_max_delay $clk_a_period -ignore_clock_latency -from [get_cells u_apb.cfg_*] -to [get_clocks core]
# Same reason as above.
set_false_path -hold -from [get_cells u_apb.cfg_*] -to [get_clocks core]

# =============================================================================
# core to pclk
# =============================================================================
# Command acknowledges and the status toggle, first stages of their
# two-flop synchronizers in pclk.
set_max_delay $clk_a_period -ignore_clock_latency -from [get_clocks core] \
  -to [get_pins {u_apb.g_ack_sync*.u_sync.stage1*/D u_apb.u_status_sync.stage1*/D}]
# Same reason as above.
set_false_path -hold -from [get_clocks core] \
  -to [get_pins {u_apb.g_ack_sync*.u_sync.stage1*/D u_apb.u_status_sync.stage1*/D}]

# The status snapshot is held still while its toggle is in flight, so pclk
# copies settled values once it sees the toggle.
set_max_delay $clk_a_period -ignore_clock_latency -from [get_cells u_cmd_sync.snap_*] -to [get_clocks pclk]
# Same reason as above.
set_false_path -hold -from [get_cells u_cmd_sync.snap_*] -to [get_clocks pclk]

# The synchronized core reset enters pclk through the core reset status
# synchronizer, whose first stage takes it as data.
set_max_delay $clk_a_period -ignore_clock_latency -from [get_clocks core] \
  -to [get_pins u_reset.u_core_status_sync.stage1*/D]
# Same reason as above.
set_false_path -hold -from [get_clocks core] \
  -to [get_pins u_reset.u_core_status_sync.stage1*/D]

# =============================================================================
# core into the enable domains of the clock mux
# =============================================================================
# The clock select enters the falling-edge domains of clk_a and clk_b
# through two-flop synchronizers. In each mode one of them shares its root
# with core, but the mux is built for any phase, and the trunk of core
# makes the two trees differ by several nanoseconds.
set_max_delay $clk_a_period -ignore_clock_latency -from [get_clocks core] \
  -to [get_pins {u_clock_entry.u_mux.u_select_sync_a.stage1*/D u_clock_entry.u_mux.u_select_sync_b.stage1*/D}]
# Same reason as above.
set_false_path -hold -from [get_clocks core] \
  -to [get_pins {u_clock_entry.u_mux.u_select_sync_a.stage1*/D u_clock_entry.u_mux.u_select_sync_b.stage1*/D}]

# =============================================================================
# clk_a and clk_b between each other
# =============================================================================
# Each enable reaches the other side through a two-flop synchronizer on
# that side's falling edge.
set_max_delay $clk_a_period -ignore_clock_latency -from [get_clocks clk_b] \
  -to [get_pins u_clock_entry.u_mux.u_enable_b_sync.stage1*/D]
# Same reason as above.
set_false_path -hold -from [get_clocks clk_b] \
  -to [get_pins u_clock_entry.u_mux.u_enable_b_sync.stage1*/D]

# Same reason as above, for clk_a's enable seen by clk_b.
set_max_delay $clk_a_period -ignore_clock_latency -from [get_clocks clk_a] \
  -to [get_pins u_clock_entry.u_mux.u_enable_a_sync.stage1*/D]
# Same reason as above.
set_false_path -hold -from [get_clocks clk_a] \
  -to [get_pins u_clock_entry.u_mux.u_enable_a_sync.stage1*/D]

# =============================================================================
# clk_a and clk_b to core
# =============================================================================
# The mux's stopped flags assert the core reset once both enables are off,
# while core has no edge, and core_rst_n releases it. They reach the clears
# of the core reset synchronizer as an asynchronous input.
set_max_delay $clk_a_period -ignore_clock_latency -from [get_cells u_clock_entry.u_mux.stopped_*] \
  -to [get_pins u_reset.u_core_sync.stage*/RESET_B]
# Same reason as above.
set_false_path -hold -from [get_cells u_clock_entry.u_mux.stopped_*] \
  -to [get_pins u_reset.u_core_sync.stage*/RESET_B]

# The sequencer sees the enable of the new clock through two-flop
# synchronizers in core.
set_max_delay $clk_a_period -ignore_clock_latency -from [get_clocks {clk_a clk_b}] \
  -to [get_pins {u_enable_a_core_sync.stage1*/D u_enable_b_core_sync.stage1*/D}]
# Same reason as above.
set_false_path -hold -from [get_clocks {clk_a clk_b}] \
  -to [get_pins {u_enable_a_core_sync.stage1*/D u_enable_b_core_sync.stage1*/D}]

# -----------------------------------------------------------------------------
# prx_top_scan_shift.sdc  Top constraints, scan shift
# -----------------------------------------------------------------------------

# The speed grade sets clk_a's period and the values derived from it. The
# grade's own SDC sources its grade file first; read alone, this file
# takes the 133.12 MHz grade.
if {![info exists clk_a_period]} {
  source constraints/prx_grade_a133.sdc
}

# =============================================================================
# Clock
# =============================================================================
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

# The APB registers take scan_clk through the pclk test mux, ahead of the
# core trunk, so they form their own branch. Naming it lets the APB port
# budgets count from the mean arrival at the APB registers, as they do in
# the functional modes.
create_generated_clock -name scan_pclk -source [get_ports scan_clk] -combinational \
  [get_pins u_clock_entry.u_apb_merge/Y]

# core_clk_out forwards scan_clk, which the test mux puts on the core tree.
create_generated_clock -name core_clk_out -source [get_ports scan_clk] \
  -combinational [get_ports core_clk_out]

# =============================================================================
# Test controls
# =============================================================================
# Shift mode holds the test mode and the scan enable at 1, so that scan_clk
# drives every clock tree through the test muxes.
set_case_analysis 1 [get_ports test_mode]
# Same reason as above.
set_case_analysis 1 [get_ports scan_en]
# Both resets stay released while the chains shift. In test mode they
# bypass their synchronizers, so a change would clear scan flops mid-shift.
set_case_analysis 1 [get_ports {core_rst_n presetn}]
# Only scan_clk runs while the chains shift. Holding clk_a and clk_b low
# stops the mux enable and reset synchronizers, the only flops outside
# the chains.
set_case_analysis 0 [get_ports {clk_a clk_b}]

# =============================================================================
# Port environment
# =============================================================================
# No drive or load is given for the block's pins, so a 4x buffer drives
# every input, the clocks included, and each output sees 10 fF.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# =============================================================================
# Shared margins and budgets
# =============================================================================
# The functional ports keep their budgets on scan_clk, so that their
# registers are held to the same budgets while the chains shift.
set data_clock scan_clk
set apb_clock  scan_pclk
source constraints/prx_top_common.sdc


# =============================================================================
# Scan chains on scan_clk
# =============================================================================
set outside [at_mean_arrival scan_clk]

set_input_delay  {*}$outside -max 10.0 [get_ports scan_in*]
# The tester holds scan_in for 1.0 ns after the scan_clk edge at the
# registers' mean arrival, which covers the chain heads that clock later.
set_input_delay  {*}$outside -min 1.0  [get_ports scan_in*]
set_output_delay {*}$outside -max 10.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0  [get_ports scan_out*]

# =============================================================================
# Capture paths
# =============================================================================
# While the chains shift, scan_en holds every scan flop on its scan data
# input, so no functional data input captures. The floorplan check confirms
# that scan_en alone drives every scan enable pin.
set_false_path -to [get_pins -hierarchical -quiet *DFF*/D]
# The partitions' AFE inputs reach only their capture registers' data
# inputs, for the same reason.
set_false_path -to [get_pins u_part*/afe_data*]

# line_sync feeds only a synchronizer's data input, which the cut above
# leaves with no path while shifting. It is given a delay on scan_clk so
# that the port stays constrained, within the bound that the common
# constraints set on it.
set_input_delay {*}$outside -max 2.0 [get_ports line_sync]
set_input_delay {*}$outside -min 0.0  [get_ports line_sync]

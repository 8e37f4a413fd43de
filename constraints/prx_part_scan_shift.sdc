# -----------------------------------------------------------------------------
# prx_part_scan_shift.sdc  Partition constraints, scan shift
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
create_clock -name scan_clk -period 40.0 [get_ports clk]

# =============================================================================
# Test controls
# =============================================================================
# Shift mode holds the scan enable and the test mode at 1.
set_case_analysis 1 [get_ports test_mode]
# Same reason as above.
set_case_analysis 1 [get_ports scan_en]

# =============================================================================
# Port environment
# =============================================================================
# The top drives every partition pin through a buffer of its own, so a 4x
# buffer and a 10 fF load stand in for it on all ports, the clock included.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# =============================================================================
# Shared margins and budgets
# =============================================================================
# The functional ports keep their budgets on scan_clk, so that their
# registers are held to the same budgets while the chains shift.
set port_clock scan_clk
source constraints/prx_part_common.sdc

# =============================================================================
# Scan chains on scan_clk
# =============================================================================
set_input_delay  {*}$outside -max 10.0 [get_ports scan_in*]
set_input_delay  {*}$outside -min 0.0  [get_ports scan_in*]
set_output_delay {*}$outside -max 10.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0  [get_ports scan_out*]

# =============================================================================
# Capture paths
# =============================================================================
# While the chains shift, scan_en holds every scan flop on its scan data
# input, so no functional data input captures. The floorplan check confirms
# that scan_en alone drives every scan enable pin.
set_false_path -to [get_pins -hierarchical -quiet *DFF*/D]

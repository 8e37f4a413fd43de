# -----------------------------------------------------------------------------
# prx_part_func_b.sdc  Partition constraints, protocol B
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
create_clock -name core -period 10.416 [get_ports clk]

# =============================================================================
# Test controls
# =============================================================================
# Functional modes run with the scan enable and the test mode at 0.
set_case_analysis 0 [get_ports test_mode]
# Same reason as above.
set_case_analysis 0 [get_ports scan_en]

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
set port_clock core
source constraints/prx_part_common.sdc

# =============================================================================
# Scan chains on core
# =============================================================================
# Each link of a chain crosses one partition width, about 1.1 mm, to the
# next partition. A budget covers 1 ns of that wire and 2.5 ns inside the
# partition on the far side.
set_input_delay  {*}$outside -max 3.5 [get_ports scan_in*]
set_input_delay  {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 3.5 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# The chains shift only in scan_shift. Here scan_en is held at 0, so no scan
# data pin is ever selected. Every scan enable pin is driven from scan_en
# alone, which the floorplan check confirms on the stitched netlist. A chain
# hop may join two clock domains, so it is bounded like any crossing.
set_max_delay $clk_a_period -ignore_clock_latency -to [get_pins -hierarchical -quiet */SCD]
# The hold check of a chain hop matters only while shifting, and the
# scan_shift mode times it there.
set_false_path -hold -to [get_pins -hierarchical -quiet */SCD]

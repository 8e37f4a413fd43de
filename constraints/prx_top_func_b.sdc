# -----------------------------------------------------------------------------
# prx_top_func_b.sdc  Top constraints, protocol B
# -----------------------------------------------------------------------------

# The speed grade sets clk_a's period and the values derived from it. The
# grade's own SDC sources its grade file first; read alone, this file
# takes the 133.12 MHz grade.
if {![info exists clk_a_period]} {
  source constraints/prx_grade_a133.sdc
}

# =============================================================================
# Clocks
# =============================================================================
create_clock -name clk_a -period $clk_a_period [get_ports clk_a]
create_clock -name clk_b -period 10.416 [get_ports clk_b]
create_clock -name pclk  -period 40.0   [get_ports pclk]

# core is clk_b after the glitch-free mux. A combinational source keeps its
# latency off the enable flops that also reach the mux output.
create_generated_clock -name core -source [get_ports clk_b] -combinational \
  [get_pins u_clock_entry.u_mux.u_merge/Y]
# The mux passes clk_b in this mode, so clk_a's leg into the last mux gate
# is cut, and only core leaves the mux.
set_disable_timing -from A -to Y [get_cells u_clock_entry.u_mux.u_merge]

# The mux must never pass a phase under the grade's shortest phase (3.75 ns
# at 133.12 MHz), in either protocol.
set_min_pulse_width $mux_min_phase [get_pins u_clock_entry.u_mux.u_merge/Y]

# core_clk_out forwards core to the AFE and the stream receiver.
create_generated_clock -name core_clk_out -source [get_pins u_clock_entry.u_mux.u_merge/Y] \
  -combinational [get_ports core_clk_out]

# =============================================================================
# Test controls
# =============================================================================
# Functional modes run with the test mode and the scan enable at 0, so the
# test muxes pass the functional clocks.
set_case_analysis 0 [get_ports test_mode]
# Same reason as above.
set_case_analysis 0 [get_ports scan_en]

# =============================================================================
# Port environment
# =============================================================================
# No drive or load is given for the block's pins, so a 4x buffer drives
# every input, the clocks included, and each output sees 10 fF.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# =============================================================================
# Shared margins, budgets and crossings
# =============================================================================
set data_clock core
set apb_clock  pclk
source constraints/prx_top_common.sdc
source constraints/prx_top_crossings.sdc

# =============================================================================
# Scan chains on core
# =============================================================================
# The chains do not shift in these modes, and scan_in is held still by the
# tester interface. The inputs get a 0.5 ns budget on core and the outputs
# the stream's, only so that no port is left unconstrained.
set outside [at_mean_arrival core]

set_input_delay  {*}$outside -max 0.5 [get_ports scan_in*]
set_input_delay  {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 3.1 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# The chains shift only in scan_shift. Here scan_en is held at 0, so no scan
# data pin is ever selected. Every scan enable pin is driven from scan_en
# alone, which the floorplan check confirms on the stitched netlist. A chain
# hop may join two clock domains, so it is bounded like any crossing.
set_max_delay $clk_a_period -ignore_clock_latency -to [get_pins -hierarchical -quiet */SCD]
# Chain hops keep their hold check in this mode, so that its repair also
# serves the shift mode, which has the same trees. A hop between pclk and
# core always passes a lockup latch, so no hop joins the two clocks.
# The chains enter each partition through a lockup latch, which is bounded
# like a chain hop for the same reason.
set_max_delay $clk_a_period -ignore_clock_latency -to [get_pins u_part*/scan_in*]
# Their hold matters only while shifting, which scan_shift times. The cut
# is written -through the partition pins, so that it holds both where a
# partition is a timing view, whose scan_in pins end the path, and in flat
# timing, where the path runs on to the chain head's scan data pin.
set_false_path -hold -through [get_pins u_part*/scan_in*]

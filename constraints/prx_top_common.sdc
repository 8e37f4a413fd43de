# -----------------------------------------------------------------------------
# prx_top_common.sdc  Top margins and port budgets
# -----------------------------------------------------------------------------

# =============================================================================
# Margins
# =============================================================================
set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_max_fanout 8 [current_design]

# Clock-path transition, from the tree as designed (specification, clock
# tree section): no pin of a clock network, the clock entry's muxes and
# gates and the clock pins of flops, latches and SRAMs included, sees a
# slower edge than this at any corner
set_max_transition 0.25 -clock_path [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# =============================================================================
# Port budgets
# =============================================================================
source /opt/signoff/sdc.tcl

# AFE and result stream
set outside [at_mean_arrival $data_clock]

set_input_delay  {*}$outside -max 3.5 [get_ports afe_data*]
set_input_delay  {*}$outside -min 0.0 [get_ports afe_data*]
set_output_delay {*}$outside -max 3.1 [get_ports afe_convert]
set_output_delay {*}$outside -min 0.0 [get_ports afe_convert]

set_input_delay  {*}$outside -max 3.1 [get_ports res_ready]
set_input_delay  {*}$outside -min 0.0 [get_ports res_ready]
set_output_delay {*}$outside -max 3.1 [get_ports {res_data* res_valid res_last}]
set_output_delay {*}$outside -min 0.0 [get_ports {res_data* res_valid res_last}]

# APB
set outside [at_mean_arrival $apb_clock]

set_input_delay  {*}$outside -max 20.0 [get_ports {paddr* psel penable pwrite pwdata*}]
set_input_delay  {*}$outside -min 0.0  [get_ports {paddr* psel penable pwrite pwdata*}]
set_output_delay {*}$outside -max 20.0 [get_ports {prdata* pready pslverr irq}]
set_output_delay {*}$outside -min 0.0  [get_ports {prdata* pready pslverr irq}]

# =============================================================================
# Asynchronous inputs
# =============================================================================
# line_sync has no clock and enters core through a two-flop synchronizer.
# It is bounded by one clk_a period, the shortest period of any mode, and
# has no hold check.
set_max_delay $clk_a_period -ignore_clock_latency -from [get_ports line_sync]
# Same reason as above.
set_false_path -hold -from [get_ports line_sync]

# The resets have no clock. core_rst_n enters the mux domains through their
# reset stages and holds res_valid and afe_convert low through a gate,
# presetn is asserted asynchronously, and each is released through a
# synchronizer in its domains, so their paths get the same bound as
# line_sync.
set_max_delay $clk_a_period -ignore_clock_latency -from [get_ports {core_rst_n presetn}]
# Same reason as above.
set_false_path -hold -from [get_ports {core_rst_n presetn}]

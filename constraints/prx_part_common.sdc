# -----------------------------------------------------------------------------
# prx_part_common.sdc  Partition margins and port budgets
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
set outside [at_mean_arrival $port_clock]

# AFE words
# The top passes afe_data from its south pins through one input buffer and
# about 20 um of wire, which adds 0.4 ns to the top's 3.5 ns.
set_input_delay {*}$outside -max 3.9 [get_ports afe_data*]
set_input_delay {*}$outside -min 0.0 [get_ports afe_data*]

# Broadcast and control flags
# The top drives ctl_* and bc_* from one register each in the centre of its
# strip, up to 2.2 mm from a partition pin. That is 0.5 ns clock-to-output
# and about 1.7 ns of buffered wire at the slow corner, with 0.8 ns kept
# for skew between the two clock trees.
set_input_delay {*}$outside -max 3.0 [get_ports {ctl_* bc_*}]
set_input_delay {*}$outside -min 0.0 [get_ports {ctl_* bc_*}]

# Reset
# rst_n comes from the core reset synchronizer in the clock entry, over the
# same distance as the flags, and feeds only the partition's own two-stage
# reset synchronizer.
set_input_delay {*}$outside -max 3.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# Partial sum
# cm_psum runs up to 2.2 mm through the top strip to the sum register of
# the CM unit. That is about 1.7 ns of buffered wire, plus setup and skew.
set_output_delay {*}$outside -max 3.0 [get_ports cm_psum*]
set_output_delay {*}$outside -min 0.0 [get_ports cm_psum*]

# Dump
# acc_valid and acc_data go to the result memory straight above the
# partition's SRAM column, about 300 um away, and meet its setup there.
set_output_delay {*}$outside -max 2.5 [get_ports {acc_valid acc_data*}]
set_output_delay {*}$outside -min 0.0 [get_ports {acc_valid acc_data*}]

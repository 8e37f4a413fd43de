# -----------------------------------------------------------------------------
# prx_top_func_a_a147.sdc  Top constraints, protocol A, 147.456 MHz grade
# -----------------------------------------------------------------------------

# The grade's clk_a period and derived values, then the mode's constraints,
# which are the same at both grades in every other respect.
source constraints/prx_grade_a147.sdc
source constraints/prx_top_func_a.sdc

# -----------------------------------------------------------------------------
# prx_grade_a133.sdc  Speed grade 133.12 MHz: the clk_a period and what the
#                     specification derives from it
# -----------------------------------------------------------------------------

# Protocol A at 520 kS/s: clk_a is 256 x 520 kHz = 133.12 MHz.
set clk_a_period 7.512

# The mux's shortest output phase: half a clk_a period less 6 ps of
# duty-cycle distortion, 3.756 - 0.006 = 3.750 ns, the specification's
# 3.75 ns.
set mux_min_phase 3.75

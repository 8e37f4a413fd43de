# -----------------------------------------------------------------------------
# prx_grade_a147.sdc  Speed grade 147.456 MHz: the clk_a period and what the
#                     specification derives from it
# -----------------------------------------------------------------------------

# Protocol A at 576 kS/s: clk_a is 256 x 576 kHz = 147.456 MHz, 6.7817 ns,
# rounded down to the limits' 6.781 ns.
set clk_a_period 6.781

# The mux's shortest output phase: half a clk_a period less 6 ps of
# duty-cycle distortion, 3.3905 - 0.006 = 3.3845 ns, rounded up to whole
# picoseconds, by the rule that gives 3.75 ns at 133.12 MHz.
set mux_min_phase 3.385

// -----------------------------------------------------------------------------
// files.f  Partition sources in compile order
// -----------------------------------------------------------------------------

rtl/part/prx_part_pkg.sv
rtl/common/prx_clock_gate.sv
rtl/common/prx_reset_sync.sv
rtl/common/prx_sram_2p_256x32.sv
rtl/part/prx_part_ctl.sv
rtl/part/prx_capture.sv
rtl/part/prx_diff.sv
rtl/part/prx_psum.sv
rtl/part/prx_refs.sv
rtl/part/prx_lane.sv
rtl/part/prx_demod.sv
rtl/part/prx_part.sv

// -----------------------------------------------------------------------------
// files.f  Top-level sources in compile order
// -----------------------------------------------------------------------------

rtl/common/prx_sync.sv
rtl/common/prx_sram_2p_256x16.sv
rtl/common/prx_sram_1p_256x32.sv
rtl/top/prx_top_pkg.sv
rtl/top/prx_nco_rom.sv
rtl/top/prx_clock_mux.sv
rtl/top/prx_clock_entry.sv
rtl/top/prx_reset_sync_mux.sv
rtl/top/prx_reset_sync_clocked.sv
rtl/top/prx_reset.sv
rtl/top/prx_cmd_sync.sv
rtl/top/prx_apb.sv
rtl/top/prx_sequencer.sv
rtl/top/prx_line_sync.sv
rtl/top/prx_cm.sv
rtl/top/prx_nco.sv
rtl/top/prx_broadcast.sv
rtl/top/prx_result_bank.sv
rtl/top/prx_results.sv
rtl/top/prx_top.sv

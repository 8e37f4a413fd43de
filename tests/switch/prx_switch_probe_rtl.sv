// -----------------------------------------------------------------------------
// prx_switch_probe_rtl.sv  Clock mux output of the RTL
// -----------------------------------------------------------------------------

module prx_switch_probe (
  output logic mux_clk
);

  assign mux_clk = prx_switch_tb.dut.u_clock_entry.u_mux.u_merge.Y;

endmodule

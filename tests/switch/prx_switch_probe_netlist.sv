// -----------------------------------------------------------------------------
// prx_switch_probe_netlist.sv  Clock mux output of the flat netlist
// -----------------------------------------------------------------------------

module prx_switch_probe (
  output logic mux_clk
);

  // The flat netlist keeps the hierarchy in escaped instance names
  assign mux_clk = prx_switch_tb.dut.\u_clock_entry.u_mux.u_merge .Y;

endmodule

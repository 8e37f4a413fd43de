// -----------------------------------------------------------------------------
// prx_apb_reset_probe_netlist.sv  First presetn synchronizer stage of the netlist
// -----------------------------------------------------------------------------

module prx_apb_reset_probe (
  output logic stage,
  output logic clk,
  output logic reset_n
);

  // The flat netlist keeps the hierarchy in escaped names, and the pins
  // are those of the stage's own flop, where its clock and reset arrive
  assign stage   = prx_apb_reset_tb.dut.\u_reset.u_apb_sync.stage1 ;
  assign clk     = prx_apb_reset_tb.dut.\u_reset.u_apb_sync.stage1$_DFF_PN0_ .CLK;
  assign reset_n = prx_apb_reset_tb.dut.\u_reset.u_apb_sync.stage1$_DFF_PN0_ .RESET_B;

endmodule

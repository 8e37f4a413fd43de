// -----------------------------------------------------------------------------
// prx_apb_reset_probe_rtl.sv  First presetn synchronizer stage of the RTL
// -----------------------------------------------------------------------------

module prx_apb_reset_probe (
  output logic stage,
  output logic clk,
  output logic reset_n
);

  assign stage   = prx_apb_reset_tb.dut.u_reset.u_apb_sync.stage1;
  assign clk     = prx_apb_reset_tb.dut.u_reset.u_apb_sync.clk;
  assign reset_n = prx_apb_reset_tb.dut.u_reset.u_apb_sync.rst_in_n;

endmodule

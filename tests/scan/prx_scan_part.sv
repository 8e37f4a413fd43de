// -----------------------------------------------------------------------------
// prx_scan_part.sv  Partition netlist held in scan shift
// -----------------------------------------------------------------------------

module prx_scan_dut (
  input  logic       scan_clk,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  prx_part dut (
    .clk             (scan_clk),
    .rst_n           (1'b1),
    .afe_data        ('0),
    .cm_psum         (),
    .bc_valid        (1'b0),
    .bc_addr         ('0),
    .bc_data         ('0),
    .ctl_sample      (1'b0),
    .ctl_flush       (1'b0),
    .ctl_sym_first   (1'b0),
    .ctl_frame_first (1'b0),
    .ctl_adapt       (1'b0),
    .ctl_mu          ('0),
    .ctl_edge        (1'b0),
    .acc_valid       (),
    .acc_data        (),
    .test_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

endmodule

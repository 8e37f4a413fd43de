// -----------------------------------------------------------------------------
// prx_scan_top.sv  Top netlist held in scan shift
// -----------------------------------------------------------------------------

module prx_scan_dut (
  input  logic       scan_clk,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  // The functional clocks stay low while the chains shift, as in the
  // scan_shift constraints
  prx_top dut (
    .clk_a        (1'b0),
    .clk_b        (1'b0),
    .pclk         (1'b0),
    .scan_clk     (scan_clk),
    .core_clk_out (),
    .core_rst_n   (1'b1),
    .presetn      (1'b1),
    .afe_data     ('0),
    .afe_convert  (),
    .res_data     (),
    .res_valid    (),
    .res_last     (),
    .res_ready    (1'b0),
    .paddr        ('0),
    .psel         (1'b0),
    .penable      (1'b0),
    .pwrite       (1'b0),
    .pwdata       ('0),
    .prdata       (),
    .pready       (),
    .pslverr      (),
    .irq          (),
    .line_sync    (1'b0),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

endmodule

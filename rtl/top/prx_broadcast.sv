// -----------------------------------------------------------------------------
// prx_broadcast.sv  Reference taps and NCO values to the partitions
// -----------------------------------------------------------------------------

module prx_broadcast
  import prx_top_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // Period timing
  input  logic [7:0]  cycle,
  input  logic        sample_period,

  // Sources
  input  logic [15:0] cm_value,
  input  logic [15:0] tap_value,
  input  logic        tap_valid,
  input  logic [11:0] nco_value,

  // To the partitions
  output logic        bc_valid,
  output logic [4:0]  bc_addr,
  output logic [15:0] bc_data
);

  logic       window;
  logic [4:0] word;
  logic       data_clk;

  // Word j leaves the register at edge 5 + j
  assign window = sample_period && cycle >= CYCLE_BC_FIRST && cycle <= CYCLE_BC_LAST;
  assign word   = cycle[4:0] - CYCLE_BC_FIRST[4:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_valid <= 1'b0;
    end else begin
      bc_valid <= window;
    end
  end

  // Open in reset as well, so that a two-state simulation that starts with
  // the reset already low clears the word on a clock edge
  prx_clock_gate u_bc_data_gate (
    .clk         (clk),
    .enable      (window || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_addr <= '0;
      bc_data <= '0;
    end else begin
      bc_addr <= word;
      if (word == 5'd0) begin
        bc_data <= cm_value;
      end else if (word < 5'(TAPS)) begin
        bc_data <= tap_valid ? tap_value : 16'd0;
      end else begin
        bc_data <= {{4{nco_value[11]}}, nco_value};
      end
    end
  end

endmodule

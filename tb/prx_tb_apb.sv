// -----------------------------------------------------------------------------
// prx_tb_apb.sv  APB3 master for the testbench
// -----------------------------------------------------------------------------

module prx_tb_apb (
  input  logic        pclk,
  input  logic        presetn,
  output logic [11:0] paddr,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  import prx_tb_pkg::*;

  localparam int READY_LIMIT = 2000;
  localparam int FIRST_WAITS = 1;

  bit chained = 1'b0;

  // IRQ_STATUS.REFUSED as the checked writes leave it
  bit refused = 1'b0;

  always @(negedge presetn)
    refused = 1'b0;

  initial begin
    paddr   = '0;
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
    pwdata  = '0;
  end

  // ---------------------------------------------------------------------------
  // One transfer
  // ---------------------------------------------------------------------------

  // With chain set the task returns on the completion edge with psel high,
  // and the next call must follow at once to make a back-to-back transfer.
  // A read drives pwdata with a filler, and with the bits of wdata set on top.
  // With first set the setup phase starts at once, for the caller to place
  // on the first pclk edge after presetn is released. The access phase must
  // then wait exactly one cycle for the APB reset synchronizer.
  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit err, input bit chain = 1'b0,
                        input bit first = 1'b0);
    int waits;
    bit reset_seen;
    if (!chained && !first)
      @(posedge pclk);
    #1ns;
    psel    = 1'b1;
    penable = 1'b0;
    paddr   = addr;
    pwrite  = write;
    pwdata  = write ? wdata : 32'hDEAD_0000 | 32'(addr) | wdata;
    @(posedge pclk);
    #1ns;
    penable    = 1'b1;
    waits      = 0;
    reset_seen = !presetn;
    forever begin
      @(negedge pclk);
      reset_seen |= !presetn;
      if (pready)
        break;
      waits++;
      if (waits > READY_LIMIT) begin
        report_error($sformatf("APB: no PREADY at 0x%03h", addr));
        break;
      end
    end
    if (first && waits != FIRST_WAITS)
      report_error($sformatf("APB: %0d wait states at 0x%03h in the first transfer after presetn, expected %0d",
                             waits, addr, FIRST_WAITS));
    else if (!first && waits != 0 && !reset_seen)
      report_error($sformatf("APB: %0d wait states at 0x%03h", waits, addr));
    rdata = prdata;
    err   = pslverr;
    @(posedge pclk);
    chained = chain;
    if (!chain) begin
      #1ns;
      psel    = 1'b0;
      penable = 1'b0;
      pwrite  = 1'b0;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Checked transfers
  // ---------------------------------------------------------------------------

  task automatic write(input logic [11:0] addr, input logic [31:0] data,
                       input bit refuse = 1'b0, input bit chain = 1'b0, input bit first = 1'b0);
    logic [31:0] unused;
    bit          err;
    access(1'b1, addr, data, unused, err, chain, first);
    if (err != refuse)
      report_error($sformatf("APB: write 0x%08h to 0x%03h %s", data, addr,
                             refuse ? "accepted, expected PSLVERR" : "refused with PSLVERR"));
    if (refuse)
      refused = 1'b1;
    else if (addr == REG_IRQ_STATUS && data[IRQ_REFUSED])
      refused = 1'b0;
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data);
    bit err;
    access(1'b0, addr, 32'd0, data, err);
    if (err)
      report_error($sformatf("APB: read of 0x%03h gave PSLVERR", addr));
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] value,
                             input logic [31:0] mask = 32'hFFFF_FFFF, input string what = "");
    logic [31:0] data;
    read(addr, data);
    if ((data & mask) !== (value & mask))
      report_error($sformatf("APB: 0x%03h %s reads 0x%08h, expected 0x%08h (mask 0x%08h)",
                             addr, what, data, value, mask));
  endtask

  task automatic read_status(output logic [31:0] status);
    read(REG_STATUS, status);
  endtask

endmodule

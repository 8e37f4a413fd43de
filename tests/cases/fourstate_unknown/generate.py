#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# generate.py  Tiny top models, one with an unreset interrupt flop
# -----------------------------------------------------------------------------

import pathlib

HERE = pathlib.Path(__file__).resolve().parent
SAMPLES = 8
WORDS = 1024

PORTS = """\
  input  logic          clk_a,
  input  logic          clk_b,
  input  logic          pclk,
  input  logic          scan_clk,
  output logic          core_clk_out,
  input  logic          core_rst_n,
  input  logic          presetn,
  input  logic [1547:0] afe_data,
  output logic          afe_convert,
  output logic [31:0]   res_data,
  output logic          res_valid,
  output logic          res_last,
  input  logic          res_ready,
  input  logic [11:0]   paddr,
  input  logic          psel,
  input  logic          penable,
  input  logic          pwrite,
  input  logic [31:0]   pwdata,
  output logic [31:0]   prdata,
  output logic          pready,
  output logic          pslverr,
  output logic          irq,
  input  logic          line_sync,
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out"""

GOOD_IRQ = """\
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= irq_q;
    end
  end"""

# The flop has lost its reset, so it holds X from power-up
BAD_IRQ = """\
  always_ff @(posedge pclk) begin
    irq_q <= irq_q;
  end"""


def model(file_name, description, irq_block):
    return f"""\
// {'-' * 77}
// {file_name}  {description}
// {'-' * 77}

module prx_top (
{PORTS}
);

  logic        start_request;
  logic        running;
  logic        streaming;
  logic [7:0]  cycle;
  logic [3:0]  strobes;
  logic [9:0]  word;
  logic        irq_q;

  assign core_clk_out = clk_a;
  assign pready       = psel && penable;
  assign pslverr      = 1'b0;
  assign prdata       = paddr == 12'h004 ? {{31'd0, running}} : 32'd0;
  assign irq          = irq_q;
  assign scan_out     = 8'd0;
  assign res_data     = {{22'd0, word}};
  assign res_last     = res_valid && word == 10'd{WORDS - 1};

  // APB: START only
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      start_request <= 1'b0;
    end else if (psel && penable && pwrite && paddr == 12'h000 && pwdata[0]) begin
      start_request <= 1'b1;
    end else if (running) begin
      start_request <= 1'b0;
    end
  end

{irq_block}

  // {SAMPLES} strobes 256 cycles apart, then one symbol of {WORDS} words
  always_ff @(posedge clk_a or negedge core_rst_n) begin
    if (!core_rst_n) begin
      running     <= 1'b0;
      streaming   <= 1'b0;
      cycle       <= '0;
      strobes     <= '0;
      word        <= '0;
      afe_convert <= 1'b0;
      res_valid   <= 1'b0;
    end else begin
      afe_convert <= 1'b0;
      if (!running) begin
        if (start_request) begin
          running <= 1'b1;
          cycle   <= '0;
          strobes <= '0;
        end
      end else if (!streaming) begin
        cycle <= cycle + 8'd1;
        if (cycle == 8'd0 && strobes < 4'd{SAMPLES}) begin
          afe_convert <= 1'b1;
          strobes     <= strobes + 4'd1;
        end
        if (cycle == 8'd255 && strobes == 4'd{SAMPLES}) begin
          streaming <= 1'b1;
          res_valid <= 1'b1;
          word      <= '0;
        end
      end else if (res_ready) begin
        word <= word + 10'd1;
        if (word == 10'd{WORDS - 1}) begin
          res_valid <= 1'b0;
          streaming <= 1'b0;
          running   <= 1'b0;
        end
      end
    end
  end

endmodule
"""


def main():
    (HERE / "good_top.sv").write_text(model("good_top.sv", "Tiny top with every output reset", GOOD_IRQ))
    (HERE / "bad_top.sv").write_text(model("bad_top.sv", "Tiny top with an unreset interrupt", BAD_IRQ))


if __name__ == "__main__":
    main()

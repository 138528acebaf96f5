#!/usr/bin/env python3
"""Write the scan shift testbench of the stitched netlist from its chain list."""

import argparse
import csv
import re
from pathlib import Path

# Integrated clock gates have no function in Liberty that a model can be made
# from, so we write them here: the enable is latched while CLK is low.
CLOCK_GATE_MODEL = """module {cell} (input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;
  always @*
    if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""

# Taps, fillers and decaps have no logic and no pins in the netlist.
PHYSICAL_MODEL = """module {cell} ();
endmodule
"""

# Every chain shifts a pseudo-random stream for its length plus 64 cycles at
# 200 MHz. A scan flop stores the complement of SI, so a chain of n flops gives
# scan_in back n cycles later, inverted when n is odd. Lockup latches add
# neither a cycle nor an inversion.
TESTBENCH = """`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CHAINS = {chains};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam int CYCLES = {cycles};

  logic core_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [CYCLES + 1];
  logic [31:0] lfsr = 32'h1;
  int checked = 0;
  int failed = 0;

  {top} dut (
    .core_clk(core_clk),
    .cfg_clk(1'b0),
    .core_rst_n(1'b1),
    .cfg_rst_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #2.5 core_clk = ~core_clk;

  // drive on the falling edge, shift on the rising edge
  initial begin
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      @(negedge core_clk);
      if (cycle > 1) begin
        for (int c = 0; c < CHAINS; c++) begin
          if (cycle - 1 >= LENGTH[c]) begin
            checked++;
            if (scan_out[c] !== (sent[cycle - LENGTH[c]][c] ^ LENGTH[c][0])) begin
              failed++;
              if (failed <= 20)
                $display("chain %0d cycle %0d: scan_out %b, expected %b", c, cycle - 1, scan_out[c],
                         sent[cycle - LENGTH[c]][c] ^ LENGTH[c][0]);
            end
          end
        end
      end
      for (int c = 0; c < CHAINS; c++) begin
        lfsr = {{lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]}};
        scan_in[c] = lfsr[31];
      end
      sent[cycle] = scan_in;
    end
    $display("scan shift: %0d bits checked over %0d chains, %0d wrong", checked, CHAINS, failed);
    if (failed != 0 || checked == 0)
      $error("scan shift failed");
    $finish;
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("chains", help="chain list written by the stitch")
    parser.add_argument("netlist", help="stitched netlist")
    parser.add_argument("out", help="testbench to write")
    parser.add_argument("--top", default="lenana_txf")
    args = parser.parse_args()

    lengths = {}
    with open(args.chains) as chain_list:
        for row in csv.DictReader(chain_list, delimiter="\t"):
            if row["domain"] != "lockup":
                chain = int(row["chain"])
                lengths[chain] = lengths.get(chain, 0) + 1
    chains = max(lengths) + 1
    if sorted(lengths) != list(range(chains)):
        raise SystemExit("chain list has gaps: %s" % sorted(lengths))

    netlist = Path(args.netlist).read_text()
    gates = sorted(set(re.findall(r"^\s*(ICG\w+)\s", netlist, re.M)))
    physical = sorted(set(re.findall(r"^\s*((?:TAPCELL|FILLER|DECAP)\w+)\s", netlist, re.M)))

    text = "".join(CLOCK_GATE_MODEL.format(cell=cell) for cell in gates)
    text += "".join(PHYSICAL_MODEL.format(cell=cell) for cell in physical)
    text += TESTBENCH.format(
        chains=chains,
        lengths=", ".join(str(lengths[c]) for c in range(chains)),
        cycles=max(lengths.values()) + 64,
        top=args.top,
    )
    Path(args.out).write_text(text)


if __name__ == "__main__":
    main()

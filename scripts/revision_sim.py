#!/usr/bin/env python3
"""Move REVISION bits to their opposite tie cells in a netlist and write a testbench that reads INFO."""

import argparse
import collections
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift_sim import CLOCK_GATE_MODEL, PHYSICAL_MODEL  # noqa: E402

BITS = 8
REVISION_SHIFT = 24

TIE = re.compile(
    r"^([ \t]*)(TIE(?:HI|LO)x1_ASAP7_75t_\w+)\s+\\u_csr\.g_revision\[(\d+)\]\.u_bit\.g_(low|high)\.u_tie\s+"
    r"\((.*?)\);[ \t]*\n?", re.M | re.S)
ALTERNATE = re.compile(r"^([ \t]*)(\w+)\s+(\\?revision_alt_(\d+)\s*)\((.*?)\);[ \t]*\n?", re.M | re.S)
CONNECTION = re.compile(r"(?<=[\s(,])\.(\w+)\s*\(\s*(.*?)\s*\)", re.S)
INFO_DEFINE = re.compile(r"32'h([0-9a-fA-F_]+)")

# One read of INFO after both resets, with cfg_clk at half the core_clk
# frequency and rising with every other core_clk rising edge. Inputs change and
# outputs are sampled at the falling core_clk edge after each cfg_clk rising
# edge, clear of every edge that the block uses.
TESTBENCH = """`timescale 1ns/1ps
module revision_tb;
  localparam logic [12:0] INFO = 13'h010;
  localparam logic [31:0] EXPECTED = 32'h{expected:08x};
  localparam int TIMEOUT = 64;
  localparam int WATCHDOG = 400;

  logic         core_clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic [511:0] fec_data = '0;
  logic         fec_valid = 1'b0;
  wire          fec_ready;
  wire  [511:0] lane_data;
  wire  [15:0]  lane_ctl;
  wire  [3:0]   lane_valid;
  wire  [3:0]   lane_fclk;
  logic [12:0]  axi_awaddr = '0;
  logic         axi_awvalid = 1'b0;
  wire          axi_awready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  logic         axi_wvalid = 1'b0;
  wire          axi_wready;
  wire  [1:0]   axi_bresp;
  wire          axi_bvalid;
  logic         axi_bready = 1'b1;
  logic [12:0]  axi_araddr = '0;
  logic         axi_arvalid = 1'b0;
  wire          axi_arready;
  wire  [31:0]  axi_rdata;
  wire  [1:0]   axi_rresp;
  wire          axi_rvalid;
  logic         axi_rready = 1'b1;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  {top} dut (.*);

  // clocks, 889 ps
  initial
    forever begin
      #0.445ns;
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #0.444ns;
      core_clk = 1'b0;
    end

  function automatic string hex(input logic [31:0] value);
    return $sformatf("0x%h_%h", value[31:16], value[15:0]);
  endfunction

  task automatic summary(input string value, input bit passed);
    $display("revision: INFO %s expected %s %s", value, hex(EXPECTED), passed ? "PASS" : "FAIL");
    if (!passed)
      $error("revision read failed");
    $finish;
  endtask

  task automatic cfg_step();
    @(posedge cfg_clk);
    @(negedge core_clk);
  endtask

  initial begin
    int waited;
    logic [31:0] data;
    logic [1:0] response;

    repeat (8) @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (8)
      cfg_step();

    axi_araddr = INFO;
    axi_arvalid = 1'b1;
    waited = 0;
    while (axi_arready !== 1'b1 && waited < TIMEOUT) begin
      cfg_step();
      waited++;
    end
    if (axi_arready !== 1'b1) begin
      $display("revision_tb: no AR handshake in %0d cfg_clk cycles", TIMEOUT);
      summary("not read", 1'b0);
    end
    cfg_step();
    axi_arvalid = 1'b0;

    waited = 0;
    while (axi_rvalid !== 1'b1 && waited < TIMEOUT) begin
      cfg_step();
      waited++;
    end
    if (axi_rvalid !== 1'b1) begin
      $display("revision_tb: no read response in %0d cfg_clk cycles", TIMEOUT);
      summary("not read", 1'b0);
    end
    data = axi_rdata;
    response = axi_rresp;

    if (response !== 2'b00)
      $display("revision_tb: RRESP %b, not OKAY", response);
    if ($isunknown(data))
      $display("revision_tb: read data holds X or Z");
    summary(hex(data), response === 2'b00 && data === EXPECTED);
  end

  initial begin
    repeat (WATCHDOG) @(posedge core_clk);
    $display("revision_tb: no result in %0d core_clk cycles", WATCHDOG);
    summary("not read", 1'b0);
  end
endmodule
"""


class NetlistError(Exception):
    pass


def net_text(net):
    """A net as written in a connection. An escaped name ends with a space."""
    return net + " " if net.startswith("\\") else net


def output_pin(cell):
    return "H" if cell.startswith("TIEHI") else "L"


def opposite(cell):
    return cell.replace("TIEHI", "TIELO") if cell.startswith("TIEHI") else cell.replace("TIELO", "TIEHI")


class TieCell:
    def __init__(self, span, indent, cell, name, ports):
        self.span = span
        self.indent = indent
        self.cell = cell
        self.name = name
        # The layout writes an instance on one line, with no space before its first pin.
        self.pins = [(pin, net.strip()) for pin, net in CONNECTION.findall(" " + ports)]

    def net(self):
        nets = [net for pin, net in self.pins if pin == output_pin(self.cell) and net]
        return nets[0] if nets else None

    def set_net(self, net):
        self.pins = [(pin, value) for pin, value in self.pins if pin != output_pin(self.cell)]
        self.pins.append((output_pin(self.cell), net or ""))

    def text(self):
        ports = ",\n".join(f"{self.indent}  .{pin}({net_text(net)})" for pin, net in self.pins)
        return f"{self.indent}{self.cell} {self.name} (\n{ports}\n{self.indent});\n"


def read_base(design):
    path = Path(design)
    if not path.is_file():
        raise NetlistError(f"no design description at {path}")
    value = ((json.loads(path.read_text()).get("bench") or {}).get("defines") or {}).get("TXF_INFO")
    if value is None:
        raise NetlistError(f"{path} gives the bench no TXF_INFO")
    match = INFO_DEFINE.fullmatch(str(value).strip())
    if not match:
        raise NetlistError(f"TXF_INFO of {path} is {value}, not a 32-bit hex value")
    return int(match.group(1).replace("_", ""), 16)


def gray(value):
    return value ^ (value >> 1)


def next_metal_bit(revision):
    """Bit of REVISION that the next metal revision moves, from the Gray code in bits 3:0."""
    code = revision & 0xF
    metal = next(m for m in range(16) if gray(m) == code)
    if metal == 15:
        raise NetlistError("metal revision 15 is the last on this base, so the next change needs a new base")
    return (gray(metal + 1) ^ code).bit_length() - 1


def parse_bits(text, base):
    if text == "none":
        return []
    if text == "all":
        return list(range(BITS))
    if text == "next":
        return [next_metal_bit(base >> REVISION_SHIFT)]
    bits = sorted({int(bit) for bit in text.split(",")})
    if any(bit < 0 or bit >= BITS for bit in bits):
        raise NetlistError(f"bits 0 to {BITS - 1} only, not {text}")
    return bits


def find_cells(netlist):
    ties = {}
    for match in TIE.finditer(netlist):
        indent, cell, bit, branch, ports = match.groups()
        bit = int(bit)
        if bit in ties:
            raise NetlistError(f"two tie cells for bit {bit}")
        if (branch == "high") != cell.startswith("TIEHI"):
            raise NetlistError(f"bit {bit}: {cell} in the g_{branch} branch")
        name = f"\\u_csr.g_revision[{bit}].u_bit.g_{branch}.u_tie "
        ties[bit] = TieCell(match.span(), indent, cell, name, ports)
    missing = [str(bit) for bit in range(BITS) if bit not in ties]
    if missing:
        raise NetlistError("no tie cell for bits " + ", ".join(missing))

    alternates = {}
    for match in ALTERNATE.finditer(netlist):
        indent, cell, name, bit, ports = match.groups()
        bit = int(bit)
        if bit in alternates:
            raise NetlistError(f"two cells named revision_alt_{bit}")
        alternates[bit] = TieCell(match.span(), indent, cell, name, ports)
    return ties, alternates


def move_bits(netlist, bits, add_opposite):
    ties, alternates = find_cells(netlist)

    # pins on each net, over every instance
    readers = collections.Counter(net.strip() for _, net in CONNECTION.findall(netlist))

    changed = []
    for bit in bits:
        tie = ties[bit]
        alternate = alternates.get(bit)
        if alternate is None:
            if not add_opposite:
                raise NetlistError(f"bit {bit}: no revision_alt_{bit} in the netlist "
                                   "(--add-opposite adds one to a synthesized netlist)")
            end = tie.span[1]
            alternate = TieCell((end, end), tie.indent, opposite(tie.cell), f"revision_alt_{bit}", "")
        if alternate.cell != opposite(tie.cell):
            raise NetlistError(f"bit {bit}: revision_alt_{bit} is {alternate.cell}, not {opposite(tie.cell)}")

        # An output counts as connected only when its net reaches another pin.
        driving = [cell for cell in (tie, alternate) if cell.net() and readers[cell.net()] > 1]
        if len(driving) != 1:
            raise NetlistError(f"bit {bit}: {len(driving)} of its two tie cells drive a net that is read")
        source = driving[0]
        target = alternate if source is tie else tie
        net = source.net()
        source.set_net(None)
        target.set_net(net)
        print(f"revision_sim: bit {bit} net {net} moved from {source.name.strip()} ({source.cell}) "
              f"to {target.name.strip()} ({target.cell})")
        changed += [tie, alternate]

    # Rewrite from the end so that earlier spans stay valid. An added cell
    # has an empty span at the end of its tie cell and goes in after it.
    for cell in sorted(changed, key=lambda cell: cell.span, reverse=True):
        netlist = netlist[:cell.span[0]] + cell.text() + netlist[cell.span[1]:]
    return netlist


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat netlist, from synthesis or the layout")
    parser.add_argument("--move", default="none",
                        help="REVISION bits to move: none, next (the next metal revision), all, or a list such as 0,3")
    parser.add_argument("--add-opposite", action="store_true",
                        help="add revision_alt_<i> where the netlist has none, as in a synthesized netlist")
    parser.add_argument("--design", default=str(Path(__file__).resolve().parents[1] / "design.json"),
                        help="design description whose bench define TXF_INFO is the INFO of the netlist as it is")
    parser.add_argument("--base", type=lambda text: int(text, 16),
                        help="INFO of the netlist as it is, where it is not the description's (a base layer's netlist)")
    parser.add_argument("--top", default="lenana_txf")
    parser.add_argument("--netlist-out", required=True, help="netlist to write, with the bits moved")
    parser.add_argument("--testbench-out", required=True, help="testbench to write")
    args = parser.parse_args()

    try:
        path = Path(args.netlist)
        if not path.is_file():
            raise NetlistError(f"no netlist at {path}")
        base = read_base(args.design) if args.base is None else args.base
        bits = parse_bits(args.move, base)
        text = path.read_text()
        patched = move_bits(text, bits, args.add_opposite)
    except (NetlistError, ValueError) as error:
        raise SystemExit(f"FAIL revision: {error}")

    mask = sum(1 << bit for bit in bits) << REVISION_SHIFT
    expected = base ^ mask
    print(f"revision_sim: bits moved {','.join(map(str, bits)) or 'none'}, "
          f"base 0x{base >> 16:04x}_{base & 0xFFFF:04x}, expected 0x{expected >> 16:04x}_{expected & 0xFFFF:04x}")

    Path(args.netlist_out).write_text(patched)

    gates = sorted(set(re.findall(r"^\s*(ICG\w+)\s", patched, re.M)))
    physical = sorted(set(re.findall(r"^\s*((?:TAPCELL|FILLER|DECAP)\w+)\s", patched, re.M)))
    models = "".join(CLOCK_GATE_MODEL.format(cell=cell) for cell in gates)
    models += "".join(PHYSICAL_MODEL.format(cell=cell) for cell in physical)
    Path(args.testbench_out).write_text(models + TESTBENCH.format(expected=expected, top=args.top))


if __name__ == "__main__":
    main()

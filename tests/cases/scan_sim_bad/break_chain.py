#!/usr/bin/env python3
"""Write a copy of a stitched netlist whose scan chain is cut at one flop.

The scan shift check must fail on this copy: the scan input of the first
scan flop after the first 100 of the netlist is tied to 1, so the rest of its
chain shifts a constant.
"""

import re
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: break_chain.py NETLIST OUT")
    text = Path(sys.argv[1]).read_text()
    flops = list(re.finditer(r"^\s*SDFH\w+\s+(\S+)\s*\((.*?)\);", text, re.M | re.S))
    if len(flops) < 101:
        raise SystemExit("break_chain: only %d scan flops in %s" % (len(flops), sys.argv[1]))
    flop = flops[100]
    ports, count = re.subn(r"\.SI\s*\([^)]*\)", ".SI(1'b1)", flop.group(2))
    if count != 1:
        raise SystemExit("break_chain: no single SI connection on %s" % flop.group(1))
    start, end = flop.span(2)
    Path(sys.argv[2]).write_text(text[:start] + ports + text[end:])
    print("break_chain: SI of %s tied to 1" % flop.group(1))


if __name__ == "__main__":
    main()

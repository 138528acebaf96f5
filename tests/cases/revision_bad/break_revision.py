#!/usr/bin/env python3
"""Write a copy of a netlist with one fault that the revision check must fail on."""

import re
import sys
from pathlib import Path

TIE = re.compile(r"(\\u_csr\.g_revision\[(\d+)\]\.u_bit\.g_(low|high)\.u_tie\s+\(\s*\.([HL])\()([^)]*)(\))")
USAGE = "usage: break_revision.py NETLIST OUT cut BIT | swap BIT BIT | fold BIT | no-ready | truncate"


def tie_cells(text):
    cells = {int(match.group(2)): match for match in TIE.finditer(text)}
    if len(cells) != 8:
        raise SystemExit(f"break_revision: {len(cells)} revision tie cells, not 8")
    return cells


def connect(text, match, net):
    return text[:match.start(5)] + net + text[match.end(5):]


def main():
    if len(sys.argv) < 4:
        raise SystemExit(USAGE)
    text = Path(sys.argv[1]).read_text()
    fault = sys.argv[3]
    bits = [int(value) for value in sys.argv[4:]]

    # tie cell off its net, read logic undriven
    if fault == "cut":
        text = connect(text, tie_cells(text)[bits[0]], "")

    # two tie cells trade nets
    elif fault == "swap":
        first, second = (tie_cells(text)[bit] for bit in bits)
        moves = [(first, second.group(5)), (second, first.group(5))]
        for tie, net in sorted(moves, key=lambda move: move[0].start(), reverse=True):
            text = connect(text, tie, net)

    # read logic takes the constant, not the tie cell's net
    elif fault == "fold":
        tie = tie_cells(text)[bits[0]]
        net = tie.group(5).strip()
        constant = "1'b1" if tie.group(3) == "high" else "1'b0"
        reader = re.compile(r"(?<=[\s(,])(\.(?!" + tie.group(4) + r"\()\w+\(\s*)" + re.escape(net) + r"(?=\s*\))")
        text, count = reader.subn(lambda found: found.group(1) + constant, text)
        if count == 0:
            raise SystemExit(f"break_revision: nothing reads {net}")

    # read channel never ready
    elif fault == "no-ready":
        text, count = re.subn(r"\(\s*axi_arready\s*\)", "()", text)
        if count == 0:
            raise SystemExit("break_revision: no connection to axi_arready")

    # netlist the simulator cannot build
    elif fault == "truncate":
        text = text[:text.rindex("endmodule")]

    else:
        raise SystemExit(USAGE)

    Path(sys.argv[2]).write_text(text)
    print("break_revision: " + " ".join(sys.argv[3:]))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Write a copy of a scan chain list with two neighbouring flops of chain 5 swapped.

The scan chain description must fail on this list: the chain has the same
length, but its order no longer matches the netlist from stop 10 on.
"""

import sys
from pathlib import Path


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: swap_flops.py CHAIN_LIST OUT")
    lines = Path(sys.argv[1]).read_text().splitlines()
    rows = [i for i, line in enumerate(lines) if line.startswith("5\t")]
    if len(rows) < 12:
        raise SystemExit("swap_flops: chain 5 has only %d rows" % len(rows))
    first, second = rows[10], rows[11]
    for index, other in ((first, second), (second, first)):
        fields = lines[index].split("\t")
        fields[2:] = lines[other].split("\t")[2:]
        lines[index] = "\t".join(fields)
    Path(sys.argv[2]).write_text("\n".join(lines) + "\n")
    print("swap_flops: chain 5 stops 10 and 11 swapped")


if __name__ == "__main__":
    main()

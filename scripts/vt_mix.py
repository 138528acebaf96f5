#!/usr/bin/env python3
"""Counts the standard cells of a DEF by threshold voltage and holds SLVT to its share."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

# limit from the specification, section "Size and floorplan"
SLVT_LIMIT_PCT = 35.0

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
KIT_CELL = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")

# Taps, fillers and decaps hold no logic, so they stay out of the count.
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def read_components(path):
    text = Path(path).read_text()
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not section:
        raise SystemExit(f"FAIL vt mix: {path} has no COMPONENTS section")
    masters = Counter()
    for statement in section.group(2).split(";"):
        words = statement.split()
        if len(words) >= 3 and words[0] == "-":
            masters[words[2]] += 1
    declared = int(section.group(1))
    if sum(masters.values()) != declared:
        raise SystemExit(f"FAIL vt mix: {path} declares {declared} components and lists {sum(masters.values())}")
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--slvt-limit", type=float, default=SLVT_LIMIT_PCT, help="largest SLVT share in percent")
    args = parser.parse_args()

    if not Path(args.def_file).is_file():
        print(f"FAIL vt mix: no DEF at {args.def_file}")
        return 1
    masters = read_components(args.def_file)

    flavours = Counter()
    physical = Counter()
    macros = Counter()
    for master, count in masters.items():
        match = KIT_CELL.search(master)
        if not match:
            macros[master] += count
        elif PHYSICAL_CELL.match(master):
            physical[master] += count
        else:
            flavours[FLAVOURS[match.group(1)]] += count

    cells = sum(flavours.values())
    print(f"vt mix of {args.def_file}")
    print(f"excluded: {sum(physical.values())} taps, fillers and decaps, {sum(macros.values())} macros")
    for master, count in sorted(physical.items()) + sorted(macros.items()):
        print(f"  {master:32} {count:7}")
    print(f"{'flavour':8} {'cells':>7} {'share':>7}")
    for flavour in FLAVOURS.values():
        if flavours[flavour] or flavour != "SRAM":
            share = 100.0 * flavours[flavour] / cells if cells else 0.0
            print(f"{flavour:8} {flavours[flavour]:7} {share:6.1f}%")
    print(f"{'total':8} {cells:7}")

    if cells == 0:
        print("FAIL vt mix: no standard cells to count")
        return 1
    slvt = 100.0 * flavours["SLVT"] / cells
    verdict = "PASS" if slvt <= args.slvt_limit else "FAIL"
    print(f"{verdict} slvt: {slvt:.1f}% of {cells} cells, limit {args.slvt_limit:g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Standard-cell count and area of a placed or routed DEF by the kind of each instance."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# Instance names by the step that made them. Synthesis names its cells after the RTL hierarchy (u_...)
# or with a bare number (_1234_). Every other name must match one of these, so that a cell of a new
# step cannot fall into a kind unseen.
KINDS = (
    ("physical", re.compile(r"^(FILLER_|PHY_EDGE_ROW_|TAP_TAPCELL_ROW_)")),
    ("spares", re.compile(r"^spare_g\d+_")),
    ("clock tree", re.compile(r"^(clkbuf_|clkload|lane\d+_clock_(buf|delay)\d+$|cfg_clock_delay\d+$)")),
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("repair", re.compile(r"^(rebuffer\d+|load_slew\d+|remap\d+|split\d+|wire\d+|max_length\d+)$")),
    ("port buffers", re.compile(r"^(input\d+|output\d+|output_buf\d+)$")),
    ("scan", re.compile(r"^(scan_out_buffer_\d+|scan_lockup_\d+_\d+)$")),
    ("revision", re.compile(r"^revision_alt_\d+$")),
    ("logic", re.compile(r"^(u_|_\d+_$)")),
)
ORDER = ("logic", "scan", "revision", "port buffers", "repair", "hold buffers", "clock tree", "spares")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for macro, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[macro] = float(size.group(1)) * float(size.group(2))
    return sizes


def read_components(path):
    text = Path(path).read_text()
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path} has no COMPONENTS section")
    components = []
    for statement in section.group(2).split(";"):
        words = statement.split()
        if len(words) >= 3 and words[0] == "-":
            components.append((words[1].replace("\\", ""), words[2]))
    if len(components) != int(section.group(1)):
        raise ValueError(f"{path} declares {section.group(1)} components and lists {len(components)}")
    return components


def kind_of(name, master, macros):
    if master in macros:
        return "macros"
    for kind, pattern in KINDS:
        if pattern.search(name):
            return kind
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="standard-cell and macro LEF")
    parser.add_argument("--macro", action="append", default=[], help="macro master names")
    args = parser.parse_args()

    try:
        sizes = read_sizes(args.lef)
        components = read_components(args.def_file)
    except (OSError, ValueError) as error:
        print(f"FAIL cell kinds: {error}")
        return 1

    counts = defaultdict(int)
    areas = defaultdict(float)
    faults = []
    for name, master in components:
        kind = kind_of(name, master, set(args.macro))
        if kind is None:
            faults.append(f"no kind for instance {name} ({master})")
            continue
        if master not in sizes:
            faults.append(f"no LEF size for {master} ({name})")
            continue
        counts[kind] += 1
        areas[kind] += sizes[master]

    print(f"cell kinds of {args.def_file}")
    print(f"{'kind':14} {'cells':>7} {'area um2':>10}")
    for kind in ORDER:
        print(f"{kind:14} {counts[kind]:7} {areas[kind]:10.1f}")
    cells = sum(counts[kind] for kind in ORDER)
    area = sum(areas[kind] for kind in ORDER)
    print(f"{'standard cells':14} {cells:7} {area:10.1f}")
    print(f"{'macros':14} {counts['macros']:7} {areas['macros']:10.1f}")
    print(f"{'physical':14} {counts['physical']:7} {areas['physical']:10.1f}")

    for fault in faults[:20]:
        print(f"FAIL cell kinds: {fault}")
    if faults:
        print(f"FAIL cell kinds: {len(faults)} instances not counted")
        return 1
    if cells == 0:
        print("FAIL cell kinds: no standard cells")
        return 1
    print(f"PASS cell kinds: {len(components)} instances, each of one kind")
    return 0


if __name__ == "__main__":
    sys.exit(main())

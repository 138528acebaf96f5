#!/usr/bin/env python3
"""Write models of the kit cells that the Liberty models leave out: clock gates, taps and fillers."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
from scan_shift_sim import CLOCK_GATE_MODEL, PHYSICAL_MODEL  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", help="model file to write")
    parser.add_argument("sources", nargs="+", help="RTL or netlist files that instantiate kit cells")
    args = parser.parse_args()

    gates = set()
    physical = set()
    for source in args.sources:
        path = Path(source)
        if not path.is_file():
            raise SystemExit(f"FAIL {source}: no such file")
        text = path.read_text()
        gates.update(re.findall(r"^\s*(ICG\w+)\s", text, re.M))
        physical.update(re.findall(r"^\s*((?:TAPCELL|FILLER|DECAP)\w+)\s", text, re.M))

    models = "".join(CLOCK_GATE_MODEL.format(cell=cell) for cell in sorted(gates))
    models += "".join(PHYSICAL_MODEL.format(cell=cell) for cell in sorted(physical))
    Path(args.out).write_text(models)
    print(f"kit stubs: {len(gates)} clock gates, {len(physical)} physical cells")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Write the stand-in design description whose vectors run replays the mixed case of base-layer set 2."""

import argparse
import json
import pathlib

HELD_CASE = "+case=mixed"
SET2_CASE = "+case=mixed_set2"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    args = parser.parse_args()

    design = json.loads(args.design.read_text())
    runs = design["bench"]["plusargs"]
    replays = [index for index, run in enumerate(runs) if HELD_CASE in run.split()]
    if len(replays) != 1:
        raise SystemExit(f"{args.design}: {len(replays)} runs replay {HELD_CASE}, expected 1")
    words = runs[replays[0]].split()
    runs[replays[0]] = " ".join(SET2_CASE if word == HELD_CASE else word for word in words)

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(json.dumps(design, indent=4) + "\n")
    print(f"{args.output}: run {replays[0] + 1} of {len(runs)} replays {SET2_CASE}")


if __name__ == "__main__":
    main()

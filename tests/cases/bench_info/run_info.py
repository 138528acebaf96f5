#!/usr/bin/env python3
"""Run the INFO-reading run of the testbench on the RTL with the design description's TXF_INFO
as given, with another base-layer set's value, and without it. Only the first may pass."""

import argparse
import copy
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
sys.path.insert(0, str(ROOT / "tests" / "cases" / "underrun_mutants"))
from run_mutants import simulate  # noqa: E402

RUN = "+test=densest"
CASES = [
    ("as_given", None, None),
    ("other_base", "32'h1007_0813",
     r"^MISMATCH densest cycle \d+: INFO reads {given}, but the design description gives 10070813 \(bench define TXF_INFO\)$"),
    ("missing", "",
     r"^MISMATCH densest cycle \d+: INFO read, but the design description gives no INFO value \(bench define TXF_INFO\)$"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", required=True, type=Path,
                        help="cell models of the kit, as made for the scan shift simulation")
    parser.add_argument("--design", type=Path, default=ROOT / "design.json")
    parser.add_argument("--out", required=True, type=Path, help="work folder, emptied first")
    args = parser.parse_args()
    args.out = args.out.resolve()

    design = json.loads(args.design.read_text())
    if RUN not in design["bench"]["plusargs"]:
        sys.exit(f"FAIL bench info: {args.design} has no run {RUN}")
    if "TXF_INFO" not in design["bench"].get("defines", {}):
        sys.exit(f"FAIL bench info: {args.design} gives the bench no TXF_INFO")
    # The RTL reads the description's own value, so a refused case names it.
    given = re.sub(r"[^0-9a-f]", "", design["bench"]["defines"]["TXF_INFO"].lower().split("'h")[-1])
    shutil.rmtree(args.out, ignore_errors=True)
    args.out.mkdir(parents=True)
    stubs = args.out / "stubs.v"
    subprocess.run([sys.executable, str(ROOT / "scripts/xcheck/kit_stubs.py"), str(stubs)]
                   + [str(ROOT / f) for f in design["files"]], check=True, stdout=subprocess.DEVNULL)

    failed = 0
    for name, value, expected in CASES:
        variant = copy.deepcopy(design)
        variant["bench"]["plusargs"] = [RUN]
        if value == "":
            del variant["bench"]["defines"]["TXF_INFO"]
        elif value is not None:
            variant["bench"]["defines"]["TXF_INFO"] = value
        verdict = simulate(name, ROOT / "rtl", variant, args.cells.resolve(), stubs, args.out)["densest"]
        log = (args.out / name / "densest.log").read_text() if (args.out / name / "densest.log").is_file() else ""
        passed = bool(re.search(r"^BENCH PASS\s*$", log, re.M)) and "BENCH FAIL" not in log
        if expected is None:
            good = passed
            print(f"{name:11s} TXF_INFO {design['bench']['defines']['TXF_INFO']}: "
                  f"{'BENCH PASS' if passed else 'did not pass'} ({verdict})")
        else:
            lines = [line for line in log.splitlines() if re.match(expected.replace("{given}", given), line)]
            good = not passed and bool(lines) and re.search(r"^BENCH FAIL", log, re.M) is not None
            print(f"{name:11s} TXF_INFO {value or 'not defined'}: "
                  f"{'refused, ' + lines[0] if good else 'not refused as expected (' + str(verdict) + ')'}")
        failed += not good
    print(f"bench info: {'PASS' if failed == 0 else 'FAIL'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

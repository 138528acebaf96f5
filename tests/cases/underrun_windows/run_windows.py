#!/usr/bin/env python3
"""Run the testbench on copies of the RTL, each with one of the diffs beside this script applied.

Each diff makes the underrun flag wrong in one window of the cycle timing:
start-up, the cycles after ENABLE falls, or the cycles before a core reset.
Every run of design.json goes through the sim_run recipe of tools/tools.mk, as
for the underrun mutants. The unchanged copy must pass every run, and a variant
counts as caught by a run whose verdict or MISMATCH lines differ from those of
the unchanged copy.
"""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
sys.path.insert(0, str(ROOT / "tests" / "cases" / "underrun_mutants"))
from run_mutants import simulate  # noqa: E402


def summary(diff):
    """The line above the diff's first file header, which patch ignores."""
    for line in diff.read_text().splitlines():
        if line.startswith("--- "):
            break
        if line.strip():
            return line.strip()
    return ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", required=True, type=Path,
                        help="cell models of the kit, as made for the scan shift simulation")
    parser.add_argument("--out", required=True, type=Path, help="work folder, emptied first")
    parser.add_argument("--design", type=Path, default=ROOT / "design.json",
                        help="design description whose bench runs are used")
    parser.add_argument("names", nargs="*", help="variants to run (diff names without .diff), all by default")
    args = parser.parse_args()
    args.cells = args.cells.resolve()
    args.out = args.out.resolve()

    design = json.loads(args.design.read_text())
    variants = [diff for diff in sorted(HERE.glob("*.diff")) if not args.names or diff.stem in args.names]
    if not variants:
        raise SystemExit("no variant to run")
    shutil.rmtree(args.out, ignore_errors=True)
    args.out.mkdir(parents=True)
    stubs = args.out / "stubs.v"
    subprocess.run([sys.executable, str(ROOT / "scripts/xcheck/kit_stubs.py"), str(stubs)]
                   + [str(ROOT / f) for f in design["files"]], check=True, stdout=subprocess.DEVNULL)

    copies = {}
    for name, diff in [("original", None)] + [(diff.stem, diff) for diff in variants]:
        rtl = args.out / name / "rtl"
        shutil.copytree(ROOT / "rtl", rtl)
        if diff:
            applied = subprocess.run(["patch", "-p1", "--quiet", "--no-backup-if-mismatch", "-d", str(rtl.parent),
                                      "-i", str(diff)], capture_output=True, text=True)
            if applied.returncode != 0:
                raise SystemExit(f"{name}: the diff does not apply to rtl/\n{applied.stdout}{applied.stderr}")
        copies[name] = rtl

    results = {name: simulate(name, rtl, design, args.cells, stubs, args.out) for name, rtl in copies.items()}

    original = results["original"]
    failed = [run for run, (verdict, _) in original.items() if verdict != "BENCH PASS"]
    for run, (verdict, _) in original.items():
        print(f"original {run}: {verdict}")
    if failed:
        print(f"the unchanged RTL fails {', '.join(failed)}: see {args.out / 'original'}")
        return 1

    missed = 0
    for diff in variants:
        caught = [run for run, result in results[diff.stem].items() if result != original[run]]
        if not caught:
            missed += 1
        print(f"{diff.stem:24s} {summary(diff):72s} {'caught by ' + ', '.join(caught) if caught else 'MISSED'}")
    print(f"{len(variants) - missed} of {len(variants)} variants caught")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())

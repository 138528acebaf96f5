#!/usr/bin/env python3
"""Show that the bench and its replay case hold for any base-layer set and metal revision.

INFO bits 31:24 (REVISION) follow the layout's base-layer set and metal revision, and the design
description's TXF_INFO is the one file that states them for the bench. On a copy of the RTL with
another REVISION:

  other_set    the whole bench, under a description that states the copy's INFO, must pass;
  stale_info   the whole bench, under the description as given (the RTL's own INFO), must fail in
               every run, each on the INFO read, and the vectors run on the replay's INFO read too.

On the RTL and the description as given, the vectors run, on a copy of the replay case with one
change each, must fail:

  changed_read   the value of one other read changed (a bit of a PILOT_PITCH read);
  moved_flag     the from-the-description mark moved from the INFO read to that read;
  recorded_info  the INFO read recorded with a value, the description's INFO with its REVISION
                 changed, as a case made for another set would hold it.
"""

import argparse
import copy
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
sys.path.insert(0, str(ROOT / "tests" / "cases" / "underrun_mutants"))
from run_mutants import run_name, simulate  # noqa: E402

CSR = "txf_csr.sv"
REVISION_LINE = re.compile(r"^  localparam logic \[7:0\] REVISION = 8'h([0-9a-fA-F]{2});$", re.M)
CASE = "mixed"
VECTORS = f"+test=vectors +case={CASE}"
READ = 0x02
FROM_DESCRIPTION = 1 << 8
INFO = 0x010
PILOT_PITCH = 0x008


def info_define(value):
    return f"32'h{value >> 16:04x}_{value & 0xFFFF:04x}"


def stated_info(design):
    stated = design["bench"].get("defines", {}).get("TXF_INFO", "")
    found = re.fullmatch(r"32'h([0-9a-fA-F_]+)", stated)
    if not found:
        sys.exit(f"FAIL replay revision: the description gives no INFO value (bench define TXF_INFO): {stated!r}")
    return int(found.group(1).replace("_", ""), 16)


def read_case(folder):
    """The replay case's ops as (header, list of steps), each step four words."""
    text = (folder / f"{CASE}_ops.hex").read_text().splitlines()
    header = [line for line in text if line.startswith("//")]
    words = [int(line, 16) for line in text if line.strip() and not line.startswith("//")]
    if len(words) % 4:
        sys.exit(f"FAIL replay revision: {CASE}_ops.hex holds {len(words)} words, not whole steps")
    return header, [words[i:i + 4] for i in range(0, len(words), 4)]


def write_case(folder, header, steps):
    folder.mkdir(parents=True, exist_ok=True)
    for kind in ("rows", "words"):
        shutil.copy(ROOT / "tests" / "cases" / f"{CASE}_{kind}.hex", folder)
    lines = header + [f"{word:08x}" for step in steps for word in step]
    (folder / f"{CASE}_ops.hex").write_text("\n".join(lines) + "\n")


def find_reads(steps, addr):
    return [n for n, step in enumerate(steps) if step[0] >> 24 == READ and step[1] & 0x1FFF == addr]


def bench_log(folder, run):
    log = folder / f"{run}.log"
    return log.read_text(errors="replace") if log.is_file() else ""


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--cells", required=True, type=Path,
                        help="cell models of the kit, as made for the scan shift simulation")
    parser.add_argument("--design", type=Path, default=ROOT / "design.json")
    parser.add_argument("--revision", type=lambda text: int(text, 16), default=0x30,
                        help="REVISION of the RTL copy, in hex (default 30: base-layer set 3, metal revision 0)")
    parser.add_argument("--bench", type=Path, help="bench file to run in place of the description's")
    parser.add_argument("--jobs", type=int, default=min(8, os.cpu_count() or 1))
    parser.add_argument("--out", required=True, type=Path, help="work folder, emptied first")
    args = parser.parse_args()
    args.out = args.out.resolve()
    cells = args.cells.resolve()

    design = json.loads(args.design.read_text())
    if args.bench:
        if len(design["bench"]["files"]) != 1:
            sys.exit(f"FAIL replay revision: --bench replaces one bench file, the description lists "
                     f"{len(design['bench']['files'])}")
        design["bench"]["files"] = [str(args.bench.resolve())]
    given = stated_info(design)
    source = (ROOT / "rtl" / CSR).read_text()
    lines = REVISION_LINE.findall(source)
    if len(lines) != 1:
        sys.exit(f"FAIL replay revision: {len(lines)} REVISION lines in rtl/{CSR}, expected 1")
    if int(lines[0], 16) != given >> 24:
        sys.exit(f"FAIL replay revision: rtl/{CSR} states REVISION {lines[0]}, the description {given >> 24:02x}")
    if args.revision == given >> 24 or not 0 <= args.revision <= 0xFF:
        sys.exit(f"FAIL replay revision: REVISION {args.revision:02x} is not another byte than the RTL's")
    other = (args.revision << 24) | (given & 0xFFFFFF)
    if VECTORS not in design["bench"]["plusargs"]:
        sys.exit(f"FAIL replay revision: {args.design} has no run {VECTORS}")

    shutil.rmtree(args.out, ignore_errors=True)
    args.out.mkdir(parents=True)
    stubs = args.out / "stubs.v"
    subprocess.run([sys.executable, str(ROOT / "scripts/xcheck/kit_stubs.py"), str(stubs)]
                   + [str(ROOT / f) for f in design["files"]], check=True, stdout=subprocess.DEVNULL)

    rtl_other = args.out / "rtl_other"
    shutil.copytree(ROOT / "rtl", rtl_other)
    (rtl_other / CSR).write_text(REVISION_LINE.sub(f"  localparam logic [7:0] REVISION = 8'h{args.revision:02x};",
                                                   source))

    header, steps = read_case(ROOT / "tests" / "cases")
    infos = find_reads(steps, INFO)
    pitches = [n for n in find_reads(steps, PILOT_PITCH) if steps[n][3] != 0]
    if not infos or not pitches:
        sys.exit(f"FAIL replay revision: the case has {len(infos)} INFO reads and {len(pitches)} PILOT_PITCH "
                 "reads of a value other than 0; it needs one of each")
    for n in infos:
        if not steps[n][0] & FROM_DESCRIPTION or steps[n][3] != 0:
            sys.exit(f"FAIL replay revision: INFO read at step {n} of the case records a value")
    changed = copy.deepcopy(steps)
    changed[pitches[0]][3] ^= 1
    moved = copy.deepcopy(steps)
    moved[pitches[0]][0] |= FROM_DESCRIPTION
    moved[pitches[0]][3] = 0
    for n in infos:
        moved[n][0] &= ~FROM_DESCRIPTION
        moved[n][3] = given
    recorded = copy.deepcopy(steps)
    for n in infos:
        recorded[n][0] &= ~FROM_DESCRIPTION
        recorded[n][3] = other
    pitch_addr = f"{PILOT_PITCH:04x}"
    info_addr = f"{INFO:04x}"
    # name, RTL, TXF_INFO, case steps (None: the committed case), runs, line each failing run must show
    variants = [
        ("other_set", rtl_other, other, None, None, None),
        ("stale_info", rtl_other, given, None, None,
         rf"INFO reads {other:08x}, but the design description gives {given:08x} \(bench define TXF_INFO\)$"),
        ("changed_read", ROOT / "rtl", given, changed, [VECTORS],
         rf"bench checker and model disagree on a read of {pitch_addr}: bench {steps[pitches[0]][3]:08x}, "
         rf"model {changed[pitches[0]][3]:08x}$"),
        ("moved_flag", ROOT / "rtl", given, moved, [VECTORS],
         rf"replay step {pitches[0]}: a read of {pitch_addr} takes its value from the design description, "
         "which only an OKAY read of INFO with no value may$"),
        ("recorded_info", ROOT / "rtl", given, recorded, [VECTORS],
         rf"bench checker and model disagree on a read of {info_addr}: bench {given:08x}, model {other:08x}$"),
    ]

    failed = 0
    for name, rtl, info, case_steps, runs, expected in variants:
        variant = copy.deepcopy(design)
        variant["bench"]["defines"]["TXF_INFO"] = info_define(info)
        if runs is not None:
            variant["bench"]["plusargs"] = runs
        cwd = ROOT
        if case_steps is not None:
            cwd = args.out / name / "work"
            write_case(cwd / "tests" / "cases", header + [f"// {name}: changed from tests/cases/{CASE}_ops.hex "
                                                          "by tests/cases/replay_revision/run_replay.py"], case_steps)
        results = simulate(name, rtl, variant, cells, stubs, args.out, cwd=cwd, jobs=args.jobs)
        revision = "RTL REVISION " + (f"{args.revision:02x}" if rtl == rtl_other else f"{given >> 24:02x}")
        for run, (verdict, _) in results.items():
            log = bench_log(args.out / name, run)
            passed = bool(re.search(r"^BENCH PASS\s*$", log, re.M)) and "BENCH FAIL" not in log
            if expected is None:
                good = passed
                what = "BENCH PASS" if passed else f"did not pass ({verdict})"
            else:
                lines = log.splitlines()
                if name == "stale_info" and run == run_name(VECTORS):
                    # the replay's own INFO read as well as the one after reset
                    starts = [n for n, line in enumerate(lines) if line.startswith(f"replaying case {CASE} ")]
                    lines = lines[starts[0] + 1:] if starts else []
                shown = [line for line in lines if line.startswith("MISMATCH") and re.search(expected, line)]
                good = not passed and bool(shown) and re.search(r"^BENCH FAIL", log, re.M) is not None
                what = f"refused: {shown[0]}" if good else f"not refused as expected ({verdict})"
            failed += not good
            print(f"{name:13s} {revision}, TXF_INFO {info_define(info)}, {run}: {what}")
    print(f"replay revision: {'PASS' if failed == 0 else 'FAIL'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

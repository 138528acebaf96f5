#!/usr/bin/env python3
"""Run the testbench on copies of the RTL, each with one change to the underrun flag in txf_csr.

A mutant is caught by a run whose verdict or MISMATCH lines differ from those of
the unchanged copy, so a miss that the unchanged RTL already shows is not counted
as a catch. The runs go through the sim_run recipe of tools/tools.mk.
"""

import argparse
import json
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
CSR = "txf_csr.sv"

FLAG = """    end else if (underrun_set) begin
      underrun <= 1'b1;
    end else if (underrun_clear) begin
      underrun <= 1'b0;
    end"""
SET = "assign underrun_set = tok_valid & ~tok_insert & ~gbx_ready;"
CLEAR = "assign underrun_clear = cfg_rst_sync_n & ctrl_write & req_wstrb[0] & req_wdata[1];"
CTRL_WRITE = "assign ctrl_write = req_valid & register_region & req_write & ~register_error & (register_index == CTRL);"
RESET = """    if (!core_rst_sync_n) begin
      underrun <= 1'b0;
    end else if (underrun_set) begin"""
STATUS = "STATUS: register_rdata = {28'd0, underrun, ~core_rst_sync_n, draining, running};"
LOGIC = """  assign underrun_clear = cfg_rst_sync_n & ctrl_write & req_wstrb[0] & req_wdata[1];

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      underrun <= 1'b0;
    end else if (underrun_set) begin
      underrun <= 1'b1;
    end else if (underrun_clear) begin
      underrun <= 1'b0;
    end
  end"""

# name, change, text in txf_csr.sv, replacement
MUTANTS = [
    ("clear_wins", "the clear wins over a set in the same cycle", FLAG,
     """    end else if (underrun_clear) begin
      underrun <= 1'b0;
    end else if (underrun_set) begin
      underrun <= 1'b1;
    end"""),
    ("set_before_clear_kept", "a set in the cycle before the clear's edge also wins", LOGIC,
     """  assign underrun_clear = cfg_rst_sync_n & ctrl_write & req_wstrb[0] & req_wdata[1];

  logic clear_q;
  logic set_q;

  always_ff @(posedge core_clk) begin
    clear_q <= underrun_clear;
    set_q <= underrun_set;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      underrun <= 1'b0;
    end else if (underrun_set) begin
      underrun <= 1'b1;
    end else if (underrun_clear && !(clear_q && set_q)) begin
      underrun <= 1'b0;
    end
  end"""),
    ("set_on_insert", "~tok_insert dropped from the set", SET,
     "assign underrun_set = tok_valid & ~gbx_ready;"),
    ("set_without_ready", "~gbx_ready dropped from the set", SET,
     "assign underrun_set = tok_valid & ~tok_insert;"),
    ("set_without_token", "tok_valid dropped from the set", SET,
     "assign underrun_set = ~tok_insert & ~gbx_ready;"),
    ("clear_without_strobe", "req_wstrb[0] dropped from the clear", CLEAR,
     "assign underrun_clear = cfg_rst_sync_n & ctrl_write & req_wdata[1];"),
    ("clear_without_bit", "req_wdata[1] dropped from the clear", CLEAR,
     "assign underrun_clear = cfg_rst_sync_n & ctrl_write & req_wstrb[0];"),
    ("clear_on_enable_bit", "the clear taken from req_wdata[0]", CLEAR,
     "assign underrun_clear = cfg_rst_sync_n & ctrl_write & req_wstrb[0] & req_wdata[0];"),
    ("clear_in_cfg_reset", "cfg_rst_sync_n dropped from the clear", CLEAR,
     "assign underrun_clear = ctrl_write & req_wstrb[0] & req_wdata[1];"),
    ("clear_any_register", "the clear on a write to any register", CTRL_WRITE,
     "assign ctrl_write = req_valid & register_region & req_write & ~register_error;"),
    ("clear_on_read", "req_write dropped from the CTRL access that clears", CTRL_WRITE,
     "assign ctrl_write = req_valid & register_region & ~register_error & (register_index == CTRL);"),
    ("no_core_reset", "the flag not reset by the core reset", RESET,
     """    if (1'b0) begin
      underrun <= 1'b0;
    end else if (underrun_set) begin"""),
    ("cfg_reset_too", "the flag reset by the configuration reset as well", RESET,
     """    if (!core_rst_sync_n || !cfg_rst_sync_n) begin
      underrun <= 1'b0;
    end else if (underrun_set) begin"""),
    ("status_zero", "STATUS bit 3 tied to 0", STATUS,
     "STATUS: register_rdata = {28'd0, 1'b0, ~core_rst_sync_n, draining, running};"),
    ("status_set_term", "STATUS bit 3 reads the set term", STATUS,
     "STATUS: register_rdata = {28'd0, underrun_set, ~core_rst_sync_n, draining, running};"),
    ("status_bit_4", "the flag read at bit 4", STATUS,
     "STATUS: register_rdata = {27'd0, underrun, 1'b0, ~core_rst_sync_n, draining, running};"),
]

MAKEFILE = """include {root}/tools/tools.mk

SOURCES := {sources}

all: {runs}
{rules}
.PHONY: all {runs}
"""

RULE = """
{run}:
\t-$(call sim_run,{top},{log},$(SOURCES),{defines}{plusargs} +period_ns={period})
"""


def run_name(plusargs):
    return "_".join(word.split("=")[-1] for word in plusargs.split())


def outcome(log):
    if not log.is_file():
        return ("no log", ())
    lines = log.read_text(errors="replace").splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    mismatches = tuple(line for line in lines if line.startswith("MISMATCH"))
    return (verdicts[-1] if verdicts else "no verdict", mismatches)


def simulate(name, rtl, design, cells, stubs, out, cwd=ROOT, jobs=1):
    """Run every bench run of `design` on the RTL in `rtl`, from `cwd`, where the bench finds tests/cases."""
    folder = out / name
    folder.mkdir(parents=True, exist_ok=True)
    bench = design["bench"]
    runs = [run_name(p) for p in bench["plusargs"]]
    sources = [str(cells), str(stubs)] + sorted(str(p) for p in (rtl / "models").glob("*.sv"))
    sources += [str(rtl / Path(f).relative_to("rtl")) for f in design["files"]]
    sources += [str(ROOT / f) for f in bench["files"]]
    # quoted for the shell, since a define such as 32'h1107_0813 holds an apostrophe
    defines = "".join(shlex.quote(f"-D{name}={value}") + " " for name, value in bench.get("defines", {}).items())
    rules = "".join(RULE.format(run=run, top=bench["top"], log=folder / f"{run}.log", defines=defines,
                                plusargs=plusargs, period=design["clocks"][0]["period_ns"])
                    for run, plusargs in zip(runs, bench["plusargs"]))
    (folder / "sim.mk").write_text(MAKEFILE.format(root=ROOT, sources=" ".join(sources), runs=" ".join(runs),
                                                   rules=rules))
    subprocess.run(["make", "-s", "-k", f"-j{jobs}", "-f", str(folder / "sim.mk"), "all"], cwd=cwd,
                   stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL, check=False)
    return {run: outcome(folder / f"{run}.log") for run in runs}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", required=True, type=Path,
                        help="cell models of the kit, as made for the scan shift simulation")
    parser.add_argument("--out", required=True, type=Path, help="work folder, emptied first")
    parser.add_argument("--design", type=Path, default=ROOT / "design.json",
                        help="design description whose bench runs are used")
    parser.add_argument("names", nargs="*", help="mutants to run, all by default")
    args = parser.parse_args()
    args.cells = args.cells.resolve()
    args.out = args.out.resolve()

    design = json.loads(args.design.read_text())
    chosen = [m for m in MUTANTS if not args.names or m[0] in args.names]
    shutil.rmtree(args.out, ignore_errors=True)
    args.out.mkdir(parents=True)
    stubs = args.out / "stubs.v"
    subprocess.run([sys.executable, str(ROOT / "scripts/xcheck/kit_stubs.py"), str(stubs)]
                   + [str(ROOT / f) for f in design["files"]], check=True, stdout=subprocess.DEVNULL)

    copies = {}
    for name, _, text, replacement in [("original", "", "", "")] + chosen:
        rtl = args.out / name / "rtl"
        shutil.copytree(ROOT / "rtl", rtl)
        if text:
            source = (rtl / CSR).read_text()
            if source.count(text) != 1:
                raise SystemExit(f"{name}: the text to change is not found once in {CSR}")
            (rtl / CSR).write_text(source.replace(text, replacement))
        copies[name] = rtl

    results = {name: simulate(name, rtl, design, args.cells, stubs, args.out) for name, rtl in copies.items()}

    original = results["original"]
    for run, (verdict, _) in original.items():
        if not verdict.startswith("BENCH"):
            raise SystemExit(f"the unchanged RTL gives no verdict in {run}: see {args.out / 'original' / run}.log")
        print(f"original {run}: {verdict}")
    survivors = 0
    for name, change, _, _ in chosen:
        caught = [run for run, result in results[name].items() if result != original[run]]
        if not caught:
            survivors += 1
        print(f"{name:22s} {change:52s} {'caught by ' + ', '.join(caught) if caught else 'SURVIVED'}")
    print(f"{len(chosen) - survivors} of {len(chosen)} mutants caught")
    return 1 if survivors else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Write copies of a sign-off run's power inputs and of the probed workload log, each with one fault."""

import argparse
import json
import re
import shutil
from pathlib import Path

FILES = ["report.json", "power/instances.tsv", "activity/activity.tcl"]
SRAM = re.compile(r"^fake(ram|regfile)")
RAISE_W = 0.15e-3


def lay(folder, signoff, probe, changed, files):
    """Link the unchanged inputs and write the changed ones."""
    for name in files + ["workload.log"]:
        target = folder / ("signoff/" + name if name != "workload.log" else name)
        target.parent.mkdir(parents=True, exist_ok=True)
        if name in changed:
            if changed[name] is not None:
                target.write_text(changed[name])
        else:
            target.symlink_to((probe if name == "workload.log" else signoff / name).resolve())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, type=Path, help="sign-off run folder")
    parser.add_argument("--probe", required=True, type=Path, help="log of the probed workload run")
    parser.add_argument("--out", required=True, type=Path, help="folder for the cases, emptied first")
    args = parser.parse_args()

    macro_libs = sorted(f"power/{path.name}" for path in (args.signoff / "power").glob("macro*.lib"))
    files = FILES + macro_libs
    report = json.loads((args.signoff / "report.json").read_text())
    instances = (args.signoff / "power/instances.tsv").read_text().splitlines(keepends=True)
    activity = (args.signoff / "activity/activity.tcl").read_text().splitlines(keepends=True)
    probe = args.probe.read_text().splitlines(keepends=True)

    srams = [n for n, line in enumerate(instances) if SRAM.match(line.split("\t")[1])]
    dropped = instances[srams[-1]].split("\t")[0]

    # the Liberty of the last SRAM's macro
    dropped_cell = instances[srams[-1]].split("\t")[1]
    dropped_lib = next(name for name in macro_libs
                       if re.search(rf"\bcell\s*\(\s*\"?{dropped_cell}\"?\s*\)", (args.signoff / name).read_text()))

    # one cell's power raised, internal and total alike, so that only the sum is wrong
    raised = next(n for n, line in enumerate(instances[1:], start=1)
                  if not SRAM.match(line.split("\t")[1]) and float(line.split("\t")[5]) > 0)
    fields = instances[raised].rstrip("\n").split("\t")
    fields[2] = repr(float(fields[2]) + RAISE_W)
    fields[5] = repr(float(fields[5]) + RAISE_W)

    # an SRAM gate enabled in one cycle fewer than its port, within the activity check's tolerance: the
    # first pilot SRAM's gate
    gate_line = next(n for n, line in enumerate(probe) if re.match(r"POWER gate u_pilot[.]u_sram\S*[.]u_gate ", line))
    pilot = probe[gate_line].split()[2].removesuffix(".u_gate")
    port_line = next(line for line in probe if line.startswith(f"POWER sram {pilot}.u_ram port=either "))
    port_enabled = int(re.search(r" enabled=(\d+)", port_line).group(1))
    short_gate = probe[:gate_line] + [re.sub(r" enabled=\d+", f" enabled={port_enabled - 1}", probe[gate_line], count=1)] \
        + probe[gate_line + 1:]
    extra_gate = probe + [probe[gate_line].replace(f"{pilot}.u_gate", "u_pilot.u_spare_gate")]
    north_gate = next(line.split()[2] for line in probe if line.startswith("POWER gate u_training.u_north."))

    no_section = json.loads(json.dumps(report))
    del no_section["checks"]["power"]
    no_figure = json.loads(json.dumps(report))
    del no_figure["checks"]["power"]["figures"]["power_mw"]

    cases = [
        ("sram_missing", {"power/instances.tsv": "".join(instances[:srams[-1]] + instances[srams[-1] + 1:])},
         rf"^FAIL sram: {re.escape(dropped)} of the netlist has no row in instances.tsv"),
        ("shares_off", {"power/instances.tsv": "".join(instances[:raised] + ["\t".join(fields) + "\n"]
                                                        + instances[raised + 1:])},
         r"^FAIL total: the shares add up to [0-9.]+ mW, power_mw is [0-9.]+ mW \(\+0\.150 mW"),
        ("no_activity", {"activity/activity.tcl": None}, r"^FAIL input: .*activity[.]tcl: no such file"),
        ("no_macro_lib", {dropped_lib: None}, rf"^FAIL input: cell {dropped_cell} is in no Liberty file"),
        ("no_power_section", {"report.json": json.dumps(no_section)}, r"^FAIL input: .* has no checks[.]power section"),
        ("no_power_figure", {"report.json": json.dumps(no_figure)},
         r"^FAIL input: .* has no checks[.]power figure power_mw"),
        ("short_tsv_line", {"power/instances.tsv": "".join(instances[:2] + ["u_extra\tBUFx2_ASAP7_75t_R\t0.0\n"]
                                                            + instances[2:])},
         r"^FAIL input: .*instances[.]tsv line 3: 3 fields, not 6"),
        ("bad_activity_line", {"activity/activity.tcl": "".join(activity[:5] + ["set ::so::activity(x) 1\n"]
                                                                 + activity[5:])},
         r"^FAIL input: .*activity[.]tcl line 6: not an activity line"),
        ("activity_after_block", {"activity/activity.tcl": "".join(activity) + "set x 1\n"},
         rf"^FAIL input: .*activity[.]tcl line {len(activity) + 1}: not an activity line"),
        ("probe_bank_missing", {"workload.log": "".join(line for line in probe
                                                        if not line.startswith("POWER bank u_csr.u_table.row_write "))},
         r"^FAIL probe: no count for register bank u_csr[.]u_table[.]row_write"),
        ("gate_short", {"workload.log": "".join(short_gate)},
         rf"^FAIL sram gate: {re.escape(pilot)}[.]u_gate is enabled in [0-9]+ cycles, the either port of "
         rf"{re.escape(pilot)}[.]u_ram in [0-9]+"),
        ("probe_gate_missing", {"workload.log": "".join(line for line in probe
                                                        if not line.startswith(f"POWER gate {north_gate} "))},
         rf"^FAIL gate: {re.escape(north_gate)} \(.*\) of the netlist has no probe count"),
        ("probe_gate_extra", {"workload.log": "".join(extra_gate)},
         r"^FAIL gate: the probe counts u_pilot[.]u_spare_gate, which the netlist does not have"),
        ("probe_failed", {"workload.log": "".join(line.replace("BENCH PASS", "BENCH FAIL 1 mismatches")
                                                  for line in probe)},
         r"^FAIL input: .*the workload run did not pass"),
    ]

    shutil.rmtree(args.out, ignore_errors=True)
    args.out.mkdir(parents=True)
    for name, changed, _ in cases:
        lay(args.out / name, args.signoff, args.probe, changed, files)
    (args.out / "cases.tsv").write_text("".join(f"{name}\t{expected}\n" for name, _, expected in cases))
    print(f"power bad inputs: {len(cases)} cases in {args.out}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Describe the scan chains of the final netlist, after tracing each one from its scan_in to its scan_out."""

import argparse
import csv
import hashlib
import re
import subprocess
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\((.*?)\)\s*(?:,|$)", re.S)
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_netlist(path):
    cells = {}
    drivers = {}
    loads = {}
    for match in INSTANCE.finditer(Path(path).read_text()):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire"):
            continue
        name = net_name(name)
        pins = {pin: net_name(net) for pin, net in CONNECTION.findall(body)}
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    return cells, drivers, loads


def is_buffer(cell):
    return cell.startswith(("BUF", "HB"))


def is_inverter(cell):
    return cell.startswith(("INV", "CKINV"))


def next_stops(net, cells, loads, inversions=0):
    """Chain stops fed by a net, through buffers and inverters: scan flop SI, lockup latch D or a port."""
    stops = []
    if re.fullmatch(r"scan_out\[\d+\]", net):
        stops.append((net, "port", inversions))
    for name, pin in loads.get(net, []):
        cell, pins = cells[name]
        if cell.startswith("SDF") and pin == "SI":
            stops.append((name, "flop", inversions))
        elif cell.startswith("DLL") and pin == "D" and name.startswith("scan_lockup_"):
            stops.append((name, "lockup", inversions))
        elif is_buffer(cell) or is_inverter(cell):
            stops.extend(next_stops(pins["Y"], cells, loads, inversions + is_inverter(cell)))
    return stops


def reaches_port(net, port, cells, drivers):
    """Whether a net carries the port's value, through buffers and an even number of inverters."""
    inversions = 0
    for _ in range(64):
        if net == port:
            return inversions % 2 == 0
        if net not in drivers:
            return False
        cell, pins = cells[drivers[net][0]]
        if not (is_buffer(cell) or is_inverter(cell)):
            return False
        inversions += is_inverter(cell)
        net = pins["A"]
    return False


def trace(chain, cells, drivers, loads):
    """Instances from scan_in[chain] to scan_out[chain], the inverters between them, and the first problem."""
    order = []
    inverters = 0
    net = f"scan_in[{chain}]"
    for _ in range(100000):
        stops = next_stops(net, cells, loads)
        if len(stops) != 1:
            return order, inverters, f"{net} feeds {len(stops)} chain stops: {[stop[0] for stop in stops][:4]}"
        name, kind, inverted = stops[0]
        inverters += inverted
        if kind == "port":
            if name != f"scan_out[{chain}]":
                return order, inverters, f"chain ends at {name}"
            return order, inverters, None
        cell, pins = cells[name]
        order.append(name)
        if kind == "flop":
            if not reaches_port(pins.get("SE", ""), "scan_en", cells, drivers):
                return order, inverters, f"SE of {name} is not driven from scan_en"
            net = pins["QN"]
        else:
            net = pins["Q"]
    return order, inverters, "chain does not end"


def read_chain_list(path):
    chains = {}
    with open(path) as chain_list:
        for row in csv.DictReader(chain_list, delimiter="\t"):
            row["instance"] = row["instance"].replace("\\", "")
            chains.setdefault(int(row["chain"]), []).append(row)
    return chains


def shift_conditions(sdc_path):
    text = Path(sdc_path).read_text()
    cases = dict((port, value) for value, port in re.findall(r"^set_case_analysis (\d) \[get_ports (\w+)\]", text, re.M))
    period = re.search(r"^create_clock -name core_clk -period (\S+)", text, re.M)
    if "scan_en" not in cases or "test_mode" not in cases or not period:
        raise SystemExit(f"FAIL scan chains: no scan_en, test_mode or core_clk period in {sdc_path}")
    return cases["scan_en"], cases["test_mode"], float(period.group(1))


def provenance(path):
    root = Path(__file__).resolve().parent.parent
    try:
        commit = subprocess.run(["git", "-C", root, "rev-parse", "HEAD"], check=True, capture_output=True,
                                text=True).stdout.strip()
        changes = subprocess.run(["git", "-C", root, "status", "--porcelain"], check=True, capture_output=True,
                                 text=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        raise SystemExit(f"FAIL scan chains: no commit ({error})")
    digest = hashlib.sha256(Path(path).read_bytes()).hexdigest()
    return commit + (" with uncommitted changes" if changes else ""), digest


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, help="chain list written by the scan stitch")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--sdc", required=True, help="shift mode constraints")
    parser.add_argument("--out", required=True, help="description to write")
    args = parser.parse_args()

    listed = read_chain_list(args.chains)
    cells, drivers, loads = read_netlist(args.netlist)
    scan_en, test_mode, period = shift_conditions(args.sdc)
    commit, digest = provenance(args.netlist)

    # trace and compare
    failures = []
    traced = {}
    for chain in range(16):
        order, inverters, problem = trace(chain, cells, drivers, loads)
        traced[chain] = (order, inverters)
        expected = [row["instance"] for row in listed.get(chain, [])]
        if problem:
            failures.append(f"chain {chain}: {problem}")
        elif order != expected:
            first = next((i for i, pair in enumerate(zip(order, expected)) if pair[0] != pair[1]),
                         min(len(order), len(expected)))
            failures.append(f"chain {chain}: netlist has {len(order)} stops, list {len(expected)}, "
                            f"first difference at stop {first}")
    if sorted(listed) != list(range(16)):
        failures.append(f"chain list holds chains {sorted(listed)}")

    # description
    lines = [
        "# Scan chains of lenana_txf, generated by make handoff (scripts/scan_chains.py)",
        f"# netlist  {args.netlist}, sha256 {digest}",
        f"# commit   {commit}",
        "",
        f"Shift mode: scan_en = {scan_en} and test_mode = {test_mode}, with core_clk as the shift clock at "
        f"{1e6 / period:.0f} MHz ({period / 1000:g} ns).",
        "Each flop shifts on the rising edge of core_clk. The configuration domain is clocked from core_clk",
        "through the test clock mux in shift. cfg_clk is not used.",
        "",
        "ASAP7's scan flops (SDFHx1 to SDFHx4) have only an inverted output QN, so every flop stores the",
        "complement of its SI and a chain inverts at each flop. A chain of n flops gives back scan_in n cycles",
        "later, inverted when n is odd. A lockup latch (DLLx1, open while its clock is low) sits where a chain",
        "passes from one clock domain to the other and adds neither a cycle nor an inversion.",
        "",
        "Each chain was traced in the final netlist from its scan_in port through SI pins, lockup latches,",
        "buffers and inverters to its scan_out port, and every flop's SE was traced to scan_en.",
        "",
        f"{'chain':<6} {'scan in':<12} {'scan out':<12} {'flops':>6} {'latches':>8} {'inverters':>10}  scan_out",
    ]
    for chain in range(16):
        order, inverters = traced[chain]
        rows = listed.get(chain, [])
        flops = sum(1 for row in rows if row["domain"] != "lockup")
        latches = len(rows) - flops
        polarity = "inverted" if (flops + inverters) % 2 else "true"
        lines.append(f"{chain:<6} {f'scan_in[{chain}]':<12} {f'scan_out[{chain}]':<12} {flops:>6} {latches:>8} "
                     f"{inverters:>10}  {polarity}")
    for chain in range(16):
        lines += ["", f"chain {chain}, scan_in[{chain}] to scan_out[{chain}]",
                  f"{'stop':>5} {'position':>8}  {'cell':<20} {'domain':<17} instance"]
        for stop, row in enumerate(listed.get(chain, [])):
            lines.append(f"{stop:>5} {row['position']:>8}  {row['cell']:<20} {row['domain']:<17} {row['instance']}")
    lines.append("")
    if failures:
        lines += [f"FAIL {failure}" for failure in failures]
    lines.append(f"scan chains: {'FAIL' if failures else 'PASS'}, 16 chains traced against the list")
    Path(args.out).write_text("\n".join(lines) + "\n")

    for failure in failures:
        print(f"FAIL {failure}")
    lengths = [sum(1 for row in listed.get(chain, []) if row["domain"] != "lockup") for chain in range(16)]
    print(f"scan chains: {'FAIL' if failures else 'PASS'}, {sum(lengths)} flops in 16 chains of "
          f"{min(lengths)} to {max(lengths)}, written to {args.out}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Where the workload's power goes in one grade, from the sign-off's power check and a probed RTL run."""

import argparse
import collections
import csv
import gzip
import json
import re
import sys
import tomllib
from pathlib import Path

# Shares must add up to the sign-off's power_mw within this
TOLERANCE_MW = 0.1
# The RTL run and the sign-off's activity must agree on every SRAM enable within this
ENABLE_TOLERANCE = 0.005
BANK_MIN_FLOPS = 64
TOP_SAVINGS = 5

FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns", "workload_energy_nj")
TSV_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"
ACTIVITY = re.compile(rf'^set "::so::activity\((.+)\)" \{{({NUMBER}) ({NUMBER})\}}$')
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
MW = 1e3


class InputError(Exception):
    pass


# inputs

def need(path):
    if not path.is_file():
        raise InputError(f"{path}: no such file")
    return path


def read_signoff(folder):
    path = need(folder / "report.json")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: {error}") from None
    power = report.get("checks", {}).get("power")
    if not isinstance(power, dict):
        raise InputError(f"{path} has no checks.power section")
    figures = {}
    for name in FIGURES:
        figure = power.get("figures", {}).get(name)
        if not isinstance(figure, dict) or not isinstance(figure.get("value"), (int, float)):
            raise InputError(f"{path} has no checks.power figure {name}")
        figures[name] = float(figure["value"])
    items = {item.get("name"): item.get("text", "") for item in power.get("items", [])}
    if "total" not in items:
        raise InputError(f"{path} has no checks.power item total")
    return {
        "verdict": report.get("verdict"),
        "status": power.get("status"),
        "figures": figures,
        "items": items,
        "notes": power.get("notes", []),
        "inputs": report.get("inputs", {}),
    }


def read_instances(path):
    need(path)
    rows = {}
    with path.open(newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != TSV_COLUMNS:
            raise InputError(f"{path} line 1: columns {header}, expected {TSV_COLUMNS}")
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(TSV_COLUMNS):
                raise InputError(f"{path} line {number}: {len(fields)} fields, not {len(TSV_COLUMNS)}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise InputError(f"{path} line {number}: a power that is not a number") from None
            if min(values) < 0:
                raise InputError(f"{path} line {number}: a negative power")
            if abs(values[3] - sum(values[:3])) > 1e-12 + 1e-6 * values[3]:
                raise InputError(f"{path} line {number}: total_w is not the sum of the other three")
            if fields[0] in rows:
                raise InputError(f"{path} line {number}: {fields[0]} a second time")
            rows[fields[0]] = {"cell": fields[1], "internal": values[0], "switching": values[1],
                               "leakage": values[2], "total": values[3]}
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


def read_activity(path):
    need(path)
    activity = {}
    lines = path.read_text().splitlines()
    for number, line in enumerate(lines, start=1):
        if line.startswith("foreach "):
            break
        match = ACTIVITY.match(line)
        if not match:
            raise InputError(f"{path} line {number}: not an activity line")
        name = match.group(1).replace("\\", "")
        activity[name] = (float(match.group(2)), float(match.group(3)))
    else:
        raise InputError(f"{path}: the lines that apply the activity are missing")

    # The lines that apply the activity must be one Tcl block that ends the file
    block = lines[number - 1:]
    while block and not block[-1].strip():
        block.pop()
    depth = 0
    for offset, line in enumerate(block):
        depth += line.count("{") - line.count("}")
        if depth == 0 and offset < len(block) - 1:
            raise InputError(f"{path} line {number + offset + 1}: not an activity line")
    if depth:
        raise InputError(f"{path} line {number}: the block from here is not closed")
    return activity


def liberty_lines(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        yield from handle


def read_cells(paths):
    """Pin directions, clock pins and capacitances of the kit's cells."""
    cells = {}
    for path in paths:
        need(path)
        cell = pin = None
        for line in liberty_lines(path):
            text = line.strip()
            if text.startswith("cell ("):
                name = text[6:text.index(")")].strip('" ')
                cell = cells.setdefault(name, {"pins": {}, "sequential": False, "gate": False})
                pin = None
            elif cell is None:
                continue
            elif text.startswith("pin ("):
                pin = cell["pins"].setdefault(text[5:text.index(")")].strip('" '), {})
            elif text.startswith(("ff (", "latch (")):
                cell["sequential"] = True
            elif text.startswith("clock_gating_integrated_cell"):
                cell["gate"] = True
            elif pin is not None:
                key, _, value = text.partition(":")
                key = key.strip()
                value = value.strip(' ;"')
                if key == "direction":
                    pin["direction"] = value
                elif key == "clock":
                    pin["clock"] = value == "true"
                elif key == "capacitance":
                    pin["capacitance"] = float(value)
                elif key == "function":
                    pin["function"] = value
    if not cells:
        raise InputError("no cells in the standard-cell Liberty")
    return cells


def read_macro(path):
    """A macro's pins, their widths and the energy of one transition (pJ), from the Liberty the power run used."""
    text = need(path).read_text()
    cell = re.search(r"^\s*cell\s*\(\s*(\w+)\s*\)", text, re.M)
    if not cell:
        raise InputError(f"{path}: no cell")
    load = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)\s*\)", text)
    voltage = re.search(r'voltage_unit\s*:\s*"1V"', text)
    if not load or load.group(1).lower() != "pf" or not voltage:
        raise InputError(f"{path}: energy unit is not 1 pF times 1 V squared")
    widths = {name: int(width) for name, width in
              re.findall(r"type\s*\(\s*(\w+)\s*\)\s*\{[^}]*?bit_width\s*:\s*(\d+)", text)}
    pins = {}
    starts = [(m.start(), m.group(1), m.group(2)) for m in
              re.finditer(r"^\s*(pin|bus)\s*\(\s*(\w+)\s*\)", text, re.M)]
    ends = [start for start, _, _ in starts[1:]] + [text.rindex("cell_leakage_power")]
    for (start, kind, name), end in zip(starts, ends):
        body = text[start:end]
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        if not direction:
            raise InputError(f"{path}: {name} has no direction")
        width = 1
        if kind == "bus":
            bus_type = re.search(r"bus_type\s*:\s*(\w+)", body)
            if not bus_type or bus_type.group(1) not in widths:
                raise InputError(f"{path}: bus {name} has no width")
            width = widths[bus_type.group(1)]
        energies = []
        for group in re.findall(r"internal_power\s*\(\s*\)\s*\{(.*?)\n\s{8}\}", body, re.S):
            tables = re.findall(r'(?:rise|fall)_power\s*\([^)]*\)\s*\{[^}]*?values\s*\(\s*"([^"]+)"', group)
            values = [float(value) for table in tables for value in table.split(",")]
            if values:
                energies.append(sum(values) / len(values))
        capacitance = re.search(r"\bcapacitance\s*:\s*([\d.]+)", body)
        pins[name] = {"direction": direction.group(1), "width": width,
                      "clock": bool(re.search(r"clock\s*:\s*true", body)),
                      # pF here, fF in the kit's cells
                      "capacitance": float(capacitance.group(1)) * 1e3 if capacitance else 0.0,
                      "energy": max(energies) if energies else None}
    for name, pin in pins.items():
        if pin["clock"] and pin["energy"] is None:
            raise InputError(f"{path}: clock pin {name} has no internal power")
    return cell.group(1), pins


def read_limits(path):
    try:
        limits = tomllib.loads(need(path).read_text())
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"{path}: {error}") from None
    figures = limits.get("power", {}).get("macro_mw")
    if not isinstance(figures, dict) or not figures:
        raise InputError(f"{path} has no [power] macro_mw")
    return {name: float(value) for name, value in figures.items()}


NAME = r"(?:\\\S+\s|[^\s,{}()]+)"


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Instances of the flat netlist with the net on each pin; bus pins of the macros by bit."""
    text = re.sub(r"//[^\n]*", "", need(path).read_text())
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        raise InputError(f"{path}: no module")
    ports = {}
    body = text[header.end():]
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("wire", "endmodule")):
            continue
        declaration = re.match(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(.+)$", statement, re.S)
        if declaration:
            direction, high, low, names = declaration.groups()
            for port in names.split(","):
                port = clean(port)
                if high is None:
                    ports[port] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{port}[{bit}]"] = direction
            continue
        instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            raise InputError(f"{path}: cannot read the statement {statement[:60]!r}")
        cell, name, connections = instance.groups()
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s*|[^)]*?)\s*\)", connections):
            expression = expression.strip()
            if expression.startswith("{"):
                bits = [clean(net) for net in re.findall(NAME, expression[1:-1])]
                for index, net in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = net
            elif expression:
                pins[pin] = clean(expression)
        instances[clean(name)] = (cell, pins)
    if not instances:
        raise InputError(f"{path}: no instances")
    return ports, instances


PROBE_FIELDS = {
    "cycles": ("core_clk", "cfg_clk", "running"),
    "lanes": ("valid", "first", "last"),
    "lane_times": ("first_ns", "last_ns"),
    "sram": ("edges", "enabled", "toggles", "held", "running", "running_enabled", "shut"),
    "gate": ("edges", "enabled", "running", "running_enabled", "changes", "running_changes"),
    "bank": ("bits", "edges", "changes", "running", "running_changes"),
    "row": ("bits", "edges", "changes", "running", "running_changes"),
}
PROBE_TEXT = {"sram": ("port", "pin"), "gate": ("registers",), "lane_times": ("first_ns", "last_ns")}


def read_probe(path):
    """Counts of the probed run: POWER KIND [NAME] KEY=VALUE..., and the bench's verdict."""
    need(path)
    probe = {"sram": {}, "bank": {}, "row": {}, "gate": {}}
    verdict = None
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), start=1):
        if line.startswith("BENCH "):
            verdict = line
        if not line.startswith("POWER "):
            continue
        words = line.split()
        kind = words[1] if len(words) > 1 else ""
        if kind not in PROBE_FIELDS:
            raise InputError(f"{path} line {number}: unknown count {line!r}")
        named = kind not in ("cycles", "lanes", "lane_times")
        fields = dict(word.partition("=")[::2] for word in words[2 + named:])
        text = {key: fields.pop(key, None) for key in PROBE_TEXT.get(kind, ())}
        numbers = [key for key in PROBE_FIELDS[kind] if key not in text]
        if (named and len(words) < 3) or set(fields) != set(numbers) or \
                not all(value.isdigit() for value in fields.values()) or None in text.values():
            raise InputError(f"{path} line {number}: cannot read {line!r}")
        counts = {key: int(value) for key, value in fields.items()}
        if kind == "sram":
            probe["sram"].setdefault(words[2], {})[text["port"]] = dict(counts, pin=text["pin"])
        elif kind == "gate":
            if words[2] in probe["gate"]:
                raise InputError(f"{path} line {number}: a second count for the gate {words[2]}")
            registers = [] if text["registers"] == "-" else text["registers"].split(",")
            probe["gate"][words[2]] = dict(counts, registers=registers)
        elif kind == "lane_times":
            probe[kind] = text
        elif named:
            probe[kind][words[2]] = counts
        else:
            probe[kind] = counts
    if verdict != "BENCH PASS":
        raise InputError(f"{path}: the workload run did not pass ({verdict or 'no verdict'})")
    if "cycles" not in probe or not probe["cycles"]["core_clk"]:
        raise InputError(f"{path}: no cycle count")
    return probe


# netlist structure

def unit_of(name):
    if name.startswith("u_"):
        return name.split(".")[0]
    if name.startswith("spare_"):
        return "spares"
    if name.startswith("scan_"):
        return "scan"
    if re.fullmatch(r"_\d+_", name):
        return "top"
    return None


def bank_of(name):
    """RTL register of a flop, its row when it is an array, and its generate family."""
    base = name.split("$_")[0]
    scope, _, leaf = base.rpartition(".")
    register = re.match(r"([^\[]+)((?:\[\d+\])*)$", leaf)
    if not register:
        return None, None, None
    indices = re.findall(r"\[(\d+)\]", register.group(2))
    bank = f"{scope}.{register.group(1)}" if scope else register.group(1)
    row = f"{bank}[{indices[0]}]" if len(indices) > 1 else None
    family = re.sub(r"\[\d+\]", "[*]", scope) + "." + register.group(1) if re.search(r"\[\d+\]", scope) else None
    return bank, row, family


class Design:
    def __init__(self, ports, instances, cells, macros, activity):
        self.ports = ports
        self.instances = instances
        self.cells = cells
        self.macros = macros
        self.activity = activity
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (cell, pins) in instances.items():
            for pin, net in pins.items():
                if self.direction(cell, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def pin_info(self, cell, pin):
        base = pin.split("[")[0]
        if cell in self.macros:
            if base not in self.macros[cell]:
                raise InputError(f"macro {cell} has no pin {base}")
            return self.macros[cell][base]
        if cell not in self.cells:
            raise InputError(f"cell {cell} is in no Liberty file")
        info = self.cells[cell]["pins"].get(base)
        if info is None:
            raise InputError(f"cell {cell} has no pin {base}")
        return info

    def direction(self, cell, pin):
        return self.pin_info(cell, pin).get("direction")

    def is_register(self, name):
        cell = self.instances[name][0]
        return cell in self.cells and self.cells[cell]["sequential"]

    def rate(self, name, pin):
        return self.activity.get(f"{name}.{pin}", (0.0, 0.0))[0]

    def clock_network(self):
        """Cells on the clock nets, each with its root clock and gate, and every clock sink pin."""
        network = {}
        sinks = {}
        roots = [port for port, direction in self.ports.items() if direction == "input"
                 and self.activity.get(port, (0, 0))[0] > 0 and port.endswith("_clk")]
        for root in sorted(roots, key=lambda port: -self.activity[port][0]):
            frontier = [(root, None)]
            while frontier:
                net, gate = frontier.pop()
                for name, pin in self.loads.get(net, []):
                    cell, pins = self.instances[name]
                    info = self.pin_info(cell, pin)
                    if cell in self.macros or (self.cells[cell]["sequential"] and info.get("clock")):
                        sinks[(name, pin)] = (root, gate, net)
                        continue
                    if name in network:
                        continue
                    outputs = [p for p in pins if self.direction(cell, p) == "output"]
                    if self.cells[cell]["gate"]:
                        if pin != "CLK":
                            continue
                        network[name] = {"root": root, "gate": gate, "kind": "gate", "input": net}
                        frontier += [(pins[p], name) for p in outputs]
                        continue
                    function = self.pin_info(cell, outputs[0]).get("function") if outputs else None
                    if function not in ("A", "!A", "(!A)"):
                        # A mux passes the clock only on the input that toggles as its output does
                        output_rate = self.rate(name, outputs[0]) if outputs else 0.0
                        if not outputs or abs(self.rate(name, pin) - output_rate) > 0.01 * output_rate:
                            continue
                    network[name] = {"root": root, "gate": gate, "kind": "mux" if function not in
                                     ("A", "!A", "(!A)") else "buffer", "input": net}
                    frontier += [(pins[p], gate) for p in outputs]
        return network, sinks

    def load_capacitance(self, name, pin):
        cell = self.instances[name][0]
        return self.pin_info(cell, pin).get("capacitance", 0.0)

    def attribute_unnamed(self, name, named):
        """Unit of a cell without hierarchy in its name, from the named cells it drives or else those driving it."""
        cell, pins = self.instances[name]
        for forward in (True, False):
            votes = collections.Counter()
            seen = {name}
            frontier = [name]
            for _ in range(6):
                following = []
                for current in frontier:
                    current_cell, current_pins = self.instances[current]
                    for pin, net in current_pins.items():
                        is_output = self.direction(current_cell, pin) == "output"
                        if is_output != forward:
                            continue
                        neighbours = [n for n, _ in self.loads.get(net, [])] if forward else \
                            [self.driver[net][0]] if net in self.driver else []
                        for neighbour in neighbours:
                            if neighbour in seen:
                                continue
                            seen.add(neighbour)
                            if named.get(neighbour):
                                votes[named[neighbour]] += 1
                            else:
                                following.append(neighbour)
                if votes:
                    return votes.most_common(1)[0][0]
                frontier = following
        return "top"


# power of each part

class Checks:
    def __init__(self):
        self.lines = []
        self.failures = []

    def __call__(self, name, passed, text):
        line = f"{'PASS' if passed else 'FAIL'} {name}: {text}"
        self.lines.append(line)
        if not passed:
            self.failures.append(line)


def clock_pin(design, name):
    cell, pins = design.instances[name]
    return next(pin for pin in pins if design.pin_info(cell, pin).get("clock"))


def sram_split(design, rows, limits, srams, check):
    """Clock pins, other pins and the limits' figure of every SRAM."""
    split = {}
    for name in srams:
        if name not in rows:
            continue
        cell = design.instances[name][0]
        row = rows[name]
        clock_pins = {pin: info["energy"] * 1e-12 * design.rate(name, pin)
                      for pin, info in design.macros[cell].items() if info["clock"]}
        other = row["internal"] - sum(clock_pins.values())
        if other < -1e-7:
            check("sram split", False, f"{name}: its clock pins take {mw(sum(clock_pins.values()))} mW, more than "
                                       f"its internal power of {mw(row['internal'])} mW")
        figure = limits.get(cell, 0.0) / MW
        split[name] = {"cell": cell, "clock_pins": clock_pins, "clock": sum(clock_pins.values()), "other": other,
                       "row": row, "limits": figure, "total": row["total"] + figure}
    return split


def register_clock_pins(design, rows, registers):
    """Clock pin power of every register, from the flops of its type whose data never moves."""
    static = collections.defaultdict(list)
    every = collections.defaultdict(list)
    for name in registers:
        cell, pins = design.instances[name]
        rate = design.rate(name, clock_pin(design, name))
        if rate <= 0:
            continue
        energy = rows[name]["internal"] / rate
        every[cell].append(energy)
        data = ["D"] + [pin for pin in pins if design.direction(cell, pin) == "output"]
        if all(design.rate(name, pin) == 0 for pin in data if pin in pins):
            static[cell].append(energy)
    energy = {}
    fallback = []
    for cell, energies in every.items():
        if static[cell]:
            energy[cell] = sum(static[cell]) / len(static[cell])
        else:
            energy[cell] = min(energies)
            fallback.append(f"{cell} ({len(energies)} {'flop' if len(energies) == 1 else 'flops'})")
    power = {name: min(energy.get(design.instances[name][0], 0.0) * design.rate(name, clock_pin(design, name)),
                       rows[name]["internal"]) for name in registers}
    return power, sorted(fallback)


def units_of(design, network):
    named = {name: unit_of(name) for name in design.instances}
    by_connection = set()
    for name in design.instances:
        if named[name] is None and name not in network:
            named[name] = design.attribute_unnamed(name, named)
            by_connection.add(name)
    return named, by_connection


def clock_attribution(design, rows, network, sinks, named):
    """Clock cells by unit (by the clock pin capacitance below them) and by kind, and each sink's leaf buffer share."""
    def upstream_unit(name):
        while name in network and not named.get(name):
            source = design.driver.get(network[name]["input"])
            if not source:
                break
            name = source[0]
        return named.get(name) or "top"

    below = {}

    def capacitance_below(name):
        if name in below:
            return below[name]
        result = collections.Counter()
        cell, pins = design.instances[name]
        for pin, net in pins.items():
            if design.direction(cell, pin) != "output":
                continue
            loads = design.loads.get(net, [])
            if not loads and net in design.ports:
                result[upstream_unit(name)] += 1.0
            for load, load_pin in loads:
                capacitance = design.load_capacitance(load, load_pin)
                if load in network:
                    spread = capacitance_below(load)
                    whole = sum(spread.values())
                    for unit, value in spread.items():
                        result[unit] += capacitance * value / whole if whole else 0.0
                elif (load, load_pin) in sinks:
                    result[named.get(load) or "top"] += capacitance
        below[name] = result
        return result

    def output_loads(name):
        cell, pins = design.instances[name]
        return [load for pin, net in pins.items() if design.direction(cell, pin) == "output"
                for load in design.loads.get(net, [])]

    tree = collections.Counter()
    gates = collections.Counter()
    kinds = collections.defaultdict(lambda: [0, 0.0])
    for name, info in network.items():
        power = rows[name]["total"]
        if info["kind"] == "gate":
            gates[named.get(name) or "top"] += power
            kind = f"{info['root']}, clock gates"
        else:
            spread = capacitance_below(name)
            whole = sum(spread.values())
            for unit, value in spread.items():
                tree[unit] += power * value / whole
            loads = output_loads(name)
            branch = info["root"] + (" below clock gates" if info["gate"] else "")
            if info["kind"] == "mux":
                kind = f"{branch}, clock mux"
            elif any(design.instances[load][0] in design.macros for load, _ in loads):
                kind = f"{branch}, SRAM clock buffers"
            elif any(load in sinks for load in loads):
                kind = f"{branch}, leaf buffers and inverters"
            else:
                kind = f"{branch}, upper buffers and inverters"
        kinds[kind][0] += 1
        kinds[kind][1] += power

    leaf = {}
    for (name, pin), (_, _, net) in sinks.items():
        source = design.driver.get(net)
        loads = design.loads.get(net, [])
        whole = sum(design.load_capacitance(n, p) for n, p in loads)
        # A gate's power follows its ungated input clock, so an SRAM pin on a gate takes no share of it
        if not source or source[0] not in network or network[source[0]]["kind"] == "gate" or not whole:
            leaf[(name, pin)] = 0.0
            continue
        dynamic = rows[source[0]]["internal"] + rows[source[0]]["switching"]
        leaf[(name, pin)] = dynamic * design.load_capacitance(name, pin) / whole
    return tree, gates, kinds, leaf


def register_banks(design, registers):
    """Flops of each RTL register, of each row of an array, and of each register a generate loop repeats."""
    banks = collections.defaultdict(list)
    rows_of = collections.defaultdict(lambda: collections.defaultdict(list))
    families = collections.defaultdict(lambda: collections.defaultdict(list))
    for name in registers:
        if not name.startswith("u_"):
            continue
        bank, row, family = bank_of(name)
        if bank is None:
            continue
        banks[bank].append(name)
        if row:
            rows_of[bank][row].append(name)
        if family:
            families[family][bank].append(name)
    return banks, rows_of, families


def gate_name(instance):
    return instance.rsplit(".", 1)[0]


def gate_loads(design, network, sinks):
    """SRAM clock pins, flops and clock cells below each clock gate of the netlist."""
    loads = {name: {"srams": [], "flops": [], "cells": []} for name, (cell, _) in design.instances.items()
             if cell in design.cells and design.cells[cell]["gate"]}
    for (name, pin), (_, gate, _) in sinks.items():
        if gate in loads:
            if design.instances[name][0] in design.macros:
                loads[gate]["srams"].append((name, pin))
            else:
                loads[gate]["flops"].append(name)
    for name, info in network.items():
        if info["kind"] != "gate" and info["gate"] in loads:
            loads[info["gate"]]["cells"].append(name)
    return loads


def watched(flop, registers):
    """Whether a flop is one of the registers the probe names for its gate (register, row, family or bit range)."""
    bank, row, family = bank_of(flop)
    if bank is None:
        return False
    leaf = flop.split("$_")[0].rpartition(".")[2]
    indices = [int(index) for index in re.findall(r"\[(\d+)\]", leaf)]
    for entry in registers:
        if entry in (bank, row, family):
            return True
        bits = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", entry)
        if bits and bits.group(1) == bank and len(indices) == 1 and \
                int(bits.group(3)) <= indices[0] <= int(bits.group(2)):
            return True
    return False


def short_list(names, limit=3):
    names = sorted(names)
    return ", ".join(names[:limit]) + (f" and {len(names) - limit} more" if len(names) > limit else "")


class Idle:
    """Idle cycles from the probe and the power that gating them would save."""

    def __init__(self, design, probe, sinks, register_clock, leaf, probe_path):
        self.design = design
        self.probe = probe
        self.sinks = sinks
        self.register_clock = register_clock
        self.leaf = leaf
        self.probe_path = probe_path

    def clock_power(self, flops):
        pins = sum(self.register_clock[name] for name in flops)
        leaf = sum(self.leaf.get((name, clock_pin(self.design, name)), 0.0) for name in flops)
        return pins, leaf

    def clocked(self, flops):
        """Clock root, gate, and the cycles in which the clock of these flops runs, in all and while running."""
        name = flops[0]
        root, gate, _ = self.sinks[(name, clock_pin(self.design, name))]
        if gate:
            gate = gate.rsplit(".", 1)[0]
            counts = self.probe["gate"].get(gate)
            if counts is None:
                raise InputError(f"{self.probe_path}: no count for the clock gate {gate}")
            return root, gate, counts["enabled"], counts["running_enabled"]
        edges = self.probe["cycles"].get(root)
        if edges is None:
            raise InputError(f"{self.probe_path}: no cycle count of {root}")
        return root, None, edges, self.probe["cycles"]["running"]

    def bank(self, flops, counts):
        root, gate, clocked, running = self.clocked(flops)
        changes = min(counts["changes"], clocked)
        running_changes = min(counts["running_changes"], running)
        pins, leaf = self.clock_power(flops)
        idle = clocked - changes
        return {"root": root, "gate": gate, "clocked": clocked, "changes": changes, "idle": idle,
                "running": running, "running_idle": running - running_changes, "pins": pins, "leaf": leaf,
                "saving": (pins + leaf) * idle / clocked if clocked else 0.0,
                "steady": (pins + leaf) * (running - running_changes) / running if running else 0.0}


# report text

def table(headers, rows, align=None):
    align = align or "l" + "r" * (len(headers) - 1)
    text = [[str(h) for h in headers]] + [[str(c) for c in row] for row in rows]
    widths = [max(len(row[i]) for row in text) for i in range(len(headers))]
    lines = []
    for number, row in enumerate(text):
        cells = [cell.ljust(widths[i]) if align[i] == "l" else cell.rjust(widths[i]) for i, cell in enumerate(row)]
        lines.append("  ".join(cells).rstrip())
        if number == 0:
            lines.append("  ".join("-" * width for width in widths))
    return "\n".join(lines)


def mw(value, digits=3):
    return f"{value * MW:.{digits}f}"


def share(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "-"


def heading(title):
    return f"\n{title}\n{'-' * len(title)}\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, type=Path, help="sign-off run folder (signoff/whole)")
    parser.add_argument("--netlist", required=True, type=Path, help="final netlist of the grade")
    parser.add_argument("--limits", required=True, type=Path, help="the grade's limits, for [power] macro_mw")
    parser.add_argument("--liberty", required=True, nargs="+", type=Path, help="standard-cell Liberty, TT")
    parser.add_argument("--probe", required=True, type=Path, help="log of the probed workload run")
    parser.add_argument("--sources", required=True, type=Path, help="sha256sum of the RTL and bench of that run")
    parser.add_argument("--grade", required=True, help="grade for the title, such as '1.125 GHz'")
    parser.add_argument("--level", required=True)
    parser.add_argument("--release", default="2.0")
    parser.add_argument("--period-ns", required=True, type=float, help="core_clk period of the workload run")
    parser.add_argument("--bench", default="-", help="where the run's bench came from")
    parser.add_argument("--command", default="", help="command to name on the first line")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    try:
        text, failures = report(args)
    except InputError as error:
        print(f"FAIL input: {error}")
        return 1
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    for line in failures:
        print(line)
    print(f"power report: {args.out} ({'FAIL' if failures else 'PASS'})")
    return 1 if failures else 0


def report(args):
    signoff = read_signoff(args.signoff)
    figures = signoff["figures"]
    rows = read_instances(args.signoff / "power/instances.tsv")
    activity = read_activity(args.signoff / "activity/activity.tcl")
    macro_libs = sorted((args.signoff / "power").glob("macro*.lib"))
    if not macro_libs:
        raise InputError(f"{args.signoff / 'power'} has no macro Liberty")
    macros = dict(read_macro(path) for path in macro_libs)
    limits = read_limits(args.limits)
    cells = read_cells(args.liberty)
    ports, instances = read_netlist(args.netlist)
    probe = read_probe(args.probe)
    design = Design(ports, instances, cells, macros, activity)
    check = Checks()

    # the netlist against the per-instance table
    srams = sorted(name for name, (cell, _) in instances.items() if cell in macros)
    for name in srams:
        if name not in rows:
            check("sram", False, f"{name} of the netlist has no row in instances.tsv")
        if instances[name][0] not in limits:
            check("limits", False, f"{instances[name][0]} has no [power] macro_mw figure")
    missing = [name for name in instances if name not in rows]
    extra = [name for name, row in rows.items() if name not in instances and not PHYSICAL.match(row["cell"])]
    faults = ([f"{len(missing)} netlist instances have no row (first {', '.join(missing[:3])})"] if missing else []) + \
        ([f"{len(extra)} rows are of no netlist instance (first {', '.join(extra[:3])})"] if extra else [])
    check("instances", not faults, ", and ".join(faults) or
          f"the {len(instances)} netlist instances all have a row in instances.tsv")
    instances_with_rows = [name for name in instances if name in rows]

    # workload window
    core_rate = activity.get("core_clk", (0.0, 0.0))[0]
    if core_rate <= 0:
        raise InputError("the activity has no core_clk")
    seconds = figures["workload_ns"] * 1e-9
    activity_period = 2e9 / core_rate
    signoff_cycles = core_rate / 2 * seconds
    cycles = probe["cycles"]["core_clk"]

    # groups
    sram = sram_split(design, rows, limits, srams, check)
    network, sinks = design.clock_network()
    registers = [name for name in instances_with_rows if design.is_register(name)]
    unclocked = [name for name in registers if (name, clock_pin(design, name)) not in sinks]
    check("clock sinks", not unclocked,
          f"every one of the {len(registers)} registers has its clock pin on a clock net" if not unclocked else
          f"{len(unclocked)} registers have no clock from a clock port (first {unclocked[:3]})")
    register_clock, fallback = register_clock_pins(design, rows, registers)
    named, by_connection = units_of(design, network)
    tree_by_unit, gates_by_unit, clock_kinds, leaf = clock_attribution(design, rows, network, sinks, named)
    combinational = [name for name in instances_with_rows
                     if name not in network and name not in sram and not design.is_register(name)]
    physical = [name for name, row in rows.items() if PHYSICAL.match(row["cell"])]

    def total(names, column="total"):
        return sum(rows[name][column] for name in names)

    sram_total = sum(part["total"] for part in sram.values())
    sram_clock = sum(part["clock"] for part in sram.values())
    limits_total = sum(part["limits"] for part in sram.values())
    tree_total = total(name for name, info in network.items() if info["kind"] != "gate")
    gates_total = total(name for name, info in network.items() if info["kind"] == "gate")
    pins_total = sum(register_clock.values())
    registers_rest = total(registers) - pins_total
    combinational_total = total(combinational)
    physical_total = total(physical)
    unlisted = total(extra)
    shares_total = (sram_total + tree_total + gates_total + pins_total + registers_rest + combinational_total
                    + physical_total + unlisted)
    network_total = tree_total + gates_total + pins_total
    power = figures["power_mw"] / MW

    check("total", abs(shares_total - power) * MW <= TOLERANCE_MW,
          f"the shares add up to {mw(shares_total)} mW, power_mw is {mw(power)} mW "
          f"({(shares_total - power) * MW:+.3f} mW, {TOLERANCE_MW} mW allowed)")
    check("sram total", abs(sram_total * MW - figures["macro_power_mw"]) <= TOLERANCE_MW,
          f"the {len(sram)} SRAMs with the limits' figures take {mw(sram_total)} mW, macro_power_mw is "
          f"{figures['macro_power_mw']:.3f} mW")
    for key, column in (("internal_power_mw", "internal"), ("switching_power_mw", "switching"),
                        ("leakage_power_mw", "leakage")):
        value = sum(row[column] for row in rows.values())
        check(column, abs(value * MW - figures[key]) <= TOLERANCE_MW,
              f"instances.tsv gives {mw(value)} mW, {key} is {figures[key]:.3f} mW")
    energy = power * seconds * 1e9
    check("energy", abs(energy - figures["workload_energy_nj"]) <= 0.001 * figures["workload_energy_nj"],
          f"power_mw over workload_ns is {energy:.1f} nJ, workload_energy_nj is {figures['workload_energy_nj']:.1f} nJ")
    check("period", abs(activity_period - args.period_ns) <= 0.001,
          f"the sign-off's activity clocks core_clk at {activity_period:.4f} ns, the RTL run at {args.period_ns} ns")
    check("cycles", abs(cycles - signoff_cycles) <= 2,
          f"the RTL run has {cycles} core_clk cycles, the sign-off's workload_ns holds {signoff_cycles:.1f}")

    # the run's RTL and bench against the sign-off's record
    used = {}
    for line in need(args.sources).read_text().splitlines():
        digest, _, name = line.partition("  ")
        if not re.fullmatch(r"[0-9a-f]{64}", digest):
            raise InputError(f"{args.sources}: cannot read {line!r}")
        used[name] = digest
    recorded = {name: digest for name, digest in signoff["inputs"].items() if name.startswith(("rtl/", "tb/"))}
    differ = sorted(name for name in recorded if used.get(name) != recorded[name])
    check("sources", recorded and not differ,
          f"the run's RTL and bench are the {len(recorded)} files the sign-off recorded" if recorded and not differ
          else f"the run's RTL or bench differs from the sign-off's record in {differ or 'every file'}")

    # SRAM enables of the RTL run against the sign-off's activity
    ports_counted = ("read", "write", "either")
    port_of_pin = {"rclk": "read", "wclk": "write", "clk": "either"}
    pin_gate = {(name, pin): sinks[(name, pin)][1] for name in srams for pin, info in macros[instances[name][0]].items()
                if info["clock"] and (name, pin) in sinks}

    def gate_counts(instance):
        return probe["gate"].get(gate_name(instance)) if instance else None

    enable_rows = []
    for name in srams:
        counts = probe["sram"].get(name, {})
        if any(port not in counts for port in ports_counted):
            check("probe", False, f"no count for SRAM {name}")
            continue
        cell = instances[name][0]
        clock_pins = [pin for pin, info in macros[cell].items() if info["clock"]]
        if "ren_in" in macros[cell]:
            duties = {"read": activity.get(f"{name}.ren_in", (0, 0))[1],
                      "write": activity.get(f"{name}.wen_in", (0, 0))[1]}
        else:
            duties = {"either": activity.get(f"{name}.ce_in", (0, 0))[1]}
        for port, duty in duties.items():
            counted = counts[port]["enabled"] / cycles
            check("enable", abs(counted - duty) <= ENABLE_TOLERANCE,
                  f"{name} {port}: {100 * duty:.2f}% of cycles by the sign-off's duty, {100 * counted:.2f}% "
                  f"by the RTL run")
        for pin in clock_pins:
            gate = pin_gate.get((name, pin))
            gated = gate_counts(gate)
            clock_signoff = design.rate(name, pin) / core_rate
            clock_counted = (gated["enabled"] if gated else cycles) / cycles
            shown = [port for port in ports_counted if port in duties and (port == port_of_pin[pin] or pin == "clk")]
            enable_rows.append([name, pin, gate_name(gate) if gate else "-",
                                f"{100 * clock_signoff:.1f}% / {100 * clock_counted:.1f}%"] +
                               [(f"{100 * duties[port]:.1f}% / {100 * counts[port]['enabled'] / cycles:.1f}%"
                                 if port in shown else "") for port in ports_counted])

    # clock gates of the netlist against the probe's
    below = gate_loads(design, network, sinks)
    netlist_gates = {gate_name(instance): instance for instance in below}
    for gate in sorted(set(probe["gate"]) - set(netlist_gates)):
        check("gate", False, f"the probe counts {gate}, which the netlist does not have")
    gate_rows = []
    wide_rows = []
    gate_results = {}
    for gate, instance in sorted(netlist_gates.items()):
        loads = below[instance]
        cell, pins = instances[instance]
        counts = probe["gate"].get(gate)
        if counts is None:
            check("gate", False, f"{gate} ({instance}) of the netlist has no probe count")
            continue
        output = next((pin for pin in pins if design.direction(cell, pin) == "output"), None)
        signoff_share = design.rate(instance, output) / core_rate if output else 0.0
        check("gate", abs(signoff_share - counts["enabled"] / cycles) <= ENABLE_TOLERANCE,
              f"{gate}: its clock runs in {100 * signoff_share:.2f}% of cycles by the sign-off's activity, the gate "
              f"is enabled in {100 * counts['enabled'] / cycles:.2f}% in the RTL run")

        # what it drives, and the cycles in which that does work
        pins_power = sum(sram[n]["clock_pins"].get(p, 0.0) for n, p in loads["srams"] if n in sram) + \
            sum(register_clock.get(n, 0.0) for n in loads["flops"])
        cells_power = sum(rows[n]["total"] for n in loads["cells"] if n in rows)
        if loads["srams"]:
            work = work_running = 0
            for name, pin in loads["srams"]:
                port = port_of_pin.get(pin)
                port_counts = probe["sram"].get(name, {}).get(port)
                if port_counts is None:
                    check("sram gate", False, f"{gate}: no count for the {port} port of {name}")
                    continue
                work = max(work, port_counts["enabled"])
                work_running = max(work_running, port_counts["running_enabled"])
                check("sram gate", counts["enabled"] >= port_counts["enabled"] and not port_counts["shut"],
                      f"{gate} is enabled in {counts['enabled']} cycles, the {port} port of {name} in "
                      f"{port_counts['enabled']}, and {port_counts['shut']} of those find the gate shut")
            drives = " and ".join(f"{n}.{p}" for n, p in sorted(loads["srams"]))
            work_kind = "SRAM port"
        else:
            work = min(counts["changes"], counts["enabled"])
            work_running = min(counts["running_changes"], counts["running_enabled"])
            # Scan lockup latches hang on the gated clock too but hold no RTL register
            lockups = [n for n in loads["flops"] if unit_of(n) == "scan"]
            flops = [n for n in loads["flops"] if n not in lockups]
            unwatched = [n for n in flops if not watched(n, counts["registers"])]
            registers_behind = {bank_of(n)[2] or bank_of(n)[0] or n for n in flops}
            aside = f" ({len(lockups)} scan lockup latch{'es' if len(lockups) > 1 else ''} aside)" if lockups else ""
            check("gate registers", flops and not unwatched,
                  f"{gate}: the probe watches all {len(flops)} flops behind it{aside}" if flops and not unwatched
                  else f"{gate}: {len(unwatched)} of its {len(flops)} flops{aside} are in no register the probe "
                  f"watches for it (first {short_list(unwatched, 1) or 'none'})")
            drives = f"{len(flops)} flops of {short_list(registers_behind, 2)}" if flops else "nothing"
            work_kind = "new value"
        excess = counts["enabled"] - work
        cost = (pins_power + cells_power) * excess / counts["enabled"] if counts["enabled"] else 0.0
        running_excess = counts["running_enabled"] - work_running
        gate_results[gate] = {"cost": cost, "kind": "sram" if loads["srams"] else "register",
                              "pins": pins_power, "cells": cells_power}
        gate_rows.append([gate, cell, drives, mw(rows[instance]["total"]) if instance in rows else "-",
                          len(loads["cells"]), mw(cells_power), mw(pins_power)])
        wide_rows.append([gate, work_kind, share(counts["enabled"], cycles), share(work, cycles),
                          f"{excess} ({share(excess, counts['enabled'])})",
                          share(running_excess, counts["running_enabled"]), mw(cost)])
    wide_rows.sort(key=lambda row: -float(row[-1]))

    # what is still idle behind or without gates
    idle = Idle(design, probe, sinks, register_clock, leaf, args.probe)
    savings = []
    sram_rows = []
    for name in srams:
        if name not in sram or name not in probe["sram"]:
            continue
        part = sram[name]
        counts = probe["sram"][name]
        if any(port not in counts for port in ports_counted):
            continue
        toggles = sum(counts[port]["toggles"] for port in counts)
        held = sum(counts[port]["held"] for port in counts)
        holding = part["other"] * (toggles - held) / toggles if toggles else 0.0
        ports_of = [("read", "rclk"), ("write", "wclk")] if "rclk" in macros[part["cell"]] else [("either", "clk")]
        for number, (port, pin) in enumerate(ports_of):
            last = number == len(ports_of) - 1
            gate = pin_gate.get((name, pin))
            gated = gate_counts(gate)
            clocked = gated["enabled"] if gated else counts[port]["edges"]
            running_clocked = gated["running_enabled"] if gated else counts[port]["running"]
            idle_cycles = max(0, clocked - counts[port]["enabled"])
            running_idle = max(0, running_clocked - counts[port]["running_enabled"])
            buffer = leaf.get((name, pin), 0.0)
            gating = (part["clock_pins"][pin] + buffer) * idle_cycles / clocked if clocked else 0.0
            saving = gating + (holding if last else 0.0)
            enable = {"read": "ren_in", "write": "wen_in", "either": "ce_in"}[port]
            steady = (part["clock_pins"][pin] + buffer) * running_idle / running_clocked if running_clocked else 0.0
            change = f"narrow the gate of {pin} of {name} to {enable}" if gate else \
                f"gate {pin} of {name} with {enable}"
            savings.append((saving, "sram", change, steady))
            sram_rows.append([name, f"{pin} ({enable})", gate_name(gate) if gate else "-", clocked,
                              counts[port]["enabled"], f"{idle_cycles} ({share(idle_cycles, clocked)})",
                              share(running_idle, running_clocked), mw(part["clock_pins"][pin]), mw(buffer),
                              mw(gating), f"{holding * 1e6:.1f}" if last else "", mw(saving)])

    banks, rows_of, families = register_banks(design, registers)
    bank_names = sorted((bank for bank, flops in banks.items() if len(flops) > BANK_MIN_FLOPS),
                        key=lambda bank: (-len(banks[bank]), bank))
    bank_rows = []
    bank_results = {}
    split_banks = set()
    for bank in bank_names:
        counts = probe["bank"].get(bank)
        if counts is None:
            check("probe", False, f"no count for register bank {bank} ({len(banks[bank])} flops)")
            continue
        parts = collections.defaultdict(list)
        for flop in banks[bank]:
            parts[sinks[(flop, clock_pin(design, flop))][1]].append(flop)
        if len(parts) > 1:
            split_banks.add(bank)
        for gate, flops in sorted(parts.items(), key=lambda item: item[0] or ""):
            part_counts = counts
            label = bank
            if len(parts) > 1:
                label = f"{bank}, {len(flops)} behind {gate_name(gate)}" if gate else f"{bank}, {len(flops)} ungated"
                # A gate of this part alone counts the part's new values
                gated = gate_counts(gate)
                if gated and gate in below and set(below[gate]["flops"]) <= set(banks[bank]):
                    part_counts = gated
            result = idle.bank(flops, part_counts)
            if len(parts) == 1:
                bank_results[bank] = result
            savings.append((result["saving"], "register",
                            f"narrow {result['gate']} to the new values of {bank} ({len(flops)} flops)"
                            if result["gate"] else f"gate {bank} ({len(flops)} flops) when it takes no new value",
                            result["steady"]))
            bank_rows.append([label, len(flops), result["gate"] or "-", result["clocked"], result["changes"],
                              f"{result['idle']} ({share(result['idle'], result['clocked'])})",
                              share(result["running_idle"], result["running"]), mw(result["pins"]),
                              mw(result["leaf"]), mw(result["saving"])])

    array_rows = []
    for bank in bank_names:
        if bank not in rows_of or bank not in bank_results or bank in split_banks:
            continue
        flops = 0
        idle_flop_cycles = 0
        saving = 0.0
        for row, members in sorted(rows_of[bank].items()):
            counts = probe["row"].get(row)
            if counts is None:
                check("probe", False, f"no count for row {row}")
                continue
            result = idle.bank(members, counts)
            saving += result["saving"]
            flops += len(members)
            idle_flop_cycles += len(members) * result["idle"]
        array_rows.append([bank, len(rows_of[bank]), flops,
                           share(idle_flop_cycles, flops * bank_results[bank]["clocked"]), mw(saving)])

    family_rows = []
    for family, members in sorted(families.items()):
        flops = sum(len(m) for m in members.values())
        if flops <= BANK_MIN_FLOPS or any(len(m) > BANK_MIN_FLOPS for m in members.values()):
            continue
        uncounted = [bank for bank in members if bank not in probe["bank"]]
        if uncounted:
            check("probe", False, f"{family}: no count for {len(uncounted)} of its {len(members)} registers "
                                  f"(first {uncounted[0]})")
            continue
        results = [(len(m), idle.bank(m, probe["bank"][bank])) for bank, m in members.items()]
        saving = sum(result["saving"] for _, result in results)
        savings.append((saving, "register", f"gate each of the {len(members)} registers {family} ({flops} flops) "
                                            f"when it takes no new value", sum(r["steady"] for _, r in results)))
        family_rows.append([family, len(members), flops,
                            share(sum(n * r["idle"] for n, r in results), sum(n * r["clocked"] for n, r in results)),
                            share(sum(n * r["running_idle"] for n, r in results),
                                  sum(n * r["running"] for n, r in results)),
                            mw(sum(r["pins"] + r["leaf"] for _, r in results)), mw(saving)])
    savings.sort(key=lambda item: -item[0])

    # by unit
    units = sorted({named.get(name) or "top" for name in instances})
    flops_by_unit = collections.Counter(named.get(name) or "top" for name in registers)
    pins_by_unit = collections.Counter()
    rest_by_unit = collections.Counter()
    for name in registers:
        unit = named.get(name) or "top"
        pins_by_unit[unit] += register_clock[name]
        rest_by_unit[unit] += rows[name]["total"] - register_clock[name]
    clock_rows = []
    for unit in units:
        network_power = tree_by_unit[unit] + gates_by_unit[unit] + pins_by_unit[unit]
        if network_power or flops_by_unit[unit]:
            clock_rows.append([unit, flops_by_unit[unit], mw(tree_by_unit[unit]), mw(gates_by_unit[unit]),
                               mw(pins_by_unit[unit]), mw(network_power), mw(rest_by_unit[unit])])
    clock_rows.sort(key=lambda row: -float(row[5]))
    top_clock_unit = clock_rows[0] if clock_rows else None
    clock_rows.append(["all", len(registers), mw(tree_total), mw(gates_total), mw(pins_total),
                       mw(tree_total + gates_total + pins_total), mw(registers_rest)])

    logic = collections.defaultdict(lambda: collections.Counter())
    for name in combinational:
        entry = logic[named.get(name) or "top"]
        entry["cells"] += 1
        for column in ("internal", "switching", "leakage", "total"):
            entry[column] += rows[name][column]
        if name in by_connection:
            entry["connected"] += 1
            entry["connected_power"] += rows[name]["total"]
    logic_rows = []
    for unit, entry in sorted(logic.items(), key=lambda item: -item[1]["total"]):
        logic_rows.append([unit, entry["cells"], mw(entry["internal"]), mw(entry["switching"]), mw(entry["leakage"]),
                           mw(entry["total"]), entry["connected"], mw(entry["connected_power"])])
    all_logic = sum(logic.values(), collections.Counter())
    logic_rows.append(["all", all_logic["cells"], mw(all_logic["internal"]), mw(all_logic["switching"]),
                       mw(all_logic["leakage"]), mw(combinational_total), all_logic["connected"],
                       mw(all_logic["connected_power"])])

    leakage = collections.defaultdict(lambda: [0, 0.0])
    for name, row in rows.items():
        match = VT_SUFFIX.search(row["cell"])
        key = "SRAM macros" if row["cell"] in macros else VT_NAMES[match.group(1)] if match else "other"
        leakage[key][0] += 1
        leakage[key][1] += row["leakage"]
    leakage_total = sum(entry[1] for entry in leakage.values())
    leakage_rows = [[key, count, f"{value * 1e6:.1f}", share(value, leakage_total)]
                    for key, (count, value) in sorted(leakage.items(), key=lambda item: -item[1][1])]
    leakage_rows.append(["all", len(rows), f"{leakage_total * 1e6:.1f}", "100.0%"])
    physical_leakage = total(physical, "leakage")

    # text
    out = []
    lanes = probe.get("lanes", {})
    running = probe["cycles"]["running"]
    libs = sorted(path.name for path in (args.signoff / "power").glob("macro*.lib"))
    out.append(f"Generated by {args.command or ' '.join(sys.argv)} from {args.signoff} (report.json, "
               f"power/instances.tsv, power/{libs[0]} to {libs[-1]}, activity/activity.tcl), {args.netlist}, "
               f"{args.limits} and the probed workload run {args.probe}")
    title = f"Lenana-TXF release {args.release} power, {args.grade} grade ({args.level})"
    out += ["", title, "=" * len(title), ""]
    out.append(table(["", ""], [
        ["Sign-off run", f"{args.signoff}, verdict {signoff['verdict']}"],
        ["Power check", f"{signoff['status']}, {signoff['items']['total']}"],
        ["power_mw", f"{figures['power_mw']:.3f} mW"],
        ["Workload", f"{figures['workload_ns']:.1f} ns with core_clk at {activity_period:.4f} ns, "
                     f"{figures['workload_energy_nj']:.1f} nJ"],
        ["RTL run", f"{cycles} core_clk cycles, the framer running in {running}, lane words in "
                    f"{lanes.get('valid', 0)} (cycles {lanes.get('first', 0)} to {lanes.get('last', 0)})"],
        ["Bench", args.bench],
    ], "ll").split("\n", 2)[2])
    out.append("")
    out.append(
        "Every power figure is the sign-off's, at its activity for the workload run. The instances' internal, "
        "switching and leakage power come from power/instances.tsv. An SRAM clock pin's power is its energy "
        "per transition in power/macro*.lib times its toggle rate in activity/activity.tcl. Each SRAM also "
        "carries the figure that [power] macro_mw of the limits adds to it. The netlist gives connectivity "
        "only: the clock nets, the clock gates and the flops of each register. The cycle counts come from a "
        "run of the workload on the RTL with a probe bound into lenana_txf, which counts the cycles in which "
        "each SRAM port is enabled, each register takes a new value and each clock gate is enabled. Where the "
        "sign-off's activity fixes a count as well (SRAM enables, gated clocks), both are printed and checked "
        "against each other.")
    out.append("")
    out.extend(f"The sign-off notes that {note}." for note in signoff["notes"])

    out.append(heading("Where the power goes"))
    summary = [
        ["SRAMs", len(sram), mw(sram_total), share(sram_total, power)],
        ["  clock pins", "", mw(sram_clock), share(sram_clock, power)],
        ["  other pins, switching and leakage", "", mw(sram_total - sram_clock - limits_total),
         share(sram_total - sram_clock - limits_total, power)],
        ["  limits' per-macro figures", "", mw(limits_total), share(limits_total, power)],
        ["Clock network", "", mw(network_total), share(network_total, power)],
        ["  buffers, inverters and mux", sum(1 for i in network.values() if i["kind"] != "gate"), mw(tree_total),
         share(tree_total, power)],
        ["  clock gates", sum(1 for i in network.values() if i["kind"] == "gate"), mw(gates_total),
         share(gates_total, power)],
        ["  register clock pins", len(registers), mw(pins_total), share(pins_total, power)],
        ["Registers, less their clock pins", len(registers), mw(registers_rest), share(registers_rest, power)],
        ["Combinational logic", len(combinational), mw(combinational_total), share(combinational_total, power)],
        ["Fill, decap and tap cells", len(physical), mw(physical_total), share(physical_total, power)],
    ]
    if extra:
        summary.append(["Rows of no netlist instance", len(extra), mw(unlisted), share(unlisted, power)])
    summary.append(["Total", "", mw(shares_total), share(shares_total, power)])
    out.append(table(["Group", "Cells", "mW", "Share"], summary))
    out.append("")
    out.append(
        f"The sign-off's own groups are {figures['macro_power_mw']:.3f} mW macro, {figures['clock_power_mw']:.3f} mW "
        f"clock, {figures['sequential_power_mw']:.3f} mW sequential and {figures['combinational_power_mw']:.3f} mW "
        f"combinational. Here the register clock pins move from sequential to the clock network. Without "
        f"them the clock cells take {mw(tree_total + gates_total)} mW and the registers "
        f"{mw(pins_total + registers_rest)} mW. The limits' figures ({mw(limits_total)} mW) are in the SRAMs' "
        f"share but not in instances.tsv, whose total is {mw(sum(row['total'] for row in rows.values()))} mW.")

    out.append(heading("SRAMs"))
    out.append(table(["Instance", "Macro", "Clock pins", "Clock", "Other pins", "Switching", "Leakage", "Limits",
                      "Total mW"],
                     [[name, part["cell"], "+".join(part["clock_pins"]), mw(part["clock"]), mw(part["other"]),
                       mw(part["row"]["switching"]), mw(part["row"]["leakage"]), mw(part["limits"]), mw(part["total"])]
                      for name, part in sram.items()] +
                     [["all", "", "", mw(sram_clock), mw(sum(p["other"] for p in sram.values())),
                       mw(sum(p["row"]["switching"] for p in sram.values())),
                       mw(sum(p["row"]["leakage"] for p in sram.values())), mw(limits_total), mw(sram_total)]],
                     "lllrrrrrr"))
    out.append("")
    out.append(
        "A clock pin's power is the Liberty energy per transition times the pin's toggle rate. Other pins are "
        "the rest of the instance's internal power, and switching is the power of the nets that the macro "
        "drives. The limits' figure is added whatever the activity.")
    out.append("")
    out.append(table(["Instance", "Pin", "Gate", "Clock toggles", "Read", "Write", "Read or write"], enable_rows,
                     "lllrrrr"))
    out.append("")
    out.append(
        "Each entry gives a share of the workload's core_clk cycles, first by the sign-off's activity, then "
        "as the RTL run counts it. A gated clock pin toggles in the cycles in which its gate is enabled. The "
        "activity fixes an enable's share only where one pin holds it for whole cycles: ren_in and wen_in of a "
        "register file and ce_in of a single-port SRAM, which reads when we_in is low.")

    out.append(heading("Clock gates"))
    out.append(table(["Gate", "Cell", "Drives", "Gate mW", "Cells below", "Their mW", "Clock pins mW"], gate_rows,
                     "lllrrrr"))
    out.append("")
    out.append(
        f"The netlist has {len(netlist_gates)} clock gates. Gate mW is the gate cell's own power, which follows "
        "its ungated input clock. The clock buffers and inverters below a gate and the clock pins it drives "
        "toggle only in the cycles in which it is enabled.")
    out.append("")
    out.append(table(["Gate", "Work", "Enabled", "Working", "Enabled, idle", "Idle running", "Costs mW"], wide_rows))
    out.append("")
    out.append(
        "Working is the share of cycles in which what the gate drives does work: its SRAM port is enabled, or "
        "a register behind it takes a new value. A gate enabled beyond that clocks its load for nothing, and "
        "Costs is the power of that load (cells below and clock pins) in those cycles. Enabled and Working "
        "are shares of all core_clk cycles, the idle cycles a share of the enabled ones.")

    out.append(heading("Clock network and registers by unit"))
    out.append(table(["Unit", "Flops", "Clock tree", "Clock gates", "Register clock pins", "Clock network",
                      "Registers, rest"], clock_rows))
    out.append("")
    out.append(
        "Clock buffers and inverters are shared out over the units by the clock pin capacitance below them, "
        "through every level of the tree, so the tree above the SRAM gates goes to the units that own the "
        "SRAMs. A register's clock pin power is its clock's transition rate times the internal "
        "energy per clock transition of its cell type, taken as the mean over the flops of that type whose "
        "data and output never toggle in the workload" +
        (f". For {', '.join(fallback)} no flop is that quiet, and the least energy per clock transition among "
         f"their flops stands in" if fallback else "") +
        ". The rest of a register's power (its data pins, output net and leakage) is under Registers, rest.")
    out.append("")
    out.append(table(["Clock cells", "Cells", "mW"],
                     [[kind, count, mw(value)] for kind, (count, value) in
                      sorted(clock_kinds.items(), key=lambda item: -item[1][1])]))

    out.append(heading("Combinational logic by unit"))
    out.append(table(["Unit", "Cells", "Internal", "Switching", "Leakage", "Total mW", "By connection", "mW"],
                     logic_rows))
    out.append("")
    out.append(
        "Cells whose names carry no RTL hierarchy (hold and repair buffers, input and output buffers) take "
        "the unit of the named cells they drive, or failing that of those that drive them. The last two "
        "columns count them and their power. The unit top is the logic of lenana_txf itself.")

    out.append(heading("Leakage by threshold voltage"))
    out.append(table(["Cells", "Instances", "Leakage uW", "Share"], leakage_rows))
    if physical_leakage:
        out.append("")
        out.append(f"Fill, decap and tap cells leak {physical_leakage * 1e6:.1f} uW of this.")

    out.append(heading("What is still idle behind or without gates"))
    out.append(
        "These savings are estimates from the workload's activity. For each SRAM port and for each register of "
        f"more than {BANK_MIN_FLOPS} flops, the RTL run counts the cycles in which its clock runs but it does no "
        "work: an SRAM port that is not enabled, or a register none of whose flops takes a new value. Behind a "
        "gate the clock runs in the cycles in which the gate is enabled, and elsewhere in every cycle. The power "
        "that the sign-off gives its clock pins, with its share of the leaf clock buffer that drives them (split "
        "by pin capacitance), is then scaled by the share of those idle cycles. A gate that drives an SRAM pin "
        "itself adds no buffer share, since its own power follows the ungated clock. Holding an SRAM's inputs "
        "scales the rest of its internal power by the share of its input toggles (address, data and we_in) "
        "that would go if they were held from one enabled edge to the next. We take a gate and its enable to "
        "cost nothing, leave the clock tree above the leaf buffers as it is, and keep the limits' per-macro "
        "figures, which the sign-off adds whatever the activity. Like the sign-off's power run, the count "
        "includes the table loads and the gearbox fill before the framer runs, so the column Idle running "
        "gives the idle share of the cycles in which the framer runs as well.")
    out.append("")
    out.append(table(["SRAM", "Pin (enable)", "Gate", "Clocked", "Enabled", "Idle clocked cycles", "Idle running",
                      "Clock pin", "Leaf buffer", "Idle saves", "Holding uW", "Saves mW"], sram_rows,
                     "lllrrrrrrrrr"))
    out.append("")
    out.append(table(["Register", "Flops", "Gate", "Clocked", "New value", "Idle clocked cycles", "Idle running",
                      "Clock pins", "Leaf buffers", "Saves mW"], bank_rows, "lrlrrrrrrr"))
    out.append("")
    out.append("Clocked counts the cycles in which the register's clock runs (those in which its gate is enabled, "
               "where it has one), and New value those in which any of its flops changes. A register whose flops "
               "sit behind several gates has a line for each. Every register here is on core_clk.")
    if array_rows:
        out.append("")
        out.append(table(["Array", "Rows", "Flops", "Idle row cycles", "Saves mW"], array_rows))
        out.append("")
        out.append("An array can have a gate for each row. Idle row cycles weights each row's idle cycles by its "
                   "flops, and Saves is what a gate on every row would save.")
    if family_rows:
        out.append("")
        out.append(table(["Register of every slot", "Registers", "Flops", "Idle", "Idle running", "Clock power",
                          "Saves mW"], family_rows))
        out.append("")
        out.append("Each of these registers is small, but a generate loop repeats it in the slots. Idle weights "
                   "each register's idle cycles by its flops, and Saves is what a gate on each would save.")
    out.append("")
    out.append(f"The {TOP_SAVINGS} largest estimated savings:")
    out.append("")
    out.append(table(["", "mW", "Change"], [[f"{n}.", mw(value), text] for n, (value, _, text, _) in
                                             enumerate(savings[:TOP_SAVINGS], start=1)], "rrl"))

    out.append(heading("Checks"))
    out.extend(check.lines)

    # reading
    sram_savings = sum(value for value, kind, _, _ in savings if kind == "sram")
    sram_steady = sum(steady for _, kind, _, steady in savings if kind == "sram")
    register_savings = sum(value for value, kind, _, _ in savings if kind == "register")
    register_steady = sum(steady for _, kind, _, steady in savings if kind == "register")
    steady_registers = sorted(((steady, text) for _, kind, text, steady in savings if kind == "register"),
                              reverse=True)
    ungated_clock = sum(macros[part["cell"]][pin]["energy"] * 1e-12 * core_rate
                        for part in sram.values() for pin in part["clock_pins"])
    gated_pins = sum(1 for gate in pin_gate.values() if gate)
    wide_total = sum(result["cost"] for result in gate_results.values())
    cell_groups = sorted([(pins_total, "the register clock pins"), (combinational_total, "the combinational logic"),
                          (tree_total, "the clock tree")], reverse=True)
    widest = max(gate_results.items(), key=lambda item: item[1]["cost"], default=None)
    out.append(heading("Reading"))
    out.append(
        f"The SRAMs take {share(sram_total, power)} of the {figures['power_mw']:.1f} mW: their clock pins "
        f"{mw(sram_clock, 1)} mW ({share(sram_clock, power)} of the block), the limits' per-macro figures "
        f"{mw(limits_total, 1)} mW and the rest {mw(sram_total - sram_clock - limits_total, 1)} mW. "
        f"{gated_pins} of the {len(pin_gate)} SRAM clock pins are behind a gate of their own, and the clock "
        f"pins take {share(sram_clock, ungated_clock)} of the {mw(ungated_clock, 1)} mW they would take if "
        f"they toggled in every cycle. What is still idle behind the SRAM gates, with the inputs held between "
        f"enabled edges, is worth about {mw(sram_savings, 1)} mW on this workload and {mw(sram_steady, 1)} mW "
        f"while the framer runs.")
    out.append("")
    out.append(
        f"The {len(netlist_gates)} clock gates themselves take {mw(gates_total, 3)} mW. Their enables are wider "
        f"than the work behind them at a cost of {mw(wide_total, 3)} mW" +
        (f", most of it at {widest[0]} ({mw(widest[1]['cost'])} mW)" if widest and widest[1]["cost"] > 0 else "") +
        ".")
    out.append("")
    out.append(
        f"Among the standard cells the largest share goes to {cell_groups[0][1]} ({mw(cell_groups[0][0], 1)} "
        f"mW), ahead of {cell_groups[1][1]} ({mw(cell_groups[1][0], 1)} mW) and {cell_groups[2][1]} "
        f"({mw(cell_groups[2][0], 1)} mW)" +
        (f", and {top_clock_unit[0]} has the most clock network power ({top_clock_unit[5]} mW)" if top_clock_unit
         else "") +
        f". The registers counted here are still clocked without a new value for about {mw(register_savings, 1)} "
        f"mW on this workload and {mw(register_steady, 1)} mW while the framer runs" +
        (f", and the most in steady traffic ({mw(steady_registers[0][0])} mW) would come from the change to "
         f"{steady_registers[0][1]}" if steady_registers else "") + ".")
    if flops_by_unit["spares"]:
        out.append("")
        out.append(
            f"The {flops_by_unit['spares']} spare flops hang on the core_clk tree and take "
            f"{mw(tree_by_unit['spares'] + pins_by_unit['spares'])} mW of clock power while they hold nothing.")
    out.append("")
    out.append(f"Leakage is {mw(leakage_total, 2)} mW, nearly all of it the SRAMs', so moving cells to another "
               f"threshold voltage would gain little.")
    out.append("")
    return "\n".join(out), check.failures


if __name__ == "__main__":
    sys.exit(main())

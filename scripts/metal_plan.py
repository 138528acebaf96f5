#!/usr/bin/env python3
"""Plans a metal-only change: finds the base nets that a patch reads, picks its spare cells, and
checks the patched netlist against the resynthesized one by random simulation.

Writes the database edits (Tcl), the list of changed nets and the plan as a table.
"""

import argparse
import collections
import glob
import gzip
import importlib.util
import math
import random
import re
import sys
from pathlib import Path

sys.setrecursionlimit(200000)
sys.path.insert(0, str(Path(__file__).resolve().parent))
from metal_hold import net_entries, parse_routing, split_nets  # noqa: E402

WIDTH = 16384
MASK = (1 << WIDTH) - 1
SEQUENTIAL = ('SDF', 'DFF', 'ICG', 'DHL', 'DLL')
OUTPUT_PINS = ('Y', 'QN', 'Q', 'CON', 'SN', 'GCLK', 'H', 'L')
FANOUT_UM = 3.0
# layers and vias that the change routes on
CHANGE_LAYERS = {'M1', 'M2', 'M3', 'VIA12', 'VIA23'}
CHOICE_REACH_UM = 25.0
CHOICE_POOL = 90
SPARE = re.compile(r'spare_(g\d+)_(\w+?)_(\d+)$')


def fail(message):
    sys.exit(f'FAIL metal plan: {message}')


# netlist and placement

def read_netlist(path):
    text = open(path).read()
    body = text[text.index(');') + 2:]
    cells = {}
    for match in re.finditer(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', body, re.M | re.S):
        master, name, pins = match.groups()
        if master in ('input', 'output', 'wire', 'inout', 'assign', 'module'):
            continue
        name = name.lstrip('\\')
        connections = {}
        for pin in re.finditer(r'\.(\w+)\(\s*(\\\S+\s|[^()\s]+)?\s*\)', pins):
            connections[pin.group(1)] = (pin.group(2) or '').strip().lstrip('\\')
        cells[name] = [master, connections]
    ports = set(re.findall(r'^\s*input\s+(?:\[[^\]]*\]\s*)?(\S+?)\s*;', body, re.M))
    return cells, ports


def index(cells):
    drivers, loads = {}, collections.defaultdict(list)
    for name, (master, connections) in cells.items():
        for pin, net in connections.items():
            if not net:
                continue
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return drivers, loads


def read_places(path):
    text = open(path).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    start = text.index('\nCOMPONENTS')
    end = text.index('END COMPONENTS', start)
    places = {}
    for match in re.finditer(r'^\s*- (\S+) (\S+)(.*?);', text[start:end], re.M | re.S):
        place = re.search(r'\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', match.group(3))
        if place:
            places[match.group(1).replace('\\', '')] = (int(place.group(1)) / units, int(place.group(2)) / units)
    return places


# cell functions from the Liberty files

def read_functions(library_dir):
    functions = {}
    paths = glob.glob(f'{library_dir}/asap7sc7p5t_*_SS_*.lib*')
    if not paths:
        fail(f'no Liberty files in {library_dir}')
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        text = opener(path, 'rt').read()
        for cell in re.split(r'\n\s*cell\s*\(', text)[1:]:
            name = cell[:cell.index(')')].strip().strip('"')
            pins = {}
            for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s{4}\}', cell, re.S):
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin.group(2))
                if function:
                    pins[pin.group(1)] = function.group(1)
            if pins:
                functions[name] = pins
    return functions


def python_function(expression):
    return expression.replace('!', ' ~').replace('*', ' & ').replace('+', ' | ').replace('^', ' ^ ').strip()


class Simulator:
    """Bit-parallel values of every net for random register states and ports."""

    def __init__(self, cells, drivers, functions, seed):
        self.cells, self.drivers, self.functions = cells, drivers, functions
        self.random = random.Random(seed)
        self.state, self.ports, self.values, self.compiled = {}, {}, {}, {}
        self.bias = []

    def draw(self):
        # three blocks: fair bits, mostly 0 and mostly 1, so that wide decodes fire too
        third = WIDTH // 3
        fair = self.random.getrandbits(third)
        low = self.random.getrandbits(third) & self.random.getrandbits(third) & self.random.getrandbits(third)
        high = ~(self.random.getrandbits(third) & self.random.getrandbits(third)
                 & self.random.getrandbits(third)) & ((1 << third) - 1)
        return (fair | (low << third) | (high << (2 * third))) & MASK

    def register(self, key):
        if key not in self.state:
            chance = next((value for pattern, value in self.bias if re.fullmatch(pattern, key)), None)
            if chance is None:
                self.state[key] = self.draw()
            else:
                self.state[key] = sum(1 << bit for bit in range(WIDTH) if self.random.random() < chance)
        return self.state[key]

    def port(self, name):
        if name not in self.ports:
            self.ports[name] = self.draw()
        return self.ports[name]

    def value(self, net):
        if net in self.values:
            return self.values[net]
        driver = self.drivers.get(net)
        if driver is None:
            value = self.port(net)
        else:
            name, pin = driver
            master, connections = self.cells[name]
            if master.startswith(SEQUENTIAL):
                stored = self.register(register_key(name))
                value = (~stored & MASK) if pin == 'QN' else stored
            elif master not in self.functions or pin not in self.functions[master]:
                # a macro's output
                value = self.port(f'{name}/{pin}')
            else:
                function = self.functions[master][pin]
                if function in ('0', '1'):
                    value = MASK if function == '1' else 0
                else:
                    key = (master, pin)
                    if key not in self.compiled:
                        self.compiled[key] = compile(python_function(function), key[0], 'eval')
                    inputs = {other: self.value(net_in) for other, net_in in connections.items()
                              if other != pin and re.search(rf'\b{other}\b', function)}
                    value = eval(self.compiled[key], {}, inputs) & MASK
        self.values[net] = value
        return value


def register_key(name):
    return name.split('$')[0]


# plan

def load_patch(path):
    spec = importlib.util.spec_from_file_location('metal_patch', path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', required=True, help='final netlist of the base')
    parser.add_argument('--def', dest='layout', required=True, help='final DEF of the base')
    parser.add_argument('--synthesized', required=True, help='netlist of the changed RTL')
    parser.add_argument('--patch', required=True)
    parser.add_argument('--liberty-dir', required=True)
    parser.add_argument('--edits', required=True)
    parser.add_argument('--changed', required=True)
    parser.add_argument('--plan', required=True)
    parser.add_argument('--seed', type=int, default=1)
    args = parser.parse_args()

    cells, ports = read_netlist(args.netlist)
    drivers, loads = index(cells)
    places = read_places(args.layout)
    functions = read_functions(args.liberty_dir)
    patch = load_patch(args.patch)
    simulator = Simulator(cells, drivers, functions, args.seed)

    registers = {register_key(name) for name, (master, _) in cells.items() if master.startswith(SEQUENTIAL)}

    def register_value(name):
        if name not in registers:
            fail(f'the patch reads register {name}, which the base does not have')
        return simulator.register(name)

    def port_value(name):
        if name not in ports:
            fail(f'the patch reads port {name}, which the base does not have')
        return simulator.port(name)

    patch.R, patch.P = register_value, port_value
    simulator.bias = list(getattr(patch, 'BIAS', {}).items())

    # every net's value, for the search
    for net in list(drivers):
        simulator.value(net)
    by_value = collections.defaultdict(list)
    for net, value in simulator.values.items():
        name = drivers.get(net, ('', ''))[0]
        if name and (SPARE.match(name) or name.startswith('revision_alt_') or '.u_tie' in name):
            continue
        if name and cells[name][0].startswith('TIE'):
            continue
        by_value[value].append(net)

    candidates = {}
    for signal, function in patch.SIGNALS.items():
        target = function() & MASK
        ones = bin(target).count('1')
        if ones < 32 or ones > WIDTH - 32:
            fail(f'signal {signal} is nearly constant over the random states ({ones} of {WIDTH} ones)')
        nets = by_value.get(target, [])
        if not nets:
            fail(f'no net of the base computes {signal}')
        candidates[signal] = nets

    # pins that the rewiring moves, and the nets that they leave
    rewired = {}
    for cell_prefix, pin, new_signal, old_signal in patch.REWIRE:
        matches = [name for name in cells if register_key(name) == cell_prefix]
        if len(matches) != 1:
            fail(f'{cell_prefix}: {len(matches)} cells')
        net = cells[matches[0]][1].get(pin)
        if not net:
            fail(f'{matches[0]}/{pin} is not connected')
        rewired[old_signal] = net
        candidates[old_signal] = [net]

    # signals chosen together: nets near the anchor, two that are 0 and two that are 1 whenever the
    # function is 1, whose AND (the first two inverted) is the function
    for terms, function, anchor in getattr(patch, 'CHOICES', []):
        names = [name for name, _ in terms]
        if [level for _, level in terms] != [0, 0, 1, 1]:
            fail(f'{" ".join(names)}: only two low and two high terms can be chosen')
        target = function() & MASK
        ones = bin(target).count('1')
        if ones < 32 or ones > WIDTH - 32:
            fail(f'{" ".join(names)}: the function is nearly constant over the random states ({ones} ones)')
        anchors = [name for name in cells if register_key(name) == anchor]
        if len(anchors) != 1:
            fail(f'{anchor}: {len(anchors)} cells')
        where = places[anchors[0]]
        low, high = [], []
        for value, nets in by_value.items():
            if value in (0, MASK):
                continue
            for net in nets:
                driver = drivers.get(net)
                if not driver or driver[0] not in places or net in rewired.values():
                    continue
                reach = distance(places[driver[0]], where)
                if reach > CHOICE_REACH_UM:
                    continue
                cost = reach + FANOUT_UM * len(loads.get(net, []))
                if value & target == 0:
                    low.append((cost, net, value))
                elif value & target == target:
                    high.append((cost, net, value))
        low = sorted(low)[:CHOICE_POOL]
        high = sorted(high)[:CHOICE_POOL // 3]
        best = None
        for first in range(len(high)):
            for second in range(first, len(high)):
                both = high[first][2] & high[second][2]
                extra = both & ~target
                for third in range(len(low)):
                    rest = extra & low[third][2] ^ extra
                    for fourth in range(third, len(low)):
                        if low[fourth][2] & rest != rest:
                            continue
                        cost = high[first][0] + high[second][0] + low[third][0] + low[fourth][0]
                        if best is None or cost < best[0]:
                            best = (cost, low[third][1], low[fourth][1], high[first][1], high[second][1])
                        break
        if best is None:
            fail(f'no nets within {CHOICE_REACH_UM} um of {anchor} give {" ".join(names)}')
        for name, net in zip(names, best[1:]):
            candidates[name] = [net]

    # spare groups and what is left in them
    groups = collections.defaultdict(dict)
    for name, (master, connections) in cells.items():
        match = SPARE.match(name)
        if match and match.group(2) != 'tie':
            groups[match.group(1)][name] = master
    if not groups:
        fail('the base has no spare cells')
    centres = {}
    for group, members in groups.items():
        points = [places[name] for name in members]
        centres[group] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    def place_of_net(net):
        driver = drivers.get(net)
        points = [places[driver[0]]] if driver and driver[0] in places else []
        points += [places[name] for name, _ in loads.get(net, []) if name in places]
        return points

    # A tie net loses the pins of the spares used and is routed again, so a group whose tie net
    # reaches above the change's layers would change a held mask.
    wiring = dict(net_entries(split_nets(open(args.layout).read())[1]))

    def layers_of(net):
        entry = wiring.get(net) or wiring.get(net.replace('[', '\\[').replace(']', '\\]'))
        if entry is None:
            return set()
        statements = parse_routing(entry)[1]
        return {layer for layer, *_ in statements} | {via for _, _, via, *_ in statements if via}

    high = {group for group in groups if layers_of(f'spare_{group}_low') - CHANGE_LAYERS}

    used = set()
    assignment, group_of = {}, {}
    outputs = {gate[2] for gate in patch.GATES}
    clusters = []
    for gate in patch.GATES:
        if gate[0] not in clusters:
            clusters.append(gate[0])
    location = {}
    for cluster in clusters:
        gates = [gate for gate in patch.GATES if gate[0] == cluster]
        needed = collections.Counter(gate[1] for gate in gates)
        best = None
        for group, members in groups.items():
            if group in high:
                continue
            free = collections.Counter(master.split('_ASAP7')[0] for name, master in members.items() if name not in used)
            if any(free[master] < count for master, count in needed.items()):
                continue
            cost = 0.0
            for gate in gates:
                for signal in gate[3].values():
                    if signal in outputs:
                        if signal in location:
                            cost += distance(centres[group], location[signal])
                        continue
                    cost += min(min((distance(centres[group], point) for point in place_of_net(net)), default=1e9)
                                for net in candidates[signal])
            for cell_prefix, pin, new_signal, old_signal in patch.REWIRE:
                if any(gate[2] == new_signal for gate in gates):
                    cell = [name for name in cells if register_key(name) == cell_prefix][0]
                    cost += distance(centres[group], places[cell])
            if best is None or cost < best[0]:
                best = (cost, group)
        if best is None:
            fail(f'no spare group has the cells of cluster {cluster}')
        group = best[1]
        for gate in gates:
            master = gate[1]
            choice = sorted(name for name, cell_master in groups[group].items()
                            if name not in used and cell_master.split('_ASAP7')[0] == master)[0]
            used.add(choice)
            assignment[gate[2]] = choice
            group_of[gate[2]] = group
            location[gate[2]] = places[choice]

    # nearest base net for each signal
    chosen = {}
    for signal, nets in candidates.items():
        sinks = [location[gate[2]] for gate in patch.GATES if signal in gate[3].values()]
        if not sinks:
            fail(f'signal {signal} is read by no gate')
        # The whole of a net that gains a pin is routed again, so each pin it has costs a few
        # microns, as a reach does.
        def cost(net):
            points = place_of_net(net)
            return sum(min(distance(sink, point) for point in points) for sink in sinks) + FANOUT_UM * len(points)
        chosen[signal] = min(nets, key=cost)
    for signal, net in rewired.items():
        chosen[signal] = net

    # new nets
    new_nets = {}
    for gate in patch.GATES:
        new_nets[gate[2]] = f'u_csr.{gate[2]}'
        if new_nets[gate[2]] in drivers or any(new_nets[gate[2]] == net for net in loads):
            fail(f'net {new_nets[gate[2]]} exists in the base')
    signal_net = dict(chosen)
    signal_net.update(new_nets)

    # patched netlist, for the check against the resynthesized one
    patched = {name: [master, dict(connections)] for name, (master, connections) in cells.items()}
    changed = set()
    for gate in patch.GATES:
        spare = assignment[gate[2]]
        master, connections = patched[spare]
        for pin, signal in gate[3].items():
            changed.add(connections.get(pin, ''))
            connections[pin] = signal_net[signal]
            changed.add(signal_net[signal])
        output = 'QN' if master.startswith('DFF') else 'Y'
        if connections.get(output):
            fail(f'{spare}/{output} is already connected')
        connections[output] = new_nets[gate[2]]
        changed.add(new_nets[gate[2]])
    for cell_prefix, pin, new_signal, old_signal in patch.REWIRE:
        cell = [name for name in cells if register_key(name) == cell_prefix][0]
        changed.add(patched[cell][1][pin])
        patched[cell][1][pin] = signal_net[new_signal]
    revision_moves = []
    for bit in patch.REVISION_BITS:
        ties = [name for name in cells if name.startswith(f'u_csr.g_revision[{bit}].u_bit.')]
        opposite = f'revision_alt_{bit}'
        if len(ties) != 1 or opposite not in cells:
            fail(f'revision bit {bit}: tie cell or opposite cell missing')
        tie = ties[0]
        tie_pin = 'H' if cells[tie][0].startswith('TIEHI') else 'L'
        opposite_pin = 'H' if cells[opposite][0].startswith('TIEHI') else 'L'
        net = cells[tie][1].get(tie_pin)
        if not net or cells[opposite][1].get(opposite_pin):
            fail(f'revision bit {bit} is not on its tie cell, or its opposite cell is connected')
        del patched[tie][1][tie_pin]
        patched[opposite][1][opposite_pin] = net
        revision_moves.append((bit, tie, tie_pin, opposite, opposite_pin, net))
        changed.add(net)
    changed.discard('')

    # check: next state of every register that the change reaches, against the resynthesized netlist
    new_drivers, new_loads = index(patched)
    check = Simulator(patched, new_drivers, functions, args.seed + 1)
    check.bias = simulator.bias
    synthesized_cells, _ = read_netlist(args.synthesized)
    synthesized_drivers, synthesized_loads = index(synthesized_cells)
    reference = Simulator(synthesized_cells, synthesized_drivers, functions, args.seed + 1)
    reference.state, reference.ports = check.state, check.ports
    for name, register in patch.REGISTERS.items():
        spare = assignment[name]
        check.state.setdefault(register, check.draw())
        original_register = check.register

        def register_of(key, spare=spare, register=register, original=original_register):
            return original(register if key == register_key(spare) else key)
        check.register = register_of
    reached = set()
    frontier = list(changed)
    seen = set()
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in new_loads.get(net, []):
            master, connections = patched[name]
            if master.startswith(SEQUENTIAL):
                if pin == 'D':
                    reached.add(name)
                continue
            output = next((connections[p] for p in OUTPUT_PINS if connections.get(p)), None)
            if output:
                frontier.append(output)
    compared = 0
    assigned = set(assignment.values())
    for name in sorted(reached):
        if SPARE.match(name) and name not in assigned:
            continue
        key = register_key(name)
        for register, alias in patch.REGISTERS.items():
            if name == assignment[register]:
                key = alias
        matches = [cell for cell in synthesized_cells if register_key(cell) == key]
        if len(matches) != 1:
            fail(f'register {key} is in the resynthesized netlist {len(matches)} times')
        ours = check.value(patched[name][1]['D'])
        theirs = reference.value(synthesized_cells[matches[0]][1]['D'])
        if ours != theirs:
            fail(f'the next state of {key} differs from the resynthesized netlist in '
                 f'{bin(ours ^ theirs).count("1")} of {WIDTH} random states')
        compared += 1
    if compared == 0:
        fail('the change reaches no register')

    # outputs
    spare_nets = {}
    with open(args.edits, 'w') as edits:
        edits.write('# Database edits of the metal change, generated by scripts/metal_plan.py. Do not edit.\n')
        edits.write('set block [ord::get_db_block]\n')
        for gate in patch.GATES:
            edits.write(f'odb::dbNet_create $block {{{new_nets[gate[2]]}}}\n')
        for gate in patch.GATES:
            spare = assignment[gate[2]]
            output = 'QN' if cells[spare][0].startswith('DFF') else 'Y'
            for pin, signal in list(gate[3].items()) + [(output, gate[2])]:
                old = cells[spare][1].get(pin, '')
                if old:
                    spare_nets[old] = True
                edits.write(f'metal_connect {{{spare}}} {pin} {{{signal_net[signal]}}}\n')
        for cell_prefix, pin, new_signal, old_signal in patch.REWIRE:
            cell = [name for name in cells if register_key(name) == cell_prefix][0]
            edits.write(f'metal_connect {{{cell}}} {pin} {{{signal_net[new_signal]}}}\n')
        for bit, tie, tie_pin, opposite, opposite_pin, net in revision_moves:
            edits.write(f'metal_disconnect {{{tie}}} {tie_pin}\n')
            edits.write(f'metal_connect {{{opposite}}} {opposite_pin} {{{net}}}\n')
    # A net that only gains pins keeps its wiring and gets a branch to its new pins from the old pin
    # nearest them. Every other changed net is routed again.
    new_pins = collections.defaultdict(set)
    old_pins = collections.defaultdict(set)
    for name, (master, connections) in patched.items():
        for pin, net in connections.items():
            if net in changed:
                new_pins[net].add((name, pin))
    for name, (master, connections) in cells.items():
        for pin, net in connections.items():
            if net in changed:
                old_pins[net].add((name, pin))
    with open(args.changed, 'w') as handle:
        handle.write('# Nets whose pins the metal change moves, generated by scripts/metal_plan.py: net, how it is\n')
        handle.write('# routed (route: again; extend: a branch from the pin named, the old wiring kept), new pins\n')
        for net in sorted(changed):
            added = new_pins[net] - old_pins[net]
            if old_pins[net] and old_pins[net] <= new_pins[net] and net not in ports:
                ends = [places[name] for name, _ in added]
                def reach(pin):
                    return sum(distance(places[pin[0]], end) for end in ends)
                tap = min(sorted(old_pins[net]), key=reach)
                handle.write(f'{net} extend {tap[0]}/{tap[1]} ' + ' '.join(f'{n}/{p}' for n, p in sorted(added)) + '\n')
            else:
                above = layers_of(net) - CHANGE_LAYERS
                if above:
                    fail(f'net {net} is routed again and has wiring on {" ".join(sorted(above))}, '
                         'which the change must not touch')
                handle.write(f'{net} route\n')
    with open(args.plan, 'w') as plan:
        plan.write('# Spares and nets of the metal change, generated by scripts/metal_plan.py. Do not edit.\n')
        plan.write('output\tspare\tmaster\tgroup\tx_um\ty_um\tinputs\n')
        for gate in patch.GATES:
            spare = assignment[gate[2]]
            x, y = places[spare]
            inputs = ' '.join(f'{pin}={signal}:{signal_net[signal]}' for pin, signal in gate[3].items())
            plan.write(f'{gate[2]}\t{spare}\t{cells[spare][0]}\t{group_of[gate[2]]}\t{x:.3f}\t{y:.3f}\t{inputs}\n')
        for cell_prefix, pin, new_signal, old_signal in patch.REWIRE:
            plan.write(f'rewire\t{cell_prefix}/{pin}\t{signal_net[new_signal]}\t(was {rewired[old_signal]})\n')
        for bit, tie, tie_pin, opposite, opposite_pin, net in revision_moves:
            plan.write(f'revision\tbit {bit}\t{net}\tfrom {tie}/{tie_pin} to {opposite}/{opposite_pin}\n')
        plan.write(f'check\t{compared} registers reached by the change have the resynthesized next state '
                   f'over {WIDTH} random states\n')
    print(f'metal plan: {len(patch.GATES)} spares in groups {" ".join(sorted(set(group_of.values())))}, '
          f'{len(changed)} nets changed, {compared} registers checked against the resynthesized netlist')


if __name__ == '__main__':
    main()

#!/usr/bin/env python3
"""Report and checks of a metal-only change: the spares it used, the nets it changed, the wire it
added, the layers it touched, the spares left, and that no cell or other net moved."""

import argparse
import collections
import json
import tomllib
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from metal_hold import TOKEN, net_entries, parse_routing, split_nets  # noqa: E402

SPARE = re.compile(r'spare_(g\d+)_(\w+?)_(\d+)$')
ROUTING_LAYERS = [f'M{index}' for index in range(1, 10)]
CUT_LAYERS = [f'V{index}' for index in range(1, 9)]


def components(text):
    start = text.index('\nCOMPONENTS')
    end = text.index('END COMPONENTS', start)
    cells = {}
    for match in re.finditer(r'^\s*- (\S+) (\S+)(.*?);', text[start:end], re.M | re.S):
        place = re.search(r'\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)', match.group(3))
        cells[match.group(1).replace('\\', '')] = (match.group(2), place.groups() if place else None)
    return cells


def section(text, name):
    match = re.search(rf'\n{name} \d+ ;\n(.*?)\nEND {name}', text, re.S)
    return match.group(1) if match else None


def statement_layers(line):
    """Masks that one routing statement draws on."""
    tokens = TOKEN.findall(line)
    layers = {tokens[0]}
    for token in tokens[1:]:
        via = re.match(r'(?i)via(\d)_?(\d)', token)
        if via:
            low, high = int(via.group(1)), int(via.group(2))
            layers |= {f'M{low}', f'V{low}', f'M{high}'}
    return layers


def statement_length(line, units):
    points = []
    for values in re.findall(r'\(([^()]*)\)', line):
        fields = values.split()
        if len(fields) in (2, 3):
            points.append(fields[:2])
    if len(points) != 2:
        return 0.0
    (x1, y1), (x2, y2) = points
    x2 = x1 if x2 == '*' else x2
    y2 = y1 if y2 == '*' else y2
    return (abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))) / units


def statement_points(line, units):
    found, last = [], (None, None)
    for values in re.findall(r'\(([^()]*)\)', line):
        fields = values.split()
        if len(fields) in (2, 3):
            x = last[0] if fields[0] == '*' else int(fields[0])
            y = last[1] if fields[1] == '*' else int(fields[1])
            last = (x, y)
            found.append((x / units, y / units))
    return found


def routing_lines(entry):
    start = re.search(r'\+ (ROUTED|FIXED)\s+', entry)
    if not start:
        return []
    wiring = entry[start.end():].rstrip().rstrip(';')
    wiring = re.split(r'\s\+ (USE|WEIGHT|SOURCE|PROPERTY|NONDEFAULTRULE)\b', wiring)[0]
    return [' '.join(TOKEN.findall(line)) for line in re.split(r'\n\s*NEW\s+', wiring) if line.strip()]


def pins_of(entry):
    return set(re.findall(r'\( (\S+ \S+) \)', parse_routing(entry)[0]))


def read_plan(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            if line.startswith('#') or line.startswith('output\t'):
                continue
            fields = line.rstrip('\n').split('\t')
            if len(fields) == 7:
                rows.append(fields)
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--base', required=True, help='final DEF of the base')
    parser.add_argument('--changed', required=True, help='final DEF of the change')
    parser.add_argument('--plan', required=True, help='plan of the change (scripts/metal_plan.py)')
    parser.add_argument('--config', required=True, help='sign-off configuration, whose [frozen] layers the change must keep')
    parser.add_argument('--signoff', help='a finished sign-off run, for the frozen check\'s figures')
    parser.add_argument('--level', required=True)
    parser.add_argument('--wiring-out', help='points (um) of every wire and via that the change added or removed')
    parser.add_argument('--output', required=True)
    args = parser.parse_args()

    problems = []
    lines = []
    base_text = Path(args.base).read_text()
    text = Path(args.changed).read_text()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))

    # cells: none added, removed, moved, resized or turned, fill included
    base_cells = components(base_text)
    cells = components(text)
    added = sorted(set(cells) - set(base_cells))
    removed = sorted(set(base_cells) - set(cells))
    resized = sorted(name for name in set(cells) & set(base_cells) if cells[name][0] != base_cells[name][0])
    moved = sorted(name for name in set(cells) & set(base_cells) if cells[name][1] != base_cells[name][1])
    for label, names in (('added', added), ('removed', removed), ('resized', resized), ('moved', moved)):
        if names:
            problems.append(f'{len(names)} cells {label}, first {names[0]}')

    # every section but the nets as it was
    for name in ('DIEAREA', 'ROW', 'TRACKS', 'GCELLGRID'):
        if re.findall(rf'^{name} .*$', base_text, re.M) != re.findall(rf'^{name} .*$', text, re.M):
            problems.append(f'{name} differs from the base')
    for name in ('PINS', 'SPECIALNETS', 'BLOCKAGES', 'VIAS', 'NONDEFAULTRULES'):
        if section(base_text, name) != section(text, name):
            problems.append(f'the {name} section differs from the base')

    # nets
    base_nets = dict(net_entries(split_nets(base_text)[1]))
    nets = dict(net_entries(split_nets(text)[1]))
    new_nets = sorted(set(nets) - set(base_nets))
    lost_nets = sorted(set(base_nets) - set(nets))
    if lost_nets:
        problems.append(f'{len(lost_nets)} nets of the base are gone, first {lost_nets[0]}')
    changed = []
    points = []
    layers_changed = set()
    length_added = length_removed = 0.0
    for name in sorted(nets):
        entry = nets[name]
        old = base_nets.get(name)
        if old == entry:
            continue
        old_lines = collections.Counter(routing_lines(old)) if old else collections.Counter()
        new_lines = collections.Counter(routing_lines(entry))
        gained = new_lines - old_lines
        lost = old_lines - new_lines
        old_pins = pins_of(old) if old else set()
        new_pins = pins_of(entry)
        kind = 'new' if old is None else ('extended' if not lost and old_pins <= new_pins else 'routed again')
        for line in gained.elements():
            layers_changed |= statement_layers(line)
            length_added += statement_length(line, units)
            points.extend(statement_points(line, units))
        for line in lost.elements():
            layers_changed |= statement_layers(line)
            length_removed += statement_length(line, units)
            points.extend(statement_points(line, units))
        changed.append((name, kind, sorted(new_pins - old_pins), sorted(old_pins - new_pins),
                        sum(statement_length(line, units) for line in gained.elements()),
                        sorted(set().union(*[statement_layers(line) for line in list(gained) + list(lost)]) if (gained or lost) else set())))
        if not gained and not lost and old_pins == new_pins:
            problems.append(f'net {name} differs from the base in its text alone')

    order = {layer: index for index, layer in enumerate(
        [layer for pair in zip(ROUTING_LAYERS, CUT_LAYERS + ['']) for layer in pair if layer])}
    layers_changed = sorted(layers_changed, key=lambda layer: order.get(layer, 99))
    untouched = [layer for layer in order if layer not in layers_changed]
    with open(args.config, 'rb') as handle:
        frozen = tomllib.load(handle).get('frozen', {}).get('layers', [])
    if not frozen:
        problems.append(f'{args.config} holds no layer unchanged')
    for layer in frozen:
        if layer in layers_changed:
            problems.append(f'layer {layer} is held unchanged by the sign-off configuration, but the change draws on it')
    for layer in untouched:
        if frozen and layer not in frozen:
            problems.append(f'layer {layer} is untouched but not held by the sign-off configuration')

    # spares used and left
    plan = read_plan(args.plan)
    if not plan:
        problems.append(f'the plan {args.plan} lists no spare')
    used = {}
    for output, spare, master, group, x_um, y_um, inputs in plan:
        if not SPARE.match(spare):
            problems.append(f'{spare} is not a spare cell')
        if spare not in cells:
            problems.append(f'{spare} is not in the layout')
        used[spare] = (output, master, group, x_um, y_um, inputs)
    left = collections.defaultdict(collections.Counter)
    for name, (master, _) in cells.items():
        match = SPARE.match(name)
        if match and match.group(2) != 'tie' and name not in used:
            left[match.group(1)][master.split('_ASAP7')[0]] += 1

    # report
    lines.append(f'# Metal change of {args.level} on its base, generated by make metal-report '
                 '(scripts/metal_report.py). Do not edit.')
    lines.append('')
    lines.append(f'cells added {len(added)}, removed {len(removed)}, resized {len(resized)}, moved {len(moved)} '
                 f'(of {len(base_cells)} in the base, fill included)')
    lines.append(f'nets changed {len(changed)}: {sum(1 for c in changed if c[1] == "new")} new, '
                 f'{sum(1 for c in changed if c[1] == "extended")} extended with a branch, '
                 f'{sum(1 for c in changed if c[1] == "routed again")} routed again; '
                 f'{len(nets) - len(changed)} nets keep their wiring as it was')
    lines.append(f'wire added {length_added:.1f} um, wire removed {length_removed:.1f} um')
    lines.append(f'layers changed: {" ".join(layers_changed) or "none"}')
    lines.append(f'layers untouched: {" ".join(untouched)}')
    lines.append(f'layers held by the sign-off configuration: {" ".join(frozen) or "none given"}')
    lines.append('')
    lines.append('spares used (cell, master, x um, y um, group, function):')
    for spare, (output, master, group, x_um, y_um, inputs) in sorted(used.items(), key=lambda item: item[1][0]):
        lines.append(f'  {spare:24s} {master:22s} {float(x_um):8.3f} {float(y_um):8.3f} {group:5s} '
                     f'{output} = {master.split("x")[0]}({inputs})')
    lines.append('')
    lines.append('nets changed (net, how, pins added, pins removed, wire added um, layers):')
    for name, kind, pins_added, pins_removed, length, net_layers in changed:
        lines.append(f'  {name:32s} {kind:13s} +[{" ".join(p.replace(" ", "/") for p in pins_added)}] '
                     f'-[{" ".join(p.replace(" ", "/") for p in pins_removed)}] {length:.2f} {" ".join(net_layers)}')
    lines.append('')
    lines.append('spares left, by group and master:')
    masters = sorted({master for counter in left.values() for master in counter})
    lines.append('  group  ' + ' '.join(f'{master:>8s}' for master in masters))
    for group in sorted(left):
        lines.append(f'  {group:6s} ' + ' '.join(f'{left[group][master]:8d}' for master in masters))
    lines.append(f'  total  ' + ' '.join(f'{sum(left[g][master] for g in left):8d}' for master in masters))

    if args.signoff:
        report = Path(args.signoff) / 'report.json'
        if not report.is_file():
            problems.append(f'no sign-off report at {report}')
        else:
            data = json.loads(report.read_text())
            frozen_check = find_check(data, 'frozen')
            if frozen_check is None:
                problems.append('the sign-off report has no frozen check')
            else:
                lines.append('')
                lines.append(f'sign-off frozen check ({args.signoff}): {frozen_check.get("status", "?")}')
                for key, value in sorted((frozen_check.get('figures') or {}).items()):
                    lines.append(f'  {key} {value.get("value") if isinstance(value, dict) else value}')
                for item in frozen_check.get('items') or []:
                    lines.append(f'  {item.get("name")}: {item.get("status")}, {item.get("text")}')
                if str(frozen_check.get('status', '')).lower() != 'pass':
                    problems.append(f'the sign-off frozen check is {frozen_check.get("status")}')
                figures = {key: (value.get('value') if isinstance(value, dict) else value)
                           for key, value in (frozen_check.get('figures') or {}).items()}
                explain_frozen_cells(Path(args.signoff) / 'frozen', figures, lines, problems)

    if args.wiring_out:
        Path(args.wiring_out).write_text(f'# Points (um) of the wires and vias that the metal change of {args.level} added '
                                         'or removed, generated by scripts/metal_report.py\n'
                                         + ''.join(f'{x:.3f} {y:.3f}\n' for x, y in sorted(set(points))))
    lines.append('')
    for problem in problems:
        lines.append(f'FAIL {problem}')
    lines.append(f'metal report: {"FAIL" if problems else "PASS"}')
    Path(args.output).write_text('\n'.join(lines) + '\n')
    print('\n'.join(lines[-len(problems) - 1:]))
    sys.exit(1 if problems else 0)


INSTANCE = re.compile(r'^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w\[\]\.$]*)\s*\((.*?)\);', re.M | re.S)
NOT_CELLS = {'module', 'input', 'output', 'inout', 'wire', 'assign'}


def netlist_cells(path):
    cells = {}
    for master, name, body in INSTANCE.findall(path.read_text()):
        if master not in NOT_CELLS:
            cells[name.lstrip('\\')] = (master, bool(body.strip()))
    return cells


# The frozen check writes netlists and cell listings of its start and final layouts. Its
# cells_added and cells_removed are matched here against the cells whose pins all went from
# unconnected to connected, or back, as a revision tie cell and the opposite one beside it do
# when a metal revision moves a bit, with every cell's name, master and place compared too.
def explain_frozen_cells(folder, figures, lines, problems):
    listings = {}
    netlists = {}
    for label in ('start', 'final'):
        listing = folder / f'{label}.txt'
        netlist = folder / f'{label}.v'
        if not listing.is_file() or not netlist.is_file():
            problems.append(f'the frozen check left no {label}.txt or {label}.v in {folder}')
            return
        listings[label] = sorted(line for line in listing.read_text().splitlines() if line.startswith('inst\t'))
        netlists[label] = netlist_cells(netlist)
    if not listings['start'] or not netlists['start']:
        problems.append(f'no cells read from the frozen check\'s start listing or netlist in {folder}')
        return

    lines.append('')
    lines.append(f'cells of the frozen check\'s start and final layouts ({folder}):')
    if listings['start'] == listings['final']:
        lines.append(f'  {len(listings["start"])} cells in each listing, with equal names, masters, places and orientations')
    else:
        changed = sorted(set(listings['start']) ^ set(listings['final']))
        problems.append(f'the frozen check\'s start and final listings differ in {len(changed)} cell lines, first {changed[0]}')
    start, final = netlists['start'], netlists['final']
    if set(start) != set(final) or any(start[name][0] != final[name][0] for name in start):
        problems.append('the frozen check\'s start and final netlists differ in their cells or masters')
    connected = sorted(name for name in final if final[name][1] and not start.get(name, ('', True))[1])
    unconnected = sorted(name for name in start if start[name][1] and not final.get(name, ('', True))[1])
    lines.append(f'  unconnected at the start, connected at the end ({len(connected)}): {" ".join(connected) or "none"}')
    lines.append(f'  connected at the start, unconnected at the end ({len(unconnected)}): {" ".join(unconnected) or "none"}')
    for figure, names in (('cells_added', connected), ('cells_removed', unconnected)):
        if figure not in figures:
            problems.append(f'the frozen check gives no {figure}')
        elif figures[figure] != len(names):
            problems.append(f'the frozen check\'s {figure} is {figures[figure]}, and {len(names)} cells changed their '
                            'connection, so the figure is not explained')
    if figures.get('cells_added') == len(connected) and figures.get('cells_removed') == len(unconnected):
        lines.append(f'  the frozen check\'s cells_added {len(connected)} and cells_removed {len(unconnected)} match '
                     'these cells, which keep their place and master and only gain or lose their wiring')


def find_check(data, name):
    checks = data.get('checks') if isinstance(data, dict) else None
    if isinstance(checks, dict):
        return checks.get(name)
    if isinstance(checks, list):
        for check in checks:
            if isinstance(check, dict) and check.get('name') == name:
                return check
    return None


if __name__ == '__main__':
    main()

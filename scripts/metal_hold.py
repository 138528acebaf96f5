#!/usr/bin/env python3
"""Holds the wiring of unchanged nets while a metal-only change is routed.

scratch: writes a DEF in which every net but the changed ones is a special net whose wires
and vias are special wiring of the same shapes, so that the router keeps them and routes only
the changed nets. A changed net that is routed again has no wires. One that only gains pins keeps
its wiring, held under another name, and the net to route runs from one of its old pins (the tap)
to the new ones.
splice: puts the changed nets' wiring from the routed scratch DEF into the patched DEF, whose
other nets keep their text exactly. An extended net keeps its old wiring and gains the branch.
"""

import argparse
import re
import sys

TOKEN = re.compile(r'\(|\)|[^\s()]+')

# default wire widths of the kit's routing layers (DEF units)
WIDTH = {'M1': 18, 'M2': 18, 'M3': 18, 'M4': 24, 'M5': 24, 'M6': 32, 'M7': 32, 'M8': 40, 'M9': 40}


def fail(message):
    sys.exit(f'FAIL metal hold: {message}')


def split_nets(text):
    start = text.find('\nNETS ')
    end = text.find('\nEND NETS', start)
    if start < 0 or end < 0:
        fail('no NETS section')
    return text[:start + 1], text[start + 1:end + 1], text[end + 1:]


def net_entries(section):
    body = section[section.index('\n') + 1:]
    entries = re.findall(r'^\s*- (\S+)(.*?;)[ \t]*$', body, re.M | re.S)
    declared = int(re.match(r'NETS (\d+)', section).group(1))
    if len(entries) != declared:
        fail(f'NETS declares {declared} nets and {len(entries)} were read')
    return [(name, f'    - {name}{rest}') for name, rest in entries]


def nondefault_widths(text):
    rules = {}
    section = re.search(r'NONDEFAULTRULES \d+ ;(.*?)END NONDEFAULTRULES', text, re.S)
    if section:
        for rule in re.finditer(r'- (\S+)(.*?);', section.group(1), re.S):
            rules[rule.group(1)] = {layer: int(width) for layer, width in
                                    re.findall(r'LAYER (\S+) WIDTH (\d+)', rule.group(2))}
    return rules


def parse_routing(entry):
    """Splits an entry into its connections and options, and its routing statements."""
    start = re.search(r'\+ (ROUTED|FIXED|COVER|NOSHIELD)\b', entry)
    if not start:
        return entry.rstrip().rstrip(';').rstrip(), []
    head = entry[:start.start()].rstrip()
    wiring = entry[start.start():].rstrip().rstrip(';')
    trailing = re.search(r'\s\+ (USE|WEIGHT|SOURCE|PROPERTY|NONDEFAULTRULE)\b', wiring)
    if trailing:
        head += ' ' + wiring[trailing.start():].strip()
        wiring = wiring[:trailing.start()]
    statements = []
    for part in re.split(r'\n\s*NEW\s+|\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\s+', wiring):
        tokens = TOKEN.findall(part)
        if not tokens:
            continue
        layer = tokens[0]
        points, via, rect, taper, last = [], None, None, False, [None, None]
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == '(':
                close = tokens.index(')', index)
                values = tokens[index + 1:close]
                if tokens[index - 1] == 'RECT':
                    rect = tuple(int(value) for value in values)
                else:
                    x = last[0] if values[0] == '*' else int(values[0])
                    y = last[1] if values[1] == '*' else int(values[1])
                    extension = int(values[2]) if len(values) > 2 else None
                    last = [x, y]
                    points.append((x, y, extension))
                index = close + 1
            elif token == 'RECT':
                index += 1
            elif token == 'TAPER':
                taper = True
                index += 1
            elif token in ('MASK', 'VIRTUAL', 'TAPERRULE', 'STYLE', 'SHAPE', '+'):
                fail(f'routing token {token} is not handled: {entry[:100]}')
            else:
                if via is not None:
                    fail(f'two vias in one statement: {entry[:100]}')
                via = token
                index += 1
        statements.append((layer, points, via, rect, taper))
    return head, statements


def special_wiring(head, statements, rules):
    """The statements as special wiring, with explicit widths and the regular wires' extensions."""
    rule = re.search(r'\+ NONDEFAULTRULE (\S+)', head)
    widths = rules[rule.group(1)] if rule else {}
    lines = []
    for layer, points, via, rect, taper in statements:
        if layer not in WIDTH:
            fail(f'layer {layer} has no width here')
        width = WIDTH[layer] if taper or layer not in widths else widths[layer]
        if rect is not None:
            if len(points) != 1 or via is not None:
                fail(f'a patch needs one point and no via: {head[:80]}')
            x, y = points[0][0], points[0][1]
            x1, y1, x2, y2 = x + rect[0], y + rect[1], x + rect[2], y + rect[3]
            # a patch becomes a path of its short side's width, rounded up to a whole unit
            if x2 - x1 >= y2 - y1:
                side = y2 - y1 + (y1 + y2) % 2
                middle = (y1 + y2) // 2
                lines.append(f'{layer} {side} ( {x1} {middle} 0 ) ( {x2} {middle} 0 )')
            else:
                side = x2 - x1 + (x1 + x2) % 2
                middle = (x1 + x2) // 2
                lines.append(f'{layer} {side} ( {middle} {y1} 0 ) ( {middle} {y2} 0 )')
        elif len(points) == 2:
            (x1, y1, extension1), (x2, y2, extension2) = points
            extension1 = width // 2 if extension1 is None else extension1
            extension2 = width // 2 if extension2 is None else extension2
            lines.append(f'{layer} {width} ( {x1} {y1} {extension1} ) ( {x2} {y2} {extension2} )')
            if via is not None:
                lines.append(f'{layer} 0 ( {x2} {y2} ) {via}')
        elif len(points) == 1 and via is not None:
            lines.append(f'{layer} 0 ( {points[0][0]} {points[0][1]} ) {via}')
        else:
            fail(f'routing statement not handled: {layer} {points} {via} {rect}')
    return lines


def special_entry(name, head, lines):
    connections = re.sub(r'\s*\+ NONDEFAULTRULE \S+', '', head)
    if not lines:
        return connections + ' ;'
    body = '\n      + ROUTED ' + '\n      NEW '.join(lines)
    return connections + body + ' ;'


def read_changed(path):
    """Changed nets: name to (mode, tap pin, added pins)."""
    changed = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or line.startswith('#'):
                continue
            if fields[1] == 'route':
                changed[fields[0]] = ('route', None, [])
            elif fields[1] == 'extend' and len(fields) > 3:
                changed[fields[0]] = ('extend', fields[2], fields[3:])
            else:
                fail(f'{path}: line not understood: {line.strip()}')
    if not changed:
        fail(f'{path} names no changed net')
    return changed


def connections(head):
    return [f'{inst}/{pin}'.replace('\\', '') for inst, pin in re.findall(r'\( (\S+) (\S+) \)', head)]


def escaped(name):
    return re.sub(r'([\[\]])', r'\\\1', name)


def with_connections(name, pins, options='+ USE SIGNAL'):
    listed = ' '.join(f'( {escaped(pin.rsplit("/", 1)[0])} {pin.rsplit("/", 1)[1]} )' for pin in pins)
    return f'    - {name} {listed} {options}'


def read_taps(path):
    taps = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields:
                taps[fields[0]] = tuple(int(value) for value in fields[2:6])
    return taps


def touches(statement, box):
    layer, points, via, rect, taper = statement
    if layer not in ('M1', 'M2'):
        return False
    x1, y1, x2, y2 = box
    return any(x1 - 40 <= x <= x2 + 40 and y1 - 40 <= y <= y2 + 40 for x, y, _ in points)


def scratch(args):
    text = open(args.patched).read()
    changed = read_changed(args.changed)
    taps = read_taps(args.taps)
    missing = set(changed)
    before, section, after = split_nets(text)
    rules = nondefault_widths(text)
    kept, special = [], []
    for name, entry in net_entries(section):
        head, statements = parse_routing(entry)
        if name not in changed:
            special.append(special_entry(name, head, special_wiring(head, statements, rules)))
            continue
        missing.discard(name)
        mode, tap, added = changed[name]
        if mode == 'route':
            if statements:
                fail(f'changed net {name} still has wires in the patched DEF')
            kept.append(entry)
            continue
        # The old wiring is held under another name without the tap pin, and the net to route
        # runs from the tap pin to the new ones.
        pins = connections(head)
        if tap not in pins or any(pin not in pins for pin in added):
            fail(f'extended net {name} lacks its tap {tap} or a new pin in the patched DEF')
        old = [pin for pin in pins if pin != tap and pin not in added]
        base_head = with_connections(f'metal_held_{escaped(name)}', old)
        # Wires and vias that reach into the tap pin are left out of the held copy, so that the
        # router finds the pin open. The splice keeps them, and the branch lands on them.
        box = taps.get(name)
        if box is None:
            fail(f'no pin box for the tap of {name}')
        held = [statement for statement in statements if not touches(statement, box)]
        special.append(special_entry(f'metal_held_{name}', base_head, special_wiring(head, held, rules)))
        kept.append(with_connections(name, [tap] + added) + ' ;')
    if missing:
        fail(f'changed nets missing from the patched DEF: {" ".join(sorted(missing))}')
    match = re.search(r'\nSPECIALNETS (\d+) ;\n(.*?)\nEND SPECIALNETS', before, re.S)
    if not match:
        fail('no SPECIALNETS section')
    count = int(match.group(1)) + len(special)
    supplies = match.group(2)
    before = (before[:match.start()] + f'\nSPECIALNETS {count} ;\n' + supplies + '\n'
              + '\n'.join(special) + '\nEND SPECIALNETS' + before[match.end():])
    nets = f'NETS {len(kept)} ;\n' + '\n'.join(kept) + '\n'
    with open(args.output, 'w') as handle:
        handle.write(before + nets + after)
    print(f'metal hold: {len(special)} nets held as special wiring, {len(kept)} left to route')


def routing_lines(entry):
    """The routing statements of an entry as they are written, each starting with its layer."""
    start = re.search(r'\+ ROUTED\s+', entry)
    if not start:
        return []
    wiring = entry[start.end():].rstrip().rstrip(';').rstrip()
    return [line.strip() for line in re.split(r'\n\s*NEW\s+', wiring) if line.strip()]


def normal(line):
    return ' '.join(TOKEN.findall(line))


def segment(line):
    """layer, fixed coordinate, axis, low, high of a plain two-point wire, or None"""
    match = re.fullmatch(r'(M\d) \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)', normal(line))
    if not match:
        return None
    layer, x1, y1, x2, y2 = match.groups()
    x1, y1 = int(x1), int(y1)
    x2 = x1 if x2 == '*' else int(x2)
    y2 = y1 if y2 == '*' else int(y2)
    if y1 == y2:
        return layer, y1, 'x', min(x1, x2), max(x1, x2)
    if x1 == x2:
        return layer, x1, 'y', min(y1, y2), max(y1, y2)
    return None


def uncovered(line, old_lines):
    """The parts of a branch wire that no old wire of the net on its track already covers. Two
    wires of one net that overlap on a track count as an overlap marker."""
    wire = segment(line)
    if wire is None:
        return [line]
    layer, fixed, axis, low, high = wire
    parts = [(low, high)]
    for other in old_lines:
        taken = segment(other)
        if taken is None or taken[:3] != (layer, fixed, axis):
            continue
        parts = [piece for start, end in parts for piece in
                 ([(start, end)] if taken[4] <= start or taken[3] >= end else
                  [(start, taken[3])] * (taken[3] > start) + [(taken[4], end)] * (taken[4] < end))]
    if parts == [(low, high)]:
        return [line]
    written = []
    for start, end in parts:
        if axis == 'x':
            written.append(f'{layer} ( {start} {fixed} ) ( {end} * )')
        else:
            written.append(f'{layer} ( {fixed} {start} ) ( * {end} )')
    return written


def splice(args):
    patched = open(args.patched).read()
    routed = open(args.routed).read()
    changed = read_changed(args.changed)
    routed_entries = dict(net_entries(split_nets(routed)[1]))
    before, section, after = split_nets(patched)
    entries = net_entries(section)
    replaced = 0
    for position, (name, entry) in enumerate(entries):
        if name not in changed:
            continue
        if name not in routed_entries:
            fail(f'changed net {name} is missing from the routed DEF')
        branch = routing_lines(routed_entries[name])
        if not branch:
            fail(f'changed net {name} has no wires after routing')
        if changed[name][0] == 'route':
            entries[position] = (name, routed_entries[name])
        else:
            # A via or wire of the branch that the old wiring already has would be a second cut
            # on the same spot, so it is left out.
            old_lines = routing_lines(entry)
            old = {normal(line) for line in old_lines}
            branch = [line for line in branch if normal(line) not in old]
            branch = [part for line in branch for part in uncovered(line, old_lines)]
            body = entry.rstrip().rstrip(';').rstrip()
            entries[position] = (name, body + ''.join(f'\n      NEW {line}' for line in branch) + ' ;')
        replaced += 1
    if replaced != len(changed):
        fail(f'{replaced} of {len(changed)} changed nets found in the patched DEF')
    nets = section[:section.index('\n') + 1] + '\n'.join(entry for _, entry in entries) + '\n'
    with open(args.output, 'w') as handle:
        handle.write(before + nets + after)
    print(f'metal hold: {replaced} changed nets spliced, {len(entries) - replaced} kept as they were')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest='command', required=True)
    first = commands.add_parser('scratch')
    first.add_argument('--patched', required=True)
    first.add_argument('--changed', required=True)
    first.add_argument('--taps', required=True, help='tap pin boxes, from the edit stage')
    first.add_argument('--output', required=True)
    second = commands.add_parser('splice')
    second.add_argument('--patched', required=True)
    second.add_argument('--routed', required=True)
    second.add_argument('--changed', required=True)
    second.add_argument('--output', required=True)
    args = parser.parse_args()
    scratch(args) if args.command == 'scratch' else splice(args)


if __name__ == '__main__':
    main()

#!/usr/bin/env python3
"""Holds the placed layout and the flow settings to the floorplan and scan targets."""

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

# targets from the specification, sections "Size and floorplan" and "Test"
ASPECT_RATIO = 1.25
ASPECT_TOLERANCE = 0.005
# The compact derivative (specification, Compact derivative) starts fuller in its fixed, smaller outline.
LEVEL_TARGETS = {
    "lenana_txf": {"start_utilization": 0.46, "die_area": None},
    "lenana_txf_1g25": {"start_utilization": 0.46, "die_area": None},
    "lenana_txf_compact": {"start_utilization": 0.565, "die_area": (22872.0, 22873.0)},
    "lenana_txf_regfile": {"start_utilization": 0.46, "die_area": None},
}
UTILIZATION_TOLERANCE = 0.01
KEEPOUT_WIDTH = 1.0 / 6.0
KEEPOUT_HEIGHT = 0.25
KEEPOUT_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6"}
MACRO_CHANNEL = 6.0
SCAN_CHAINS = 16
SCAN_BALANCE = 0.05
TOP_SIGNAL_LAYER = 7
SUPPLY_PIN_LAYERS = {"M8", "M9"}

# Pins count as on an edge within this distance of it (um).
EDGE_TOLERANCE = 0.5

SETTINGS = ["design", "results_dir", "lef_files", "aspect_ratio", "start_utilization",
            "keepout_width_fraction", "keepout_height_fraction", "macro_channel",
            "macro_facing_reach", "signal_layers", "clock_layers", "scan_chain_list",
            "scan_chain_count", "scan_balance"]


class ParseError(Exception):
    pass


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, problems, summary):
        if problems:
            self.failures += 1
            print(f"FAIL {name}: {summary}")
            for problem in problems[:10]:
                print(f"     {problem}")
            if len(problems) > 10:
                print(f"     and {len(problems) - 10} more")
        else:
            print(f"PASS {name}: {summary}")


# settings

def read_settings(path):
    script = f"source {{{path}}}\n"
    for name in SETTINGS:
        script += f"foreach value [set {name}] {{ puts \"{name}\\t$value\" }}\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise ParseError(f"{path}: {result.stderr.strip()}")
    settings = defaultdict(list)
    for line in result.stdout.splitlines():
        name, value = line.split("\t", 1)
        settings[name].append(value)
    missing = [name for name in SETTINGS if name not in settings]
    if missing:
        raise ParseError(f"{path}: no value for {', '.join(missing)}")
    return settings


def setting(settings, name, kind=str):
    values = settings[name]
    if len(values) != 1:
        raise ParseError(f"setting {name} is not a single value: {values}")
    try:
        return kind(values[0])
    except ValueError:
        raise ParseError(f"setting {name} is not a {kind.__name__}: {values[0]}")


# LEF

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.signal_pins = []


def read_lef(paths):
    masters = {}
    sites = {}
    layer_widths = {}
    via_layers = {}
    for path in paths:
        with open(path) as lef:
            lines = [line.split("#", 1)[0].split() for line in lef]
        master = None
        pin = None
        pin_use = ""
        layer = None
        block = None
        for words in lines:
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                master = Master(words[1])
                masters[master.name] = master
            elif key == "SITE" and master is None and len(words) == 2:
                block = ("SITE", words[1])
            elif key == "LAYER" and master is None and block is None and len(words) == 2:
                block = ("LAYER", words[1])
            elif key == "VIA" and master is None and len(words) >= 2:
                block = ("VIA", words[1])
                via_layers[words[1]] = set()
            elif key == "END" and len(words) == 2:
                if master is not None and words[1] == master.name:
                    master = None
                elif pin is not None and words[1] == pin:
                    pin = None
                elif block is not None and words[1] == block[1]:
                    block = None
            elif master is not None:
                if key == "CLASS":
                    master.kind = " ".join(words[1:]).rstrip(" ;")
                elif key == "SIZE":
                    master.width = float(words[1])
                    master.height = float(words[3])
                elif key == "PIN":
                    pin = words[1]
                    pin_use = ""
                elif key == "USE" and pin is not None:
                    pin_use = words[1]
                elif key == "LAYER" and pin is not None:
                    layer = words[1]
                elif key == "RECT" and pin is not None and pin_use not in ("POWER", "GROUND"):
                    master.signal_pins.append((layer,) + tuple(float(w) for w in words[1:5]))
            elif block is not None:
                if block[0] == "SITE" and key == "SIZE":
                    sites[block[1]] = (float(words[1]), float(words[3]))
                elif block[0] == "LAYER" and key == "WIDTH":
                    layer_widths[block[1]] = float(words[1])
                elif block[0] == "VIA" and key == "LAYER":
                    via_layers[block[1]].add(words[1])
    return masters, sites, layer_widths, via_layers


# DEF

def tokens_of(path):
    with open(path) as def_file:
        text = def_file.read()
    text = re.sub(r"#[^\n]*", "", text)
    return text.split()


def unescape(name):
    return name.replace("\\", "")


class Layout:
    def __init__(self):
        self.dbu = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.shapes = []
        self.vias = {}


ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def read_point(tokens, i, last):
    if tokens[i] != "(":
        raise ParseError(f"expected '(' at token {i}, found {tokens[i]}")
    end = tokens.index(")", i)
    values = tokens[i + 1:end]
    point = []
    for axis, value in enumerate(values[:2]):
        point.append(last[axis] if value == "*" else int(value))
    if len(point) != 2:
        raise ParseError(f"bad point at token {i}")
    return tuple(point), end + 1


def read_def(path, via_layers):
    tokens = tokens_of(path)
    if tokens[-2:] != ["END", "DESIGN"]:
        raise ParseError(f"{path}: does not end with END DESIGN")
    layout = Layout()
    i = 0
    section = None
    while i < len(tokens):
        word = tokens[i]
        if section is None:
            if word == "UNITS":
                layout.dbu = int(tokens[i + 3])
                i += 5
            elif word == "DIEAREA":
                first, i = read_point(tokens, i + 1, (0, 0))
                second, i = read_point(tokens, i, first)
                if tokens[i] != ";":
                    raise ParseError("only a rectangular die is supported")
                layout.die = first + second
                i += 1
            elif word == "ROW":
                end = tokens.index(";", i)
                row = tokens[i:end]
                count_x, count_y = int(row[7]), int(row[9])
                step_x = int(row[11]) if len(row) > 11 else 0
                layout.rows.append((row[2], int(row[3]), int(row[4]), count_x, count_y, step_x))
                i = end + 1
            elif word in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "VIAS"):
                section = word
                i = tokens.index(";", i) + 1
            elif word == "END" and i + 1 < len(tokens) and tokens[i + 1] == "DESIGN":
                break
            else:
                i = tokens.index(";", i) + 1
        elif word == "END":
            if tokens[i + 1] != section:
                raise ParseError(f"END {tokens[i + 1]} inside {section}")
            section = None
            i += 2
        elif word == "-":
            end = tokens.index(";", i)
            statement = tokens[i + 1:end]
            if section == "COMPONENTS":
                read_component(layout, statement)
            elif section == "PINS":
                read_pin(layout, statement)
            elif section == "BLOCKAGES":
                read_blockage(layout, statement)
            elif section == "VIAS":
                read_via(layout, statement)
            elif section in ("SPECIALNETS", "NETS"):
                read_net(layout, statement, section == "SPECIALNETS", via_layers)
            i = end + 1
        else:
            raise ParseError(f"{path}: unexpected '{word}' in {section}")
    if layout.dbu is None or layout.die is None:
        raise ParseError(f"{path}: no UNITS or DIEAREA")
    return layout


def read_component(layout, statement):
    name, master = unescape(statement[0]), statement[1]
    place = None
    for k, word in enumerate(statement):
        if word in ("PLACED", "FIXED", "COVER"):
            point, after = read_point(statement, k + 1, (0, 0))
            place = (point, statement[after])
    layout.components[name] = (master, place)


def transform(rect, orient, at):
    x1, y1, x2, y2 = rect
    corners = []
    for x, y in ((x1, y1), (x2, y2)):
        corners.append({"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
                        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient])
    xs = [c[0] + at[0] for c in corners]
    ys = [c[1] + at[1] for c in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def placed_box(master, place, dbu):
    (x, y), orient = place
    x, y = x / dbu, y / dbu
    if orient in ("E", "W", "FE", "FW"):
        return (x, y, x + master.height, y + master.width)
    return (x, y, x + master.width, y + master.height)


def read_pin(layout, statement):
    name = unescape(statement[0])
    shapes = []
    placed = []
    use = "SIGNAL"
    k = 0
    while k < len(statement):
        word = statement[k]
        if word == "USE":
            use = statement[k + 1]
        elif word == "LAYER":
            layer = statement[k + 1]
            k += 2
            while statement[k] != "(":
                k += 2
            first, k = read_point(statement, k, (0, 0))
            second, k = read_point(statement, k, first)
            shapes.append((layer, first + second))
            continue
        elif word in ("PLACED", "FIXED", "COVER"):
            point, k = read_point(statement, k + 1, (0, 0))
            orient = statement[k]
            placed.extend((layer, transform(rect, orient, point)) for layer, rect in shapes)
            shapes = []
        k += 1
    layout.pins[name] = (use, placed)


def read_blockage(layout, statement):
    kind = statement[0]
    layer = statement[1] if kind == "LAYER" else "PLACEMENT"
    k = statement.index("RECT") + 1
    first, k = read_point(statement, k, (0, 0))
    second, k = read_point(statement, k, first)
    layout.blockages.append((layer, first + second))


def read_via(layout, statement):
    name = statement[0]
    layers = set()
    for k, word in enumerate(statement):
        if word == "LAYERS":
            layers.update(statement[k + 1:k + 4])
        elif word == "RECT":
            layers.add(statement[k + 1])
    layout.vias[name] = layers


def read_net(layout, statement, special, via_layers):
    k = 1
    while k < len(statement) and statement[k] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
        k += 1
    while k < len(statement):
        word = statement[k]
        if word == "+" and statement[k + 1] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"):
            k = skip_attribute(statement, k + 1)
            continue
        if word == "+":
            k += 1
            continue
        if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW", "SHIELD"):
            k += 1
            if word == "SHIELD":
                k += 1
            layer = statement[k]
            k += 1
            width = None
            if special:
                width = int(statement[k])
                k += 1
            k = read_path(layout, statement, k, layer, width, via_layers)
            continue
        raise ParseError(f"net {statement[0]}: unexpected '{word}'")


def skip_attribute(statement, k):
    # other net attributes (USE, SOURCE, WEIGHT, PROPERTY and so on) end at the next '+'
    k += 1
    while k < len(statement) and statement[k] != "+":
        k += 1
    return k


def read_path(layout, statement, k, layer, width, via_layers):
    last = None
    while k < len(statement):
        word = statement[k]
        if word == "+" and statement[k + 1] in ("SHAPE", "STYLE", "MASK"):
            k += 3
        elif word in ("MASK", "STYLE", "TAPERRULE"):
            k += 2
        elif word in ("TAPER", "VIRTUAL"):
            k += 1
        elif word == "(":
            point, k = read_point(statement, k, last or (0, 0))
            if last is not None and point != last:
                layout.shapes.append(("wire", layer, width, last + point))
            last = point
        elif word == "RECT" and last is not None:
            offsets = [int(v) for v in statement[k + 2:k + 6]]
            rect = (last[0] + offsets[0], last[1] + offsets[1], last[0] + offsets[2], last[1] + offsets[3])
            layout.shapes.append(("rect", layer, 0, rect))
            k += 7
        elif word in ("NEW", "+", "ROUTED", "FIXED", "COVER"):
            return k
        else:
            if last is None:
                raise ParseError(f"via {word} before any point")
            layers = layout.vias.get(word) or via_layers.get(word)
            if not layers:
                raise ParseError(f"unknown via {word}")
            layout.shapes.append(("via", ",".join(sorted(layers)), 0, last + last))
            k += 1
            if k < len(statement) and statement[k] == "DO":
                k += 7
    return k


# geometry

# Boxes in um carry rounding errors far below a database unit.
EPSILON = 1e-6


def overlaps(a, b):
    return (a[0] < b[2] - EPSILON and b[0] < a[2] - EPSILON
            and a[1] < b[3] - EPSILON and b[1] < a[3] - EPSILON)


def contains(outer, inner):
    return (outer[0] <= inner[0] + EPSILON and outer[1] <= inner[1] + EPSILON
            and inner[2] <= outer[2] + EPSILON and inner[3] <= outer[3] + EPSILON)


def widened(shape, layer_widths, dbu):
    """Box of a path segment: special wires end at their points, regular ones half a width on."""
    kind, layer, width, rect = shape
    if kind != "wire":
        return rect
    special = width is not None
    if not special:
        width = round(layer_widths.get(layer, 0.0) * dbu)
    half = width // 2
    along = 0 if special else half
    x1, x2 = sorted((rect[0], rect[2]))
    y1, y2 = sorted((rect[1], rect[3]))
    if y1 == y2:
        return (x1 - along, y1 - half, x2 + along, y2 + half)
    return (x1 - half, y1 - along, x2 + half, y2 + along)


def pin_edge(master):
    """Side of the master (R0) that holds its signal pins."""
    if not master.signal_pins:
        return None
    xs = [(p[1] + p[3]) / 2 for p in master.signal_pins]
    ys = [(p[2] + p[4]) / 2 for p in master.signal_pins]
    distances = {"west": max(xs), "east": master.width - min(xs),
                 "south": max(ys), "north": master.height - min(ys)}
    return min(distances, key=distances.get)


DIRECTIONS = {"west": (-1, 0), "east": (1, 0), "south": (0, -1), "north": (0, 1)}


def turned(side, orient):
    x, y = DIRECTIONS[side]
    x, y = {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient]
    return next(name for name, vector in DIRECTIONS.items() if vector == (x, y))


def strip_in_front(box, side, depth):
    x1, y1, x2, y2 = box
    return {"west": (x1 - depth, y1, x1, y2), "east": (x2, y1, x2 + depth, y2),
            "south": (x1, y1 - depth, x2, y1), "north": (x1, y2, x2, y2 + depth)}[side]


def training_order(name):
    """South half first: by name, else by the first index in it."""
    if "south" in name:
        return 0
    if "north" in name:
        return 1
    match = re.search(r"\d+", name)
    return int(match.group(0)) if match else 2


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise ParseError(f"not a metal layer: {name}")
    return int(match.group(1))


def bank_index(name):
    match = re.search(r"bank\D*(\d+)", name)
    return int(match.group(1)) if match else None


# checks

def check_settings(report, settings, targets):
    problems = []
    expected = {"aspect_ratio": ASPECT_RATIO, "start_utilization": targets["start_utilization"],
                "keepout_width_fraction": KEEPOUT_WIDTH, "keepout_height_fraction": KEEPOUT_HEIGHT,
                "scan_chain_count": SCAN_CHAINS}
    for name, value in expected.items():
        if abs(setting(settings, name, float) - value) > 1e-6:
            problems.append(f"{name} is {setting(settings, name)}, not {value:g}")
    if setting(settings, "macro_channel", float) < MACRO_CHANNEL:
        problems.append(f"macro_channel is under {MACRO_CHANNEL:g} um")
    if setting(settings, "macro_facing_reach", float) < setting(settings, "macro_channel", float):
        problems.append("macro_facing_reach is shorter than the channel")
    if setting(settings, "scan_balance", float) > SCAN_BALANCE:
        problems.append(f"scan_balance is over {SCAN_BALANCE:g}")
    for name in ("signal_layers", "clock_layers"):
        low, high = setting(settings, name).split("-")
        if layer_number(high) > TOP_SIGNAL_LAYER:
            problems.append(f"{name} reach {high}")
    report.check("settings", problems, "targets, channel, scan and routing layers as specified")


def die_box(layout):
    return tuple(v / layout.dbu for v in layout.die)


def keepout_box(layout):
    x1, y1, x2, y2 = die_box(layout)
    width, height = x2 - x1, y2 - y1
    return (x2 - width * KEEPOUT_WIDTH, y2 - height * KEEPOUT_HEIGHT, x2, y2)


def row_boxes(layout, sites):
    boxes = []
    for site, x, y, count_x, count_y, step_x in layout.rows:
        width, height = sites[site]
        boxes.append((x / layout.dbu, y / layout.dbu,
                      x / layout.dbu + count_x * max(step_x / layout.dbu, width), y / layout.dbu + count_y * height))
    return boxes


def check_outline(report, layout, targets):
    x1, y1, x2, y2 = die_box(layout)
    ratio = (y2 - y1) / (x2 - x1)
    area = (x2 - x1) * (y2 - y1)
    problems = [] if abs(ratio - ASPECT_RATIO) <= ASPECT_TOLERANCE else [f"height over width is {ratio:.4f}"]
    if targets["die_area"] is not None and not targets["die_area"][0] <= area <= targets["die_area"][1]:
        problems.append(f"die area {area:.1f} um2 is outside {targets['die_area'][0]:g} to {targets['die_area'][1]:g} um2")
    report.check("outline", problems, f"die {x2 - x1:.3f} x {y2 - y1:.3f} um, {area:.1f} um2, ratio {ratio:.4f}")


def scan_twin_area(master, masters):
    match = re.fullmatch(r"DFF([HL])QNx(\d+)(_.*)", master.name)
    if match:
        twin = masters.get(f"SDF{match.group(1)}x{match.group(2)}{match.group(3)}")
        if twin:
            return twin.width * twin.height
    return master.width * master.height


def check_utilization(report, layout, masters, sites, targets):
    core = core_box(layout, sites)
    keepout = keepout_box(layout)
    cut = (max(core[0], keepout[0]), max(core[1], keepout[1]), min(core[2], keepout[2]), min(core[3], keepout[3]))
    keepout_area = max(0.0, cut[2] - cut[0]) * max(0.0, cut[3] - cut[1])
    cell_area = 0.0
    macro_area = 0.0
    for name, (master_name, place) in layout.components.items():
        master = masters.get(master_name)
        if master is None:
            raise ParseError(f"no LEF for {master_name}")
        if master.kind.startswith("BLOCK"):
            macro_area += master.width * master.height
        elif master.kind in ("CORE WELLTAP", "CORE SPACER") or master.kind.startswith("CORE ENDCAP"):
            continue
        else:
            cell_area += scan_twin_area(master, masters)
    free = (core[2] - core[0]) * (core[3] - core[1]) - keepout_area
    utilization = (cell_area + macro_area) / free
    problems = []
    target = targets["start_utilization"]
    if abs(utilization - target) > UTILIZATION_TOLERANCE:
        problems.append(f"{100 * utilization:.2f}% is not within {100 * UTILIZATION_TOLERANCE:g} point of "
                        f"{100 * target:g}%")
    report.check("utilization", problems,
                 f"({cell_area:.1f} cells + {macro_area:.1f} macros) / ({free:.1f} core less keep-out) "
                 f"= {100 * utilization:.2f}%")


def check_keepout(report, layout, masters, sites, layer_widths):
    keepout = keepout_box(layout)
    dbu = layout.dbu
    keepout_dbu = tuple(round(v * dbu) for v in keepout)
    problems = []
    for box in row_boxes(layout, sites):
        if overlaps(box, keepout):
            problems.append(f"row at y {box[1]:.3f} reaches x {box[2]:.3f}")
    for name, (master_name, place) in layout.components.items():
        if place is not None and overlaps(placed_box(masters[master_name], place, dbu), keepout):
            kind = "macro" if masters[master_name].kind.startswith("BLOCK") else "cell"
            problems.append(f"{kind} {name} ({master_name})")
    shapes = 0
    for shape in layout.shapes:
        layers = set(shape[1].split(","))
        metals = {layer for layer in layers if layer.startswith("M")}
        if metals & KEEPOUT_LAYERS and overlaps(widened(shape, layer_widths, dbu), keepout_dbu):
            shapes += 1
            if shapes <= 5:
                problems.append(f"{shape[0]} on {shape[1]} at {shape[3]}")
    for name, (use, placed) in layout.pins.items():
        for layer, rect in placed:
            if layer in KEEPOUT_LAYERS and overlaps(rect, keepout_dbu):
                problems.append(f"pin {name} on {layer}")
    # A blockage may fall short of the exact keep-out by the rounding to database units.
    inner = (keepout_dbu[0] + 1, keepout_dbu[1] + 1, keepout_dbu[2] - 1, keepout_dbu[3] - 1)
    covered = {layer for layer, rect in layout.blockages if contains(rect, inner)}
    for layer in sorted(KEEPOUT_LAYERS | {"PLACEMENT"}):
        if layer not in covered:
            problems.append(f"no {layer.lower()} blockage over the keep-out")
    report.check("keep-out", problems,
                 f"{keepout[0]:.3f} {keepout[1]:.3f} {keepout[2]:.3f} {keepout[3]:.3f} free of rows, cells, "
                 f"{', '.join(sorted(KEEPOUT_LAYERS))} and blocked ({shapes} shapes inside)")


def pin_centre(layout, name):
    use, placed = layout.pins.get(name, (None, []))
    if not placed:
        return None
    layer, rect = placed[0]
    return ((rect[0] + rect[2]) / 2 / layout.dbu, (rect[1] + rect[3]) / 2 / layout.dbu, layer, rect)


def edge_of(layout, centre):
    x1, y1, x2, y2 = die_box(layout)
    x, y = centre[0], centre[1]
    distances = {"west": x - x1, "east": x2 - x, "south": y - y1, "north": y2 - y}
    side = min(distances, key=distances.get)
    return side if distances[side] <= EDGE_TOLERANCE else "inside"


def check_pins(report, layout):
    problems = []
    centres = {}
    for name, (use, placed) in layout.pins.items():
        if use in ("POWER", "GROUND"):
            continue
        centre = pin_centre(layout, name)
        if centre is None:
            problems.append(f"{name} is not placed")
            continue
        centres[name] = centre
        if layer_number(centre[2]) > TOP_SIGNAL_LAYER:
            problems.append(f"{name} on {centre[2]}")

    def expect_side(names, side):
        for name in names:
            if name not in centres:
                problems.append(f"{name} missing")
            elif edge_of(layout, centres[name]) != side:
                problems.append(f"{name} on the {edge_of(layout, centres[name])} edge, not the {side}")

    def expect_rising(names, what):
        ys = [centres[name][1] for name in names if name in centres]
        if len(ys) == len(names) and any(b <= a for a, b in zip(ys, ys[1:])):
            problems.append(f"{what} not in bit order from south to north")

    fec = [f"fec_data[{bit}]" for bit in range(512)]
    expect_side(fec + ["fec_valid", "fec_ready"], "west")
    expect_rising(fec, "fec_data")

    keepout = keepout_box(layout)
    lane_spans = []
    for lane in range(4):
        ordered = [f"lane_data[{128 * lane + bit}]" for bit in range(128)]
        ordered += [f"lane_ctl[{4 * lane + bit}]" for bit in range(4)] + [f"lane_valid[{lane}]"]
        clock = f"lane_fclk[{lane}]"
        expect_side(ordered + [clock], "east")
        expect_rising(ordered, f"lane {lane}")
        if any(name not in centres for name in ordered + [clock]):
            continue
        ys = [centres[name][1] for name in ordered]
        tops = [centres[name][3][3] / layout.dbu for name in ordered + [clock]]
        if max(tops) > keepout[1]:
            problems.append(f"lane {lane} reaches {max(tops):.3f}, into the keep-out from {keepout[1]:.3f}")
        below = sum(1 for y in ys if y < centres[clock][1])
        if abs(below - len(ordered) / 2) > 1:
            problems.append(f"{clock} has {below} of its lane's {len(ordered)} pins below it")
        lane_spans.append((lane, min(ys), max(ys)))
    for (lane, low, high), (_, next_low, _) in zip(lane_spans, lane_spans[1:]):
        if high >= next_low:
            problems.append(f"lane {lane} overlaps lane {lane + 1}")

    south = [name for name in centres
             if re.match(r"(axi_|scan_in|scan_out|scan_en|test_mode|core_clk|cfg_clk|core_rst_n|cfg_rst_n)", name)]
    expect_side(south, "south")
    for name in ("core_clk", "cfg_clk", "core_rst_n", "cfg_rst_n", "test_mode", "scan_en"):
        if name not in south:
            problems.append(f"{name} missing")
    for name, (use, placed) in layout.pins.items():
        if use in ("POWER", "GROUND"):
            layers = {layer for layer, rect in placed}
            if not layers or not layers <= SUPPLY_PIN_LAYERS:
                problems.append(f"supply pin {name} on {', '.join(sorted(layers)) or 'nothing'}")
    report.check("pins", problems,
                 f"{len(centres)} signal pins: FEC west from bit 0 south, lanes east below the keep-out "
                 f"from lane 0 south, the rest south")


def check_training_macros(problems, macros, rows_box, row_height):
    """One macro per training half, facing east at the centre of its edge."""
    training = sorted((name for name, (m, o, b) in macros.items() if m.name == "fakeram7_64x256"),
                      key=training_order)
    centre_x = (rows_box[0] + rows_box[2]) / 2
    for name, side in zip(training, ("south", "north")):
        master, orient, box = macros[name]
        facing = turned(pin_edge(master), orient)
        if facing != "east":
            problems.append(f"{name} faces {facing}, not east")
        if ((box[1] - rows_box[1]) if side == "south" else (rows_box[3] - box[3])) >= row_height:
            problems.append(f"{name} is not on the {side} edge")
        if abs((box[0] + box[2]) / 2 - centre_x) > 1.0:
            problems.append(f"{name} is not at the centre of the {side} edge")
    if len(training) != 2:
        problems.append(f"expected 2 training memories, found {len(training)}")


def check_training_banks(problems, macros, names, rows_box, row_height):
    """Four banks per training half: two back-to-back pairs, one above the other, banks 0 and 1 on
    the edge, each half centred on its edge."""
    centre_x = (rows_box[0] + rows_box[2]) / 2
    for side in ("south", "north"):
        half = sorted((bank_index(name), name) for name in names if side in name)
        if [index for index, name in half] != [0, 1, 2, 3]:
            problems.append(f"expected banks 0 to 3 in the {side} training half, found {len(half)}")
            continue
        boxes = [macros[name][2] for index, name in half]
        for index, name in half:
            wanted = "west" if index % 2 == 0 else "east"
            facing = turned(pin_edge(macros[name][0]), macros[name][1])
            if facing != wanted:
                problems.append(f"{name} faces {facing}, not {wanted}")
        for pair in range(2):
            even, odd = boxes[2 * pair], boxes[2 * pair + 1]
            if abs(even[2] - odd[0]) > 1e-3 or abs(even[1] - odd[1]) > 1e-3:
                problems.append(f"{side} training banks {2 * pair} and {2 * pair + 1} are not back to back")
        inner = boxes[2][1] >= boxes[0][3] if side == "south" else boxes[2][3] <= boxes[0][1]
        if not inner or abs(boxes[2][0] - boxes[0][0]) > 1e-3:
            problems.append(f"{side} training banks 2 and 3 do not stand inward of banks 0 and 1")
        edge = (boxes[0][1] - rows_box[1]) if side == "south" else (rows_box[3] - boxes[0][3])
        if edge >= row_height:
            problems.append(f"{side} training banks 0 and 1 are not on the {side} edge")
        if abs((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2 - centre_x) > 1.0:
            problems.append(f"the {side} training half is not at the centre of its edge")


def check_macros(report, layout, masters, sites, settings):
    dbu = layout.dbu
    keepout = keepout_box(layout)
    channel = setting(settings, "macro_channel", float)
    reach = setting(settings, "macro_facing_reach", float)
    macros = {}
    problems = []
    for name, (master_name, place) in layout.components.items():
        master = masters[master_name]
        if not master.kind.startswith("BLOCK"):
            continue
        if place is None:
            problems.append(f"{name} is not placed")
            continue
        macros[name] = (master, place[1], placed_box(master, place, dbu))
    rows_box = core_box(layout, sites)
    notes = []
    for name, (master, orient, box) in sorted(macros.items()):
        side = pin_edge(master)
        if side is None:
            raise ParseError(f"{master.name} has no signal pins in its LEF")
        facing = turned(side, orient)
        if not contains(rows_box, box):
            problems.append(f"{name} leaves the core")
        for other, (_, _, other_box) in macros.items():
            if other < name and overlaps(box, other_box):
                problems.append(f"{name} overlaps {other}")
        front = strip_in_front(box, facing, channel)
        for other, (_, _, other_box) in macros.items():
            if other != name and overlaps(front, other_box):
                problems.append(f"{name} has {other} within {channel:g} um of its pins")
        if overlaps(front, keepout) or not contains(rows_box, front):
            problems.append(f"{name} has no {channel:g} um channel in front of its pins ({facing})")
        ahead = strip_in_front(box, facing, reach)
        if not contains(rows_box, ahead):
            problems.append(f"{name} faces the die edge ({facing}) within {reach:g} um")
        if overlaps(ahead, keepout):
            problems.append(f"{name} faces the keep-out within {reach:g} um")
        notes.append((name, master.name, orient, facing, box))

    banks = [(bank_index(name), name) for name, (m, o, b) in macros.items()
             if m.name == "fakeregfile_64x64" and "gearbox" in name]
    if len(banks) != 8 or any(index is None for index, name in banks):
        problems.append(f"expected 8 gearbox banks with an index, found {len(banks)}")
    else:
        banks.sort()
        for index, name in banks:
            wanted = "west" if index % 2 == 0 else "east"
            if turned(pin_edge(macros[name][0]), macros[name][1]) != wanted:
                problems.append(f"bank {index} faces {turned(pin_edge(macros[name][0]), macros[name][1])}, not {wanted}")
        for pair in range(4):
            even = macros[banks[2 * pair][1]][2]
            odd = macros[banks[2 * pair + 1][1]][2]
            if abs(even[2] - odd[0]) > 1e-3 or abs(even[1] - odd[1]) > 1e-3:
                problems.append(f"banks {2 * pair} and {2 * pair + 1} are not back to back")
            if pair and even[1] <= macros[banks[2 * pair - 2][1]][2][3]:
                problems.append(f"pair {pair} is not north of pair {pair - 1}")
    # On an edge means that no row fits between the macro and the core boundary.
    row_height = min(height for width, height in sites.values())
    training_banks = [name for name, (m, o, b) in macros.items() if m.name == "fakeregfile_64x64" and "training" in name]
    if training_banks:
        check_training_banks(problems, macros, training_banks, rows_box, row_height)
    else:
        check_training_macros(problems, macros, rows_box, row_height)
    report.check("macros", problems,
                 f"{len(macros)} macros, orientations and channels of {channel:g} um, "
                 f"no pin edge facing the die edge or keep-out within {reach:g} um")
    for name, master_name, orient, facing, box in notes:
        print(f"     {master_name:18} {orient:2} pins {facing:5} {box[0]:8.3f} {box[1]:8.3f}  {name}")


def core_box(layout, sites):
    rows = row_boxes(layout, sites)
    if not rows:
        raise ParseError("the layout has no rows")
    return (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))


def check_scan(report, layout, path):
    if not os.path.exists(path):
        report.check("scan chains", [f"no chain list {path}"], "16 chains")
        return
    chains = defaultdict(list)
    with open(path) as chain_list:
        header = chain_list.readline().rstrip("\n").split("\t")
        if header[:5] != ["chain", "position", "instance", "cell", "domain"]:
            raise ParseError(f"{path}: header {header}")
        for number, line in enumerate(chain_list, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header) or not fields[0].isdigit():
                raise ParseError(f"{path}:{number}: expected {len(header)} fields")
            # lockup latches between clock domains ride along and do not count
            if fields[4] != "lockup":
                chains[int(fields[0])].append(unescape(fields[2]))
    problems = []
    if sorted(chains) != list(range(SCAN_CHAINS)):
        problems.append(f"chains {sorted(chains)}, not 0 to {SCAN_CHAINS - 1}")
    listed = set()
    for chain, members in chains.items():
        for name in members:
            if name in listed:
                problems.append(f"{name} is in two chains")
            listed.add(name)
            master = layout.components.get(name, (None,))[0]
            if master is None:
                problems.append(f"{name} of chain {chain} is not in the layout")
            elif not master.startswith("SDF"):
                problems.append(f"{name} of chain {chain} is a {master}, not a scan flop")
    left_out = [name for name, (master, place) in layout.components.items()
                if master.startswith("SDF") and name not in listed]
    if left_out:
        problems.append(f"{len(left_out)} scan flops are in no chain, such as {left_out[0]}")
    lengths = [len(members) for members in chains.values()]
    if not lengths:
        problems.append("the chain list is empty")
    elif (max(lengths) - min(lengths)) / max(lengths) > SCAN_BALANCE:
        spread = (max(lengths) - min(lengths)) / max(lengths)
        problems.append(f"lengths {min(lengths)} to {max(lengths)} differ by {100 * spread:.1f}%")
    report.check("scan chains", problems,
                 f"{len(chains)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops")


def check_routing(report, layout, layer_widths):
    problems = []
    for kind, layers, width, rect in layout.shapes:
        if kind == "wire" and width is None and layer_number(layers) > TOP_SIGNAL_LAYER:
            problems.append(f"signal wire on {layers}")
    report.check("routing layers", problems, f"no signal wire above M{TOP_SIGNAL_LAYER}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--floorplan", help="floorplan DEF, for the starting utilization")
    parser.add_argument("--placed", help="placed DEF")
    parser.add_argument("--chains", help="scan chain list of the stitch script")
    parser.add_argument("--level", default=os.environ.get("LEVEL", "lenana_txf"),
                        help="level whose targets apply (default: LEVEL, else lenana_txf)")
    args = parser.parse_args()
    report = Report()
    try:
        settings = read_settings(args.settings)
        design = setting(settings, "design")
        results = setting(settings, "results_dir")
        floorplan_def = args.floorplan or os.path.join(results, "floorplan", design + ".def")
        placed_def = args.placed or os.path.join(results, "place", design + ".def")
        chain_list = args.chains or setting(settings, "scan_chain_list")
        masters, sites, layer_widths, via_layers = read_lef(settings["lef_files"])
        if args.level not in LEVEL_TARGETS:
            raise ParseError(f"no targets for level {args.level}")
        targets = LEVEL_TARGETS[args.level]
        print(f"level {args.level}")
        check_settings(report, settings, targets)
        floorplan = read_def(floorplan_def, via_layers)
        check_utilization(report, floorplan, masters, sites, targets)
        placed = read_def(placed_def, via_layers)
        check_outline(report, placed, targets)
        check_keepout(report, placed, masters, sites, layer_widths)
        check_pins(report, placed)
        check_macros(report, placed, masters, sites, settings)
        check_scan(report, placed, chain_list)
        check_routing(report, placed, layer_widths)
    except (ParseError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"ERROR {type(error).__name__}: {error}")
        return 2
    print(f"{report.failures} failed" if report.failures else "all passed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())

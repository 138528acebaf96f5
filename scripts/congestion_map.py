#!/usr/bin/env python3
"""Draw a gcell congestion map from a placed DEF and the router's route guides."""

import argparse
import collections
import os
import re
import struct
import sys
import zlib

import numpy as np

SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
MACRO_LAYERS = {"M1", "M2", "M3", "M4"}
RAMP = [(0.0, (16, 24, 96)), (0.5, (0, 170, 60)), (0.75, (250, 220, 0)), (1.0, (220, 0, 0))]
GLYPHS = {"0": "111101101101111", "1": "010110010010111", "5": "111100111001111",
          "7": "111001010010010", "%": "101001010100101"}
NUMBER = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)"

HELP = """Demand is one track per net, layer and gcell covered by the net's guides on M2..M7.
Capacity is the DEF track count across the preferred direction, removed over macros on
M1..M4 and under the DEF routing blockages. Power straps, follow rails and cell pins are
ignored, so capacity comes out higher than in the router's own report."""


def fail(message):
    sys.exit(f"ERROR: {message}")


def read_text(path):
    try:
        with open(path, encoding="latin-1") as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def read_lefs(paths):
    directions, sizes = {}, {}
    for path in paths:
        layer = macro = None
        for line in read_text(path).splitlines():
            words = line.split("#")[0].split()
            if len(words) < 2:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
            elif words[0] == "MACRO" and len(words) == 2:
                macro = words[1]
            elif words[0] == "END":
                layer, macro = (None if words[1] == name else name for name in (layer, macro))
            elif words[0] == "DIRECTION" and layer and not macro and words[1] in ("HORIZONTAL", "VERTICAL"):
                directions[layer] = words[1][0]
            elif words[0] == "SIZE" and macro and macro not in sizes:
                sizes[macro] = (float(words[1]), float(words[3]))
    return directions, sizes


def section(text, name):
    match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}", text, re.M | re.S)
    return match.group(1).split(";") if match else []


def read_def(path, sizes):
    text = read_text(path)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(rf"DIEAREA\s*{NUMBER}\s*{NUMBER}", text)
    if not units or not die:
        fail(f"{path} has no UNITS or DIEAREA")
    units = int(units.group(1))

    tracks = collections.defaultdict(list)
    pattern = r"^\s*TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)[^;]*?LAYER\s+([^;]+);"
    for axis, start, count, step, layers in re.findall(pattern, text, re.M):
        for layer in layers.split():
            tracks[layer, axis].append(int(start) + int(step) * np.arange(int(count)))

    macros = []
    for statement in section(text, "COMPONENTS"):
        match = re.match(rf"\s*-\s+\S+\s+(fake\S*).*?\+\s*(?:PLACED|FIXED|COVER)\s*{NUMBER}\s*(\w+)", statement, re.S)
        if not match:
            continue
        if match.group(1) not in sizes:
            fail(f"no LEF size for macro {match.group(1)}")
        width, height = (round(size * units) for size in sizes[match.group(1)])
        if match.group(4) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(match.group(2)), int(match.group(3))
        macros.append((x, y, x + width, y + height))

    blockages = collections.defaultdict(list)
    for statement in section(text, "BLOCKAGES"):
        layer = re.match(r"\s*-\s+LAYER\s+(\S+)", statement)
        for rect in re.findall(rf"RECT\s*{NUMBER}\s*{NUMBER}", statement) if layer else []:
            blockages[layer.group(1)].append(tuple(int(value) for value in rect))
    return units, tuple(int(value) for value in die.groups()), tracks, macros, blockages


def read_guides(path):
    rows, sides, nets, state = [], collections.Counter(), 0, "name"
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if state == "name" and len(words) == 1 and words[0] not in "()":
            nets, state = nets + 1, "open"
        elif state == "open" and words == ["("]:
            state = "body"
        elif state == "body" and words == [")"]:
            state = "name"
        elif state == "body" and len(words) == 5 and all(word.lstrip("-").isdigit() for word in words[:4]):
            x0, y0, x1, y1 = (int(word) for word in words[:4])
            sides.update((x1 - x0, y1 - y0))
            if words[4] in SIGNAL_LAYERS:
                rows.append((nets, SIGNAL_LAYERS.index(words[4]), x0, y0, x1, y1))
        else:
            fail(f"{path}:{number}: cannot parse guide line '{line.strip()}'")
    if state != "name":
        fail(f"{path} ends inside a net")
    if not rows:
        fail(f"{path} has no guides on {SIGNAL_LAYERS[0]}..{SIGNAL_LAYERS[-1]}")
    return np.array(rows, dtype=np.int64), sides


def coverage(rects, xs, ys):
    cover = np.zeros((len(ys) - 1, len(xs) - 1))
    for x0, y0, x1, y1 in rects:
        overlap_x = np.clip(np.minimum(x1, xs[1:]) - np.maximum(x0, xs[:-1]), 0, None)
        overlap_y = np.clip(np.minimum(y1, ys[1:]) - np.maximum(y0, ys[:-1]), 0, None)
        cover += np.outer(overlap_y, overlap_x)
    return np.minimum(cover / np.outer(np.diff(ys), np.diff(xs)), 1.0)


def draw_text(pixels, text, x, y):
    for place, glyph in enumerate(text):
        bits = np.array([bit == "1" for bit in GLYPHS[glyph]]).reshape(5, 3)
        pixels[y:y + 10, x + 8 * place:x + 8 * place + 6][np.kron(bits, np.ones((2, 2), bool))] = 230


def write_png(path, pixels, texts):
    height, width, _ = pixels.shape
    raw = np.concatenate([np.zeros((height, 1), np.uint8), pixels.reshape(height, -1)], axis=1)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    body = [chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))]
    body += [chunk(b"tEXt", key.encode() + b"\0" + value.encode("latin-1", "replace")) for key, value in texts]
    body += [chunk(b"IDAT", zlib.compress(raw.tobytes(), 9)), chunk(b"IEND", b"")]
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + b"".join(body))


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog=HELP,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", metavar="DEF", required=True, help="placed DEF")
    parser.add_argument("--guide", required=True, help="route guides from the router's write_guides")
    parser.add_argument("--lef", action="append", required=True, help="tech and macro LEF (repeatable)")
    parser.add_argument("--output", required=True, help="PNG to write")
    parser.add_argument("--title", default="", help="title stored in the PNG tEXt chunk")
    parser.add_argument("--gcell", type=float, help="gcell size in um (default taken from the guides)")
    parser.add_argument("--height", type=int, default=600, help="image height in pixels")
    args = parser.parse_args()

    # inputs
    directions, sizes = read_lefs(args.lef)
    units, die, tracks, macros, blockages = read_def(args.def_file, sizes)
    guides, sides = read_guides(args.guide)
    gcell = round(args.gcell * units) if args.gcell else sides.most_common(1)[0][0]
    if gcell <= 0:
        fail(f"gcell size {gcell} is not positive")

    # gcell grid, with the remainder folded into the last row and column as the router does
    columns, rows = (max(1, (die[axis + 2] - die[axis]) // gcell) for axis in (0, 1))
    xs = np.append(die[0] + gcell * np.arange(columns), die[2])
    ys = np.append(die[1] + gcell * np.arange(rows), die[3])

    # capacity
    capacity = np.zeros((len(SIGNAL_LAYERS), rows, columns))
    macro_cover = coverage(macros, xs, ys)
    for index, layer in enumerate(SIGNAL_LAYERS):
        if layer not in directions:
            fail(f"no DIRECTION for {layer} in the LEF files")
        across = "Y" if directions[layer] == "H" else "X"
        if not tracks.get((layer, across)):
            fail(f"{args.def_file} has no TRACKS {across} for {layer}")
        positions = np.unique(np.concatenate(tracks[layer, across]))
        counts = np.histogram(positions, ys if across == "Y" else xs)[0]
        capacity[index] = counts[:, None] if across == "Y" else counts[None, :]
        if layer in MACRO_LAYERS:
            capacity[index] *= 1 - macro_cover
        if blockages.get(layer):
            capacity[index] *= 1 - coverage(blockages[layer], xs, ys)

    # demand, counting each net once per layer and gcell
    guide_net, guide_layer = guides[:, 0], guides[:, 1]
    col0 = np.clip((guides[:, 2] - die[0]) // gcell, 0, columns - 1)
    col1 = np.clip((guides[:, 4] - die[0] - 1) // gcell, col0, columns - 1)
    row0 = np.clip((guides[:, 3] - die[1]) // gcell, 0, rows - 1)
    row1 = np.clip((guides[:, 5] - die[1] - 1) // gcell, row0, rows - 1)
    span = col1 - col0 + 1
    counts = span * (row1 - row0 + 1)
    owner = np.repeat(np.arange(len(guides)), counts)
    offset = np.arange(counts.sum()) - np.repeat(np.cumsum(counts) - counts, counts)
    cell = (row0[owner] + offset // span[owner]) * columns + col0[owner] + offset % span[owner]
    keys = np.unique((guide_net[owner] * len(SIGNAL_LAYERS) + guide_layer[owner]) * (rows * columns) + cell)
    layer_cell = keys % (len(SIGNAL_LAYERS) * rows * columns)
    demand = np.bincount(layer_cell, minlength=capacity.size).reshape(capacity.shape).astype(float)

    # usage per direction
    usage = {}
    for direction in "HV":
        chosen = [directions[layer] == direction for layer in SIGNAL_LAYERS]
        used, available = demand[chosen].sum(axis=0), capacity[chosen].sum(axis=0)
        # A gcell with demand but no tracks at all is marked infinitely over.
        ratio = np.where(used > 0, np.inf, 0.0)
        np.divide(used, available, out=ratio, where=available > 0)
        usage[direction] = (ratio, available > 0)
    congestion = np.maximum(usage["H"][0], usage["V"][0])

    # summary
    print(f"gcell {gcell / units:.3f} um, grid {columns} x {rows} = {columns * rows} gcells")
    for direction, (ratio, valid) in usage.items():
        p99 = np.percentile(ratio[valid], 99, method="nearest")
        print(f"{direction} usage: max {ratio.max():.0%}, 99th percentile {p99:.0%}")
    print(f"gcells over 100%: {np.count_nonzero(congestion > 1.0)}, over 90%: {np.count_nonzero(congestion > 0.9)}")
    # The router counts demand on gcell edges (k - 1 for a guide over k gcells), so print that too.
    crossings = np.bincount(guide_layer, weights=np.maximum(span, row1 - row0 + 1) - 1, minlength=len(SIGNAL_LAYERS))
    print("layer  demand  capacity  usage  edge demand")
    for index, name in enumerate(SIGNAL_LAYERS):
        used, available = demand[index].sum(), capacity[index].sum()
        print(f"{name} {directions[name]} {used:8.0f} {available:9.0f} {used / max(available, 1):6.1%} {crossings[index]:9.0f}")
    print("worst gcells (x0 y0 x1 y1 um):")
    for flat in np.argsort(congestion, axis=None)[::-1][:5]:
        row, col = divmod(int(flat), columns)
        box = " ".join(f"{value / units:8.2f}" for value in (xs[col], ys[row], xs[col + 1], ys[row + 1]))
        print(f"  {box}  H {usage['H'][0][row, col]:.0%}  V {usage['V'][0][row, col]:.0%}")

    # map pixels
    height = args.height
    scale = height / (die[3] - die[1])
    width = max(1, round((die[2] - die[0]) * scale))
    pixel_col = np.clip((np.arange(width) + 0.5) / scale // gcell, 0, columns - 1).astype(int)
    pixel_row = np.clip((die[3] - die[1] - (np.arange(height) + 0.5) / scale) // gcell, 0, rows - 1).astype(int)
    stops, colours = zip(*RAMP)
    palette = np.array([np.interp(np.linspace(0, 1, 256), stops, channel) for channel in zip(*colours)], np.uint8).T
    pixels = np.full((height, width + 80, 3), 40, np.uint8)
    pixels[:, :width] = palette[(np.clip(congestion, 0, 1) * 255).astype(int)[pixel_row][:, pixel_col]]

    # macro and keep-out outlines
    keepout = {rect for layer in SIGNAL_LAYERS for rect in blockages.get(layer, [])}
    outlines = [(rect, 255) for rect in macros] + [(rect, 150) for rect in keepout]
    for (x0, y0, x1, y1), grey in outlines:
        left, right = (min(width - 1, int((x - die[0]) * scale)) for x in (x0, x1))
        top, bottom = (min(height - 1, int((die[3] - y) * scale)) for y in (y1, y0))
        pixels[top:bottom + 1, [left, right]] = grey
        pixels[[top, bottom], left:right + 1] = grey

    # legend bar from 0% at the bottom to 100% at the top
    bar_top, bar_bottom = height // 4, height * 3 // 4
    levels = np.linspace(255, 0, bar_bottom - bar_top + 1).astype(int)
    pixels[bar_top:bar_bottom + 1, width + 10:width + 26] = palette[levels][:, None]
    for level in (0.0, 0.5, 0.75, 1.0):
        row = bar_bottom - round(level * (bar_bottom - bar_top))
        pixels[row, width + 26:width + 30] = 230
        draw_text(pixels, f"{level:.0%}", width + 33, row - 5)

    comment = (f"Generated by scripts/congestion_map.py from {os.path.basename(args.def_file)} "
               f"and {os.path.basename(args.guide)}")
    texts = [("Comment", comment)] + ([("Title", args.title)] if args.title else [])
    write_png(args.output, pixels, texts)
    print(f"wrote {args.output} ({width + 80} x {height} px)")


if __name__ == "__main__":
    main()

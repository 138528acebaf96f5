#!/usr/bin/env python3
"""Tally which of the die's DRC windows a series of sign-off DRC draws has covered.

Each draw is the out folder of one sign-off run whose drc check passed (the whole
run's folder, or one of `--only drc --seed N`). Its drc folder holds the window clips
that the deck ran on (windowN.gds). Each clip is placed on the die's grid of windows
(ceil(width / 10 um) by ceil(height / 10 um), each window a grid pitch wide): a clip
reaches about 0.6 um past its window, and it goes to the window whose clip box holds
whole the most of its via layers' extents (more vias decide a tie). Wires and cells
are left out, since a clip keeps them whole where they cross its edge. A clip with no
via layer inside any window's box, or that fits two windows alike, fails the tally.

The report gives, for each draw in the order given, the windows it drew, how many
were new and the union so far; then the map of windows never drawn and the logic
cells they hold, counted from the final DEF by each cell's origin (taps, fill,
decaps, the spare cells with their tie cells, and macros are not logic).

This is our own count of the draws' coverage, not a figure of the sign-off command.
"""

import argparse
import json
import math
import re
import sys
from pathlib import Path

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
NOT_LOGIC = re.compile(r"^spare_g")
WINDOW = 10.0
# A clip reaches about 0.6 um past its window; a layer is held whole within 0.15 um more.
MARGIN = 0.75
# ASAP7 via layers V1 to V8, as the platform's KLayout technology maps them (21/0 to 85/0).
# A clip keeps the vias that meet its window, which stay inside its box, while wires and
# cells may reach far past it.
VIA_LAYERS = {21, 25, 35, 45, 55, 65, 75, 85}


def fail(text):
    print(f"FAIL drc windows: {text}")
    sys.exit(1)


def read_def(path):
    if not path.is_file():
        fail(f"no DEF at {path}")
    text = path.read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    components = re.search(r"COMPONENTS \d+ ;(.*?)END COMPONENTS", text, re.S)
    if not (units and die and components):
        fail(f"{path} has no units, die area or components")
    dbu = int(units.group(1))
    x1, y1, x2, y2 = (int(value) / dbu for value in die.groups())
    cells = []
    for name, master, rest in re.findall(r"^\s*- (\S+) (\S+)(.*?);", components.group(1), re.M | re.S):
        place = re.search(r"\( (-?\d+) (-?\d+) \) (\S+)", rest)
        if not place:
            fail(f"{name} is not placed")
        cells.append((name, master, int(place.group(1)) / dbu, int(place.group(2)) / dbu))
    return (x1, y1, x2, y2), cells


def verdict_passed(folder):
    report = folder / "report.json"
    if not report.is_file():
        fail(f"{folder} has no report.json")
    try:
        data = json.loads(report.read_text())
    except json.JSONDecodeError as error:
        fail(f"{report} is not JSON: {error}")
    checks = data.get("checks")
    if checks is None:
        fail(f"{report} has no checks")
    found = None
    for check in checks if isinstance(checks, list) else [dict(value, name=key) for key, value in checks.items()]:
        if check.get("name") == "drc" or check.get("check") == "drc" or check.get("id") == "drc":
            found = check
    if found is None:
        fail(f"{report} has no drc check")
    status = str(found.get("status", found.get("result", found.get("verdict", "")))).upper()
    if status != "PASS":
        fail(f"{report}: drc is {status or 'without a status'}")


def window_of(path, die, pitch, grid, layout_module):
    """The grid window whose clip box holds the most via layers of the clip whole."""
    layout = layout_module.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    top = tops[0]
    boxes = []
    for index in layout.layer_indexes():
        if layout.get_info(index).layer not in VIA_LAYERS:
            continue
        region = layout_module.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        if box.width() > 2 * pitch[0] or box.height() > 2 * pitch[1]:
            continue
        boxes.append((box.left - die[0], box.bottom - die[1], box.right - die[0], box.top - die[1], region.count()))
    if not boxes:
        fail(f"{path} has no via layer")
    scores = []
    for col in range(grid[0]):
        for row in range(grid[1]):
            x1, y1 = col * pitch[0] - MARGIN, row * pitch[1] - MARGIN
            x2, y2 = (col + 1) * pitch[0] + MARGIN, (row + 1) * pitch[1] + MARGIN
            inside = [b for b in boxes if b[0] >= x1 and b[1] >= y1 and b[2] <= x2 and b[3] <= y2]
            if inside:
                scores.append((len(inside), sum(b[4] for b in inside), (col, row)))
    if not scores:
        fail(f"{path}: no window's clip box holds a layer of the clip")
    scores.sort(reverse=True)
    if len(scores) > 1 and scores[0][:2] == scores[1][:2]:
        fail(f"{path} fits windows {scores[0][2]} and {scores[1][2]} alike")
    return scores[0][2]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the layout")
    parser.add_argument("--draw", action="append", required=True, metavar="LABEL=FOLDER",
                        help="a sign-off run's out folder, in the order drawn")
    parser.add_argument("--output", required=True)
    parser.add_argument("--source", default="scripts/drc_windows.py")
    parser.add_argument("--changed", help="points (um) of a metal change's wiring, whose windows are tallied apart")
    args = parser.parse_args()

    die, cells = read_def(Path(args.def_path))
    width, height = die[2] - die[0], die[3] - die[1]
    cols, rows = math.ceil(width / WINDOW - 1e-9), math.ceil(height / WINDOW - 1e-9)
    pitch = (width / cols, height / rows)

    lines = [f"# Generated by {args.source} from {Path(args.def_path).name} and {len(args.draw)} DRC draws.",
             "# Our own count of the windows the draws covered, not a figure of the sign-off command.",
             f"die {width:.3f} x {height:.3f} um, {cols} x {rows} = {cols * rows} windows, "
             f"pitch {pitch[0]:.3f} x {pitch[1]:.3f} um", ""]
    union = set()
    increments = []
    layout_module = None
    lines.append(f"{'draw':10} {'windows':>7} {'new':>4} {'union':>5}")
    for item in args.draw:
        label, _, folder = item.partition("=")
        if not folder:
            fail(f"--draw {item} is not LABEL=FOLDER")
        folder = Path(folder)
        verdict_passed(folder)
        if layout_module is None:
            try:
                import klayout.db as layout_module
            except ImportError:
                fail("the klayout Python module is missing")
        clips = sorted((folder / "drc").glob("window*.gds"), key=lambda p: int(re.sub(r"\D", "", p.stem) or -1))
        if not clips:
            fail(f"{folder}/drc holds no window clips")
        drawn = {window_of(clip, die, pitch, (cols, rows), layout_module) for clip in clips}
        if len(drawn) != len(clips):
            fail(f"{folder}: {len(clips)} clips fall on {len(drawn)} windows")
        new = drawn - union
        union |= drawn
        increments.append(len(new))
        lines.append(f"{label:10} {len(drawn):7} {len(new):4} {len(union):5}")

    per_window = {}
    logic = 0
    for name, master, x, y in cells:
        if PHYSICAL.match(master) or NOT_LOGIC.match(name) or master.startswith("fake"):
            continue
        logic += 1
        key = (min(cols - 1, int((x - die[0]) // pitch[0])), min(rows - 1, int((y - die[1]) // pitch[1])))
        per_window[key] = per_window.get(key, 0) + 1
    never = sorted(((c, r) for c in range(cols) for r in range(rows) if (c, r) not in union), key=lambda w: (w[1], w[0]))
    held = sum(per_window.get(w, 0) for w in never)
    last = increments[-3:]
    settled = len(increments) >= 3 and all(n == 0 for n in last)
    lines += ["",
              f"draws {len(increments)}, windows drawn at least once {len(union)} of {cols * rows}, "
              f"new in the last three draws {', '.join(map(str, last))}, "
              + ("three draws in a row added no window" if settled else "still growing"),
              f"never drawn {len(never)} windows holding {held} of {logic} logic cells "
              f"({100.0 * held / logic if logic else 0:.1f}%)", "",
              "map (# drawn, . never drawn; row 0 is the south edge, column 0 the west edge)"]
    for row in reversed(range(rows)):
        lines.append(f"{row:3} " + "".join("#" if (c, row) in union else "." for c in range(cols)))
    lines += ["", "never drawn (column, row): logic cells",
              " ".join(f"({c},{r}):{per_window.get((c, r), 0)}" for c, r in never)]
    if args.changed:
        path = Path(args.changed)
        if not path.is_file():
            fail(f"no list of changed wiring at {path}")
        changed = set()
        for text in path.read_text().splitlines():
            if text.startswith("#") or not text.strip():
                continue
            x, y = (float(value) for value in text.split())
            changed.add((min(cols - 1, max(0, int((x - die[0]) // pitch[0]))),
                         min(rows - 1, max(0, int((y - die[1]) // pitch[1])))))
        if not changed:
            fail(f"{path} lists no point")
        missed = sorted(changed - union, key=lambda w: (w[1], w[0]))
        lines += ["", f"windows holding changed wiring {len(changed)}, drawn {len(changed) - len(missed)}, "
                  f"changed windows never drawn: {len(missed)}",
                  "changed windows (column, row): " + " ".join(
                      f"({c},{r}){'' if (c, r) in union else ' never drawn'}" for c, r in
                      sorted(changed, key=lambda w: (w[1], w[0])))]
    Path(args.output).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[4:4 + len(increments) + 4]))
    if args.changed:
        print("\n".join(lines[-2:]))


if __name__ == "__main__":
    main()

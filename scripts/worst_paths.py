#!/usr/bin/env python3
"""Lists the five worst setup and hold paths of each mode at its worst corner, from the sign-off timing reports."""

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

SHOWN = 5

# The timer prints ns to four places, so a report's slack is good to 0.1 ps.
TOLERANCE_PS = 0.1
CHECKS = {"setup": "max", "hold": "min"}

# report lines
HEADER = re.compile(r"^(Startpoint|Endpoint): (\S+)(?: \((.+)\))?$")
NOTE = re.compile(r"^\s+\((.+)\)$")
GROUP = re.compile(r"^Path Group: (.+)$")
TYPE = re.compile(r"^Path Type: (\S+)$")
COLUMNS = re.compile(r"^Fanout\s.*Description$")
RULE = re.compile(r"^-+$")
ROW = re.compile(r"^\s*((?:-?\d+(?:\.\d+)?\s+)+)(\S.*)$")
PIN = re.compile(r"^[\^v] (\S+) \((\S+)\)$")
SLACK = re.compile(r"^slack \((MET|VIOLATED)\)$")
BORROW = re.compile(r"^[A-Za-z][\w ]*?\s+-?\d+\.\d+$")
FIGURE = re.compile(r"^(setup|hold)_slack_(\w+)_([^_]+)_ns$")


def read_paths(path, path_type):
    """Returns the paths of one report and the problems found in it."""
    paths = []
    problems = []
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or RULE.match(line):
            continue

        header = HEADER.match(line)
        if header and header.group(1) == "Startpoint":
            current = {"line": number, "start": header.group(2), "pins": [], "arrival": None,
                       "slack": None, "borrow": False}
            paths.append(current)
            continue
        if current is None:
            problems.append(f"{path.name} line {number}: text before the first path: {line.strip()}")
            continue

        row = ROW.match(line)
        if header:
            current["end"] = header.group(2)
        elif NOTE.match(line) or COLUMNS.match(line):
            pass
        elif GROUP.match(line):
            current["group"] = GROUP.match(line).group(1)
        elif TYPE.match(line):
            current["type"] = TYPE.match(line).group(1)
        elif line == "Time Borrowing Information":
            current["borrow"] = True
        elif current["borrow"] and BORROW.match(line):
            pass
        elif row:
            time = float(row.group(1).split()[-1])
            text = row.group(2).strip()
            pin = PIN.match(text)
            if text == "data arrival time":
                if current["arrival"] is None:
                    current["arrival"] = time
            elif SLACK.match(text):
                if current["slack"] is not None:
                    problems.append(f"{path.name} line {number}: second slack line in one path")
                current["slack"] = time
            elif pin and current["arrival"] is None:
                current["pins"].append((pin.group(1), pin.group(2)))
        else:
            problems.append(f"{path.name} line {number}: unparsed line: {line.strip()}")

    for index, found in enumerate(paths, 1):
        label = f"{path.name} path {index} (line {found['line']}, from {found['start']})"
        missing = [field for field in ("end", "group", "type", "arrival", "slack") if found.get(field) is None]
        if found["slack"] is None:
            problems.append(f"{label}: no slack line")
        elif missing:
            problems.append(f"{label}: no {', '.join(missing)}")
        elif found["type"] != path_type:
            problems.append(f"{label}: path type {found['type']}, {path_type} expected")
        else:
            problem = trace(found)
            if problem:
                problems.append(f"{label}: {problem}")
    if not paths:
        problems.append(f"{path.name}: no parsable path")
    return paths, problems


def owner(pin, cell):
    return pin if cell in ("in", "out") else pin.rsplit("/", 1)[0]


def trace(found):
    """Sets the start and end pins and the cell count of a path, or returns what is wrong."""
    pins = found["pins"]
    starts = [i for i, (pin, cell) in enumerate(pins) if owner(pin, cell) == found["start"]]
    if not starts:
        return f"startpoint {found['start']} not in the path"
    if owner(*pins[-1]) != found["end"]:
        return f"last pin {pins[-1][0]} is not on endpoint {found['end']}"

    # The launch clock tree, or the reference pin's clock tree of an input delay, comes first. The data
    # path starts at the last pin on the startpoint.
    first = starts[-1]
    inside = {owner(pin, cell) for pin, cell in pins[first + 1:-1]}
    found["cells"] = len(inside - {found["start"], found["end"]})
    found["from"] = pins[first][0]
    found["to"] = pins[-1][0]
    return None


def expected_modes(config):
    modes = []
    files = [Path(config)]
    while files:
        data = tomllib.loads(files.pop(0).read_text())
        modes += [mode["name"] for mode in data.get("mode", [])]
        include = data.get("include", [])
        files += [Path(name) for name in ([include] if isinstance(include, str) else include)]
    return modes


def ps(value_ns):
    return f"{value_ns * 1000:.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="sign-off output folder with report.json and timing/")
    parser.add_argument("--level", required=True, help="level name, as report.json names it")
    parser.add_argument("--config", help="sign-off configuration whose modes must all be reported")
    parser.add_argument("--out", required=True, help="report to write")
    args = parser.parse_args()

    signoff = Path(args.signoff)
    lines = ["# Worst setup and hold paths, generated by make worst-paths (scripts/worst_paths.py)",
             f"# sign-off folder: {args.signoff}"]
    failures = []

    # figures and modes
    try:
        report = json.loads((signoff / "report.json").read_text())
    except (OSError, ValueError) as error:
        report = {}
        failures.append(f"report.json: cannot be read ({error})")
    figures = report.get("figures", {})
    lines.append(f"# level: {report.get('name', 'unknown')}, verdict {report.get('verdict', 'unknown')}")
    if report and report.get("name") != args.level:
        failures.append(f"report.json names level {report.get('name')}, {args.level} expected")

    corners = {}
    for key in figures:
        match = FIGURE.match(key)
        if match:
            corners.setdefault(match.group(2), [])
            if match.group(3) not in corners[match.group(2)]:
                corners[match.group(2)].append(match.group(3))
    timing = signoff / "timing"
    folders = sorted(p.name for p in timing.iterdir() if p.is_dir()) if timing.is_dir() else []
    if not folders:
        failures.append(f"{timing}: no mode folders")
    modes = list(corners)
    if args.config:
        try:
            modes += [mode for mode in expected_modes(args.config) if mode not in modes]
        except (OSError, tomllib.TOMLDecodeError, KeyError) as error:
            failures.append(f"{args.config}: modes cannot be read ({error})")
    modes += [mode for mode in folders if mode not in modes]
    for mode in modes:
        if mode not in folders:
            failures.append(f"{mode}: mode missing, no folder timing/{mode}")
        for corner in sorted(p.name for p in (timing / mode).glob("*") if p.is_dir()):
            if corner not in corners.setdefault(mode, []):
                corners[mode].append(corner)

    lines += ["# Slack and data arrival are in ps. Cells are those between the start pin and the end pin,",
              "# so the launch register and the capture register are not counted.", "", "worst slack against report.json"]

    # every report, with its worst slack against the sign-off figure
    results = {}
    for mode in modes:
        for corner in corners.get(mode, []):
            for check, path_type in CHECKS.items():
                label = f"{mode} {corner} {check}"
                path = timing / mode / corner / f"{check}.rpt"
                if not path.is_file():
                    failures.append(f"{label}: no report {path}")
                    continue
                paths, problems = read_paths(path, path_type)
                failures += [f"{label}: {problem}" for problem in problems]
                slacks = [found["slack"] for found in paths if found["slack"] is not None]
                key = f"{check}_slack_{mode}_{corner}_ns"
                if not slacks:
                    continue
                if not isinstance(figures.get(key), (int, float)):
                    failures.append(f"{label}: report.json has no figure {key}")
                    continue
                worst = min(slacks)
                difference = abs(worst - figures[key]) * 1000
                verdict = "agree" if round(difference, 3) <= TOLERANCE_PS else "FAIL"
                lines.append(f"{label}: {ps(worst)} ps in {check}.rpt, {ps(figures[key])} ps in report.json "
                             f"({key}), {verdict}")
                if verdict == "FAIL":
                    failures.append(f"{label}: worst slack {ps(worst)} ps in {check}.rpt and {ps(figures[key])} ps "
                                    f"in report.json differ by {difference:.1f} ps")
                if not problems:
                    results[(mode, check, corner)] = paths

    # worst corner and its paths
    for mode in modes:
        for check in CHECKS:
            read = [corner for corner in corners.get(mode, []) if (mode, check, corner) in results]
            if not read:
                failures.append(f"{mode} {check}: no corner could be read")
                continue
            worst = {corner: min(found["slack"] for found in results[(mode, check, corner)]) for corner in read}
            corner = min(read, key=worst.get)
            paths = sorted(results[(mode, check, corner)], key=lambda found: found["slack"])
            spread = ", ".join(f"{name} {ps(worst[name])}" for name in read) + " ps"
            unread = [name for name in corners[mode] if name not in read]
            if unread:
                spread += f", not read: {', '.join(unread)}"
            lines += ["", f"{mode} {check}, worst corner {corner} ({spread})"]
            if len(paths) < SHOWN:
                lines.append(f"{check}.rpt at {corner} holds only {len(paths)} path{'s' if len(paths) > 1 else ''}, "
                             "all listed")
            lines.append(f"{'slack':>8} {'arrival':>8} {'cells':>5}  {'group':12} start pin -> end pin")
            for found in paths[:SHOWN]:
                lines.append(f"{ps(found['slack']):>8} {ps(found['arrival']):>8} {found['cells']:>5}  "
                             f"{found['group']:12} {found['from']} -> {found['to']}")

    lines.append("")
    lines += [f"FAIL {failure}" for failure in failures]
    if failures:
        lines.append(f"worst paths: FAIL, {len(failures)} problem{'s' if len(failures) > 1 else ''}")
    else:
        lines.append("worst paths: PASS")
    text = "\n".join(lines) + "\n"
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

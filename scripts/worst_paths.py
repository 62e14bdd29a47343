#!/usr/bin/env python3
"""Worst paths of a sign-off run as reStructuredText tables."""

import json
import re
import sys
from pathlib import Path

SETS = [
    ("Setup at SS, functional mode", "func", "SS", "setup"),
    ("Setup at SS, shift mode", "shift", "SS", "setup"),
    ("Hold at FF, functional mode", "func", "FF", "hold"),
    ("Hold at FF, shift mode", "shift", "FF", "hold"),
]
PATH_COUNT = 10
SRAM = "fakeram_256x64"
BUFFER = re.compile(r"^(BUF|INV|HB|CKINV|CKBUF)")
PIN_ROW = re.compile(r"^\s+-?\d+\.\d+\s+-?\d+\.\d+\s+[\^v]\s+(\S+)\s+\((\S+)\)$")
OTHER_ROW = re.compile(r"^\s+-?\d+\.\d+\s+-?\d+\.\d+\s+([\^v]\s+)?[a-z]")
SLACK_ROW = re.compile(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$")
# Worst slack tolerance in ns, one step of the sign-off's sixth digit
TOLERANCE_NS = 1.5e-6


def fail(message):
    sys.exit(f"worst paths: {message}")


def unit_of(name, master):
    if master in ("in", "out"):
        return name
    instance = name.rsplit("/", 1)[0]
    return instance.split(".", 1)[0] if "." in instance else None


def parse_path(block, source):
    lines = block.splitlines()
    start = lines[0].split()[0]
    end = group = slack = None
    pins = []
    in_data = False
    for line in lines[1:]:
        if line.startswith("Endpoint: "):
            end = line.split()[1]
        elif line.startswith("Path Group: "):
            group = line.split(": ", 1)[1]
        elif line.startswith("---") or ("Delay" in line and "Description" in line):
            in_data = not pins
        elif line.strip().endswith("data arrival time") and in_data:
            in_data = False
        elif in_data and line.strip():
            match = PIN_ROW.match(line)
            if match:
                pins.append(match.groups())
            elif not OTHER_ROW.match(line):
                fail(f"unparsed line in {source}: {line.strip()}")
        elif SLACK_ROW.match(line):
            slack = float(SLACK_ROW.match(line).group(1))
    if end is None or slack is None or len(pins) < 2:
        fail(f"incomplete path from {start} in {source}")
    if not pins[-1][0].startswith(end):
        fail(f"path from {start} in {source} ends at {pins[-1][0]}, not at {end}")

    # Split the pins into the start, the stages and the end
    instances = []
    for name, master in pins:
        key = name if master in ("in", "out") else name.rsplit("/", 1)[0]
        if not instances or instances[-1][0] != key:
            instances.append((key, master, name))
    stages = instances[1:-1]
    buffers = sum(1 for _, master, _ in stages if BUFFER.match(master))

    units = []
    for name, master in pins:
        unit = unit_of(name, master)
        if unit and unit not in units:
            units.append(unit)
    return {
        "start": start,
        "end": pins[-1][0],
        "group": group,
        "units": units,
        "logic": len(stages) - buffers,
        "buffers": buffers,
        "slack_ps": slack * 1000.0,
        "sram": any(master == SRAM for _, master in pins),
    }


def read_report(path):
    if not path.is_file():
        fail(f"no report {path}; run flow/path_report.tcl first")
    text = path.read_text()
    match = re.match(r"worst slack (max|min) (-?\d+\.\d+)\n", text)
    if not match:
        fail(f"no worst slack line at the top of {path}")
    blocks = text.split("Startpoint: ")[1:]
    if not blocks:
        fail(f"no paths in {path}")
    paths = [parse_path(block, path.name) for block in blocks]
    paths.sort(key=lambda path: path["slack_ps"])
    return float(match.group(2)), paths


def literal(text):
    return f"``{text}``"


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: worst_paths.py SIGNOFF_DIR PATH_REPORT_DIR")
    signoff_dir, report_dir = Path(sys.argv[1]), Path(sys.argv[2])
    figures = json.loads((signoff_dir / "report.json").read_text())["figures"]

    sections = []
    worst_setup = None
    for title, mode, corner, check in SETS:
        report = report_dir / f"{mode}_{corner}_{check}.rpt"
        print(f"worst paths: reading {report}", file=sys.stderr)
        worst_ns, paths = read_report(report)

        # Hold the session to the sign-off's own figure
        key = f"{check}_slack_{mode}_{corner}_ns"
        if key not in figures:
            fail(f"report.json has no {key}")
        if abs(worst_ns - figures[key]) > TOLERANCE_NS:
            fail(f"{mode} {corner} {check}: worst slack {worst_ns} ns, the sign-off gives {figures[key]} ns")
        if abs(paths[0]["slack_ps"] / 1000.0 - worst_ns) > TOLERANCE_NS:
            fail(f"{report.name}: the worst path listed is not the worst slack {worst_ns} ns")
        if len(paths) < PATH_COUNT:
            fail(f"{report.name}: {len(paths)} paths, fewer than {PATH_COUNT}")
        print(f"worst paths: {mode} {corner} {check} worst slack {worst_ns} ns equals report.json", file=sys.stderr)

        rows = []
        for index, path in enumerate(paths[:PATH_COUNT], 1):
            rows.append([
                str(index),
                literal(path["start"]),
                literal(path["end"]),
                ", ".join(path["units"]),
                str(path["logic"]),
                str(path["buffers"]),
                f"{path['slack_ps']:.1f}",
                "yes (estimate)" if path["sram"] else "no",
            ])
        header = ["#", "Startpoint", "Endpoint", "Units", "Logic", "Buffers", "Slack (ps)", "SRAM"]
        text = f"{title}\n{'-' * len(title)}\n\n"
        text += f"The worst slack is {worst_ns * 1000.0:.1f} ps, as in the sign-off report.\n\n"
        text += table(header, rows)
        sections.append(text)
        if check == "setup" and mode == "func":
            worst_setup = paths[0]

    print("\n\n".join(sections))
    print()
    print("Logic counts the cell stages between startpoint and endpoint, less the buffers and inverters")
    print("(hold buffers included), which are counted apart. Cells named by synthesis or repair")
    print("(``_NNNNN_``, ``rebufferN``) carry no unit in their names, so the units column lists")
    print("the units of the named cells and ports on the path. A slack on a path through a")
    print(f"``{SRAM}`` macro is an estimate, because the macro has a typical-corner model only.")
    print()
    print(f"The critical path runs from {literal(worst_setup['start'])} to {literal(worst_setup['end'])} "
          f"({', '.join(worst_setup['units'])}), with {worst_setup['slack_ps']:.1f} ps of slack.")


if __name__ == "__main__":
    main()

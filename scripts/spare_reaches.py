#!/usr/bin/env python3
"""Spare reaches of final layouts"""

import os
import re
import subprocess
import sys

METRICS = ("straight", "manhattan")
ROWS = re.compile(r"(ok  |FAIL) largest distance to a complete group (\S+) um at \((-?\d+), (-?\d+)\) um, "
                  r"nearest g(\d+) \(reach (\S+) um")
LANDING = re.compile(r"(ok  |FAIL) \d+ landing cells within (\S+) um(?: in x plus y)? of (a complete group|a group with "
                     r"the masters of every second group), farthest (\S+) (\S+) um from g(\d+)")


def main(argv):
    if len(argv) != 8:
        print("usage: spare_reaches.py REPORT 'NAME...' 'DEF...' MIX REACH_UM LANDING_REACH_UM LANDING_FILE FLOP_REACH_UM")
        return 2
    report, names, defs, *check_arguments = argv
    names, defs = names.split(), defs.split()
    if not defs or len(names) != len(defs):
        print(f"FAIL {len(names)} names for {len(defs)} layouts")
        return 1
    missing = [path for path in defs if not os.path.isfile(path)]
    if missing:
        print(f"FAIL no layout {', '.join(missing)}")
        return 1
    logs = os.path.splitext(report)[0]
    os.makedirs(logs, exist_ok=True)

    # Run the check in each metric and keep its three reach lines
    lines = ["Spare reaches of the final layouts", ""]
    for name, path in zip(names, defs):
        lines.append(f"{name}  {path}")
        for metric in METRICS:
            log = os.path.join(logs, f"{name}_{metric}.log")
            print(f"spare reaches: {name} {metric}, log {log}")
            with open(log, "w") as output:
                result = subprocess.run([sys.executable, "scripts/check_spares.py", path] + check_arguments,
                                        stdout=output, stderr=subprocess.STDOUT,
                                        env=dict(os.environ, SPARE_METRIC=metric))
            text = open(log).read()
            rows = ROWS.search(text)
            landing = {match.group(3): match for match in LANDING.finditer(text)}
            if not rows or len(landing) != 2:
                print(f"FAIL {name} {metric}: the check gave no reach figures (exit {result.returncode}), see {log}")
                return 1
            complete = landing["a complete group"]
            flops = landing["a group with the masters of every second group"]
            lines.append(f"  {metric}")
            lines.append(f"    {rows.group(1)} {'rows':<16}{rows.group(2):>5} um of {rows.group(6)} um, "
                         f"at ({rows.group(3)}, {rows.group(4)}) um from g{rows.group(5)}")
            for label, match in (("landing", complete), ("flip-flop group", flops)):
                lines.append(f"    {match.group(1)} {label:<16}{match.group(5):>5} um of {match.group(2)} um, "
                             f"{match.group(4)} from g{match.group(6)}")
        lines.append("")

    open(report, "w").write("\n".join(lines))
    print(f"spare reaches: written to {report}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

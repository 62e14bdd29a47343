#!/usr/bin/env python3
"""Setup endpoints grouped by path class"""

import re
import sys
from collections import defaultdict

INDEX = re.compile(r"\[\d+\]")


def point_class(name):
    unit = name.split(".", 1)[0] if name.startswith("u_") else "port"
    return unit, INDEX.sub("[*]", name)


def read_endpoints(path):
    rows = []
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"path_classes: {path}:{number}: expected 6 fields, found {len(fields)}")
            slack, start, end, depth, wire, span = fields
            rows.append((float(slack), start, end, int(depth), float(wire), float(span)))
    return rows


def main(args):
    if len(args) not in (2, 3):
        sys.exit("usage: scripts/path_classes.py ENDPOINTS.txt TITLE [FAIL_BELOW_PS]")
    path, title = args[0], args[1]
    fail_below = float(args[2]) if len(args) == 3 else 0.0
    rows = read_endpoints(path)
    if not rows:
        sys.exit(f"path_classes: {path} holds no endpoint")

    # Group by start and end register, with bit and bank indices folded
    classes = defaultdict(list)
    for row in rows:
        start_unit, start = point_class(row[1])
        end_unit, end = point_class(row[2])
        classes[(start_unit, start, end_unit, end)].append(row)
    ordered = sorted(classes.items(), key=lambda item: min(row[0] for row in item[1]))

    failing = sum(1 for row in rows if row[0] < fail_below)
    print(title)
    print("=" * len(title))
    print()
    print(f"{len(rows)} endpoints read from {path}, {failing} below {fail_below:g} ps, "
          f"in {len(ordered)} classes.")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Start")
    print("     - End")
    print("     - Endpoints")
    print("     - Worst slack (ps)")
    print("     - Depth")
    print("     - Wire (um)")
    print("     - Span (um)")
    for (start_unit, start, end_unit, end), members in ordered:
        slacks = [row[0] for row in members]
        depths = [row[3] for row in members]
        print(f"   * - ``{start}``")
        print(f"     - ``{end}``")
        print(f"     - {len(members)}")
        print(f"     - {min(slacks):+.1f}")
        print(f"     - {min(depths)} to {max(depths)}")
        print(f"     - {max(row[4] for row in members):.0f}")
        print(f"     - {max(row[5] for row in members):.0f}")


if __name__ == "__main__":
    main(sys.argv[1:])

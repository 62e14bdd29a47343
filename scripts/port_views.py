#!/usr/bin/env python3
"""Compare each input's worst slack in the timing views with flat timing.

usage: port_views.py VIEWS.txt FLAT.txt LABEL

Both files come from scripts/port_views.tcl. A positive difference means
that the views read more slack than the netlist timed flat: for hold, a
top that reads the views would see margin that the block does not have.
The report lists every input that differs by more than 1 ps. An input or
side found in one file only, or a line that does not parse, stops it.
"""

import sys


def read(path):
    table = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 4 or words[1] not in ("max", "min"):
                sys.exit(f"FAIL: {path}:{number}: cannot read '{line.rstrip()}'")
            try:
                slack = float(words[2])
            except ValueError:
                sys.exit(f"FAIL: {path}:{number}: slack '{words[2]}' is no number")
            table[(words[0], words[1])] = (slack, words[3])
    if not table:
        sys.exit(f"FAIL: {path} holds no line")
    return table


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    views = read(sys.argv[1])
    flat = read(sys.argv[2])
    label = sys.argv[3]
    missing = sorted(set(views) ^ set(flat))
    if missing:
        sys.exit(f"FAIL: {len(missing)} inputs and sides are in one file only, first {missing[0]}")
    print(f"Inputs of {label}: slack in the timing views against flat timing (ps)")
    print("A positive difference reads more slack in the views than flat.")
    print()
    for side, word in (("max", "setup"), ("min", "hold")):
        rows = sorted(((views[key][0] - flat[key][0], key[0], views[key][0], flat[key][0], flat[key][1])
                       for key in views if key[1] == side), key=lambda row: -abs(row[0]))
        over_1 = [row for row in rows if abs(row[0]) > 1.0]
        over_2 = [row for row in rows if abs(row[0]) > 2.0]
        optimistic = [row for row in rows if row[0] > 1.0]
        print(f"{word}: {len(rows)} inputs, {len(over_1)} differ by over 1 ps, {len(over_2)} by over 2 ps,"
              f" {len(optimistic)} read over 1 ps more slack in the views;"
              f" largest {rows[0][0]:+.2f} ps at {rows[0][1]}")
        for difference, port, view_slack, flat_slack, end in over_1:
            print(f"  {port:24s} views {view_slack:9.2f}  flat {flat_slack:9.2f}  difference {difference:+6.2f}  flat end {end}")
        print()


if __name__ == "__main__":
    main()

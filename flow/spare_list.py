#!/usr/bin/env python3
"""List the spare cells of a DEF: instance, master, place and state

usage: spare_list.py DEF OUT

A spare is free while none of its outputs is on a net, and used once a
metal change has connected one. The TIELO cells tie the group's inputs.
"""

import re
import sys

OUTPUT_PINS = {"Y", "QN", "H"}


def main():
    def_path, out_path = sys.argv[1:3]
    spares = {}
    driving = set()
    dbu = None
    section = None
    print(f"spare list: reading {def_path}")
    with open(def_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                dbu = int(words[3])
            elif words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-" and words[1].startswith("spare_"):
                found = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if not found:
                    sys.exit(f"spare list: no place for {words[1]}")
                spares[words[1]] = (words[2], int(found.group(2)), int(found.group(3)), found.group(4))
            elif section == "NETS":
                for name, pin in re.findall(r"\(\s*(spare_\S+)\s+(\S+)\s*\)", line):
                    if pin in OUTPUT_PINS:
                        driving.add(name)
    if dbu is None or not spares:
        sys.exit(f"spare list: no units or no spare cells in {def_path}")
    with open(out_path, "w") as out:
        out.write("# Spare cells of mdp_parser, written by flow/spare_list.py from the final DEF\n")
        out.write("# instance, master, lower left corner x and y in um, orientation, and free, used or tie\n")
        for name in sorted(spares):
            master, x, y, orient = spares[name]
            if master.startswith("TIELO"):
                state = "tie"
            else:
                state = "used" if name in driving else "free"
            out.write(f"{name} {master} {x / dbu:.3f} {y / dbu:.3f} {orient} {state}\n")
    used = sum(1 for name in spares if name in driving)
    print(f"spare list: {len(spares)} spare cells, {used} used, written to {out_path}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Spare cell faults in a copy of a placed DEF"""

import fnmatch
import math
import os
import re
import sys
from collections import defaultdict

FAULTS = ("east_groups", "unused_on_chain", "used_off_chain", "landing_diagonal")
if len(sys.argv) != 4 or sys.argv[3] not in FAULTS:
    sys.exit(f"usage: plant_fault.py DEF OUT.def {'|'.join(FAULTS)}")
def_path, out_path, fault = sys.argv[1:]
lines = open(def_path).read().split("\n")


def section(name):
    start = next(index for index, line in enumerate(lines) if line.startswith(f"{name} "))
    return start, lines.index(f"END {name}", start)


def set_count(name, change):
    start, _ = section(name)
    count = int(lines[start].split()[1])
    lines[start] = f"{name} {count + change} ;"


# Read the components and the line span of every net
component_start, component_end = section("COMPONENTS")
masters = {}
origins = {}
for line in lines[component_start + 1:component_end]:
    match = re.match(r"\s*- (\S+) (\S+) .*\( (-?\d+) (-?\d+) \)", line)
    if match:
        masters[match.group(1)] = match.group(2)
        origins[match.group(1)] = (int(match.group(3)), int(match.group(4)))

net_start, net_end = section("NETS")
nets = []
first = None
for index in range(net_start + 1, net_end):
    if first is None:
        first = index
    if lines[index].rstrip().endswith(";"):
        nets.append((lines[first].split()[1], first, index))
        first = None


def net_with(connection):
    for name, begin, end in nets:
        if any(connection in lines[index] for index in range(begin, end + 1)):
            return name, begin, end
    sys.exit(f"plant: no net holds {connection}")


def remove_connection(connection):
    name, begin, end = net_with(connection)
    for index in range(begin, end + 1):
        lines[index] = lines[index].replace(f"{connection} ", "", 1).replace(connection, "", 1)
    return name


def first_flop(spare):
    for name, master in masters.items():
        if master.startswith("SDF") and name.startswith("spare_") == spare:
            return name
    sys.exit(f"plant: no {'spare' if spare else 'chain'} flip-flop")


# Drop every spare group whose centre lies in the east quarter of the die
if fault == "east_groups":
    die_x = max(int(value) for value in re.findall(r"-?\d+", next(line for line in lines if line.startswith("DIEAREA"))))
    groups = defaultdict(list)
    for name, (x, y) in origins.items():
        match = re.match(r"spare_g(\d+)_", name)
        if match:
            groups[match.group(1)].append(x)
    dropped = sorted(group for group, xs in groups.items() if sum(xs) / len(xs) > 0.75 * die_x)
    if not dropped:
        sys.exit("plant: no spare group in the east quarter")
    names = r"spare_g(?:" + "|".join(dropped) + r")_\S+"
    pattern = re.compile(r"\( " + names + r" \S+ \) ?")
    removed = {index for index in range(component_start + 1, component_end) if re.match(r"\s*- " + names, lines[index])}
    emptied = set()
    for name, begin, end in nets:
        text = "\n".join(lines[begin:end + 1])
        if not pattern.search(text):
            continue
        text = pattern.sub("", text)
        lines[begin:end + 1] = text.split("\n")
        if "(" not in text.split("+", 1)[0]:
            emptied.update(range(begin, end + 1))
    lines = [line for index, line in enumerate(lines) if index not in removed and index not in emptied]
    set_count("COMPONENTS", -len(removed))
    set_count("NETS", -len([net for net in nets if net[1] in emptied]))
    print(f"plant: groups g{', g'.join(dropped)} removed ({len(removed)} cells) east of x = {0.75 * die_x / 1000:.1f} um")

# Put an unused spare flip-flop into a chain, in front of a chain flop
elif fault == "unused_on_chain":
    spare = first_flop(True)
    if any(f"( {spare} QN )" in line for line in lines[net_start:net_end]):
        sys.exit(f"plant: {spare} QN is already on a net")
    victim = next((name for name, master in masters.items() if master.startswith("SDF") and not name.startswith("spare_")
                   and any(f"( {name} SI )" in line for line in lines[net_start:net_end])), None)
    if victim is None:
        sys.exit("plant: no chain flop with its SI on a net")
    tie = remove_connection(f"( {spare} SI )")
    link, begin, end = net_with(f"( {victim} SI )")
    for index in range(begin, end + 1):
        lines[index] = lines[index].replace(f"( {victim} SI )", f"( {spare} SI )")
    _, net_end = section("NETS")
    lines.insert(net_end, f"    - spare_chain_link ( {spare} QN ) ( {victim} SI ) + USE SIGNAL ;")
    set_count("NETS", 1)
    print(f"plant: {spare} SI moved from {tie} to {link}, its QN drives {victim} SI")

# Move a landing register 15 um and 8 um off a group centre, 17 um in a
# straight line and 23 um in x plus y, where no other group is nearer. The
# centres are means of the cell origins, within half a cell of the check's.
# A landing file naming only that register is written beside the DEF.
elif fault == "landing_diagonal":
    dbu = int(next(line for line in lines if line.startswith("UNITS")).split()[3])
    die = [int(value) / dbu for value in re.findall(r"-?\d+", next(line for line in lines if line.startswith("DIEAREA")))]
    members = defaultdict(list)
    for name, (x, y) in origins.items():
        match = re.match(r"spare_g(\d+)_", name)
        if match:
            members[match.group(1)].append((x / dbu, y / dbu))
    centres = {group: (sum(x for x, _ in cells) / len(cells), sum(y for _, y in cells) / len(cells))
               for group, cells in members.items()}

    # Find a place that only one group reaches
    offsets = [(sign_x * x, sign_y * y) for x, y in ((15, 8), (8, 15)) for sign_x in (1, -1) for sign_y in (1, -1)]
    place = None
    for group in sorted(centres):
        centre_x, centre_y = centres[group]
        for offset_x, offset_y in offsets:
            x, y = centre_x + offset_x, centre_y + offset_y
            if not (die[0] + 1 <= x <= die[2] - 1 and die[1] + 1 <= y <= die[3] - 1):
                continue
            others = [(other_x, other_y) for other, (other_x, other_y) in centres.items() if other != group]
            if all(math.hypot(other_x - x, other_y - y) > 18 and abs(other_x - x) + abs(other_y - y) > 24
                   for other_x, other_y in others):
                place = (group, x, y)
                break
        if place:
            break
    if place is None:
        sys.exit("plant: no place 17 um from one group and far from every other")

    # Move the first landing register there
    landing_file = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow", "spare_landing.txt")
    patterns = [line.split("#", 1)[0].strip() for line in open(landing_file)]
    patterns = [pattern for pattern in patterns if pattern]
    register = next((name for name in masters
                     if any(fnmatch.fnmatchcase(name.replace("\\", ""), pattern) for pattern in patterns)), None)
    if register is None:
        sys.exit("plant: no landing register")
    group, x, y = place
    index = next(index for index in range(component_start + 1, component_end)
                 if re.match(r"\s*- " + re.escape(register) + " ", lines[index]))
    lines[index] = re.sub(r"\( -?\d+ -?\d+ \)", f"( {round(x * dbu)} {round(y * dbu)} )", lines[index], count=1)
    plain = register.replace("\\", "")
    landing_out = re.sub(r"\.def$", "", out_path) + "_landing.txt"
    open(landing_out, "w").write(re.sub(r"([\[*?])", r"[\1]", plain) + "\n")
    centre_x, centre_y = centres[group]
    print(f"plant: {plain} moved to ({x:.1f}, {y:.1f}) um, {math.hypot(x - centre_x, y - centre_y):.1f} um "
          f"in a straight line and {abs(x - centre_x) + abs(y - centre_y):.1f} um in x plus y from g{group}; "
          f"landing file {landing_out}")

# Use a spare flip-flop, leaving it off the chains
else:
    spare = first_flop(True)
    driver = first_flop(False)
    tie = remove_connection(f"( {spare} D )")
    name, begin, _ = net_with(f"( {driver} QN )")
    lines[begin] = lines[begin].replace(f"- {name} ", f"- {name} ( {spare} D ) ", 1)
    print(f"plant: {spare} D moved from {tie} to {name}")

open(out_path, "w").write("\n".join(lines))

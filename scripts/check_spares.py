#!/usr/bin/env python3
"""Spare cell check"""

import fnmatch
import math
import os
import re
import sys
import time
from collections import Counter, defaultdict

SPARE_NAME = re.compile(r"spare_g(\d{2})_(\w+)_(\d+)")
MASTER_BASE = re.compile(r"_ASAP7_75t_\w+$")
ORIENTS = r"(?:N|S|E|W|FN|FS|FE|FW)"
ROTATED = {"E", "W", "FE", "FW"}
ALTERNATE = set()
METRICS = {"straight": "in a straight line", "manhattan": "in x plus y"}
SECTIONS = {
    "PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT",
    "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS",
    "SCANCHAINS", "GROUPS", "BEGINEXT",
}

ROW = re.compile(
    r"ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(" + ORIENTS + r")"
    r"(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?)?\s*;")
UNITS = re.compile(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;")
SECTION_HEAD = re.compile(r"([A-Z]+)(?:\s+(\d+))?\s*;?")

COMPONENT = re.compile(
    r"-\s+(\S+)\s+(\S+)(?:\s+\+\s+SOURCE\s+(?:NETLIST|DIST|USER|TIMING))?"
    r"\s+\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(" + ORIENTS + r")\s*;")
COMPONENT_HEAD = re.compile(r"-\s+(\S+)\s+(\S+)((?:\s+\+.*)?);")
COMPONENT_OPTIONS = [
    re.compile(r"SOURCE\s+(?:NETLIST|DIST|USER|TIMING)"),
    re.compile(r"(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(" + ORIENTS + r")"),
    re.compile(r"UNPLACED"),
    re.compile(r"WEIGHT\s+\d+"),
    re.compile(r"HALO(?:\s+SOFT)?(?:\s+-?\d+){4}"),
    re.compile(r"ROUTEHALO\s+\d+\s+\S+\s+\S+"),
    re.compile(r"REGION\s+\S+"),
    re.compile(r"EEQMASTER\s+\S+"),
    re.compile(r"MASKSHIFT\s+\d+"),
    re.compile(r"PROPERTY(?:\s+\S+\s+\S+)+"),
]

NET_HEAD = re.compile(r"-\s+(\S+)(.*)")
CONNECTIONS = re.compile(r"(?:\(\s*\S+\s+\S+(?:\s+\+\s+SYNTHESIZED)?\s*\)\s*)*")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\+\s+SYNTHESIZED)?\s*\)")
NET_OPTIONS = [
    re.compile(r"USE\s+(?:SIGNAL|CLOCK|POWER|GROUND|TIEOFF|ANALOG|SCAN|RESET)"),
    re.compile(r"SOURCE\s+(?:DIST|NETLIST|TEST|TIMING|USER)"),
    re.compile(r"WEIGHT\s+\d+"),
    re.compile(r"NONDEFAULTRULE\s+\S+"),
    re.compile(r"FIXEDBUMP"),
    re.compile(r"PROPERTY(?:\s+\S+\s+\S+)+"),
]
WIRE_OPENING = re.compile(r"(?:ROUTED|FIXED|COVER|NOSHIELD)\s+(.*)")
POINT = r"\(\s*(?:-?\d+|\*)\s+(?:-?\d+|\*)(?:\s+-?\d+)?\s*\)"
WIRE = re.compile(
    r"[A-Za-z]\w*(?:\s+(?:TAPER|TAPERRULE\s+\S+|STYLE\s+\d+))*"
    r"(?:\s+(?:" + POINT + r"|RECT\s+\((?:\s*-?\d+){4}\s*\)|VIRTUAL\s+" + POINT
    + r"|MASK\s+\d+|[A-Za-z_][\w\[\].-]*))*\s*")


class DefError(Exception):
    pass


def read_kit(path):
    kit = {}
    for line in open(path):
        match = re.match(r"set kit\(([\w,]+)\) (.*)$", line.strip())
        if match:
            kit[match.group(1)] = match.group(2).strip("{}").split()
    return kit


def read_lefs(paths):
    sites = {}
    masters = {}
    for path in paths:
        macro = None
        site = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and macro is None and len(words) == 2:
                site = words[1]
            elif words[0] == "MACRO":
                macro = {"size": None, "class": "", "pins": {}}
                masters[words[1]] = macro
            elif words[0] == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
                if macro is not None and pin is None:
                    macro["size"] = size
                elif site is not None:
                    sites[site] = size
            elif words[0] == "CLASS" and macro is not None and pin is None:
                macro["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "PIN" and macro is not None:
                pin = words[1]
                macro["pins"][pin] = {"direction": "", "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and pin is not None:
                macro["pins"][pin]["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                macro["pins"][pin]["use"] = words[1]
            elif words[0] == "END" and len(words) == 2:
                if pin is not None and words[1] == pin:
                    pin = None
                elif site is not None and words[1] == site:
                    site = None
                elif macro is not None and pin is None:
                    macro = None
    return sites, masters


def read_mix(path):
    mix = {}
    for number, line in enumerate(open(path), 1):
        text = line.split("#", 1)[0].split()
        if not text:
            continue
        if len(text) not in (2, 3) or not text[1].isdigit() or int(text[1]) < 1 or text[2:] not in ([], ["alternate"]):
            raise ValueError(f"{path}:{number}: expected a master, a count and 'alternate' or nothing, read '{line.strip()}'")
        mix[text[0]] = int(text[1])
        if text[2:]:
            ALTERNATE.add(text[0])
    if not mix:
        raise ValueError(f"{path}: no masters")
    return mix


def parse_options(text, patterns, where):
    """Match each '+ ...' option of a statement against the allowed forms."""
    found = []
    for option in text.split("+")[1:]:
        option = option.strip()
        for pattern in patterns:
            match = pattern.fullmatch(option)
            if match:
                found.append(match)
                break
        else:
            raise DefError(f"{where}: unknown option '+ {option[:60]}'")
    return found


class Design:
    def __init__(self):
        self.dbu = None
        self.rows = []
        self.masters = {}
        self.spares = {}
        self.places = {}
        self.expected = {}
        self.nets = 0
        self.spare_pins = {}
        self.tie_drivers = defaultdict(list)
        self.net_pins = Counter()


def read_def(path, tie_pins):
    """Read rows, components and nets; every line of them must parse."""
    design = Design()
    section = None
    statement = ""
    start = 0
    net = None
    connecting = False
    wiring = False
    ended = False
    with open(path) as lines:
        for number, raw in enumerate(lines, 1):
            line = raw.strip()
            if not line or line.startswith("#"):
                continue
            where = f"{path}:{number}"

            if section is None:
                word = line.split(None, 1)[0]
                if word == "ROW":
                    match = ROW.fullmatch(line)
                    if not match:
                        raise DefError(f"{where}: unread ROW statement")
                    design.rows.append(match.groups())
                elif word == "UNITS":
                    match = UNITS.fullmatch(line)
                    if not match:
                        raise DefError(f"{where}: unread UNITS statement")
                    design.dbu = int(match.group(1))
                elif word in SECTIONS:
                    match = SECTION_HEAD.fullmatch(line)
                    if not match:
                        raise DefError(f"{where}: unread {word} heading")
                    section = word
                    if match.group(2) is not None:
                        design.expected[section] = int(match.group(2))
                elif line == "END DESIGN":
                    ended = True
                    break
                continue

            if line == f"END {section}":
                if section == "NETS" and net is not None:
                    raise DefError(f"{where}: net {net} has no closing ';'")
                if section == "COMPONENTS" and statement:
                    raise DefError(f"{start}: component statement has no closing ';'")
                section = None
                continue

            # Components, one statement per line as written, or run together
            if section == "COMPONENTS":
                if not statement and line.endswith(";"):
                    text = line
                else:
                    if not statement:
                        start = where
                    statement = f"{statement} {line}" if statement else line
                    if not line.endswith(";"):
                        continue
                    text = statement
                    statement = ""
                    where = start
                match = COMPONENT.fullmatch(text)
                if match:
                    name, master, x, y, orient = match.groups()
                else:
                    match = COMPONENT_HEAD.fullmatch(text)
                    if not match:
                        raise DefError(f"{where}: unread component '{text[:80]}'")
                    name, master, options = match.groups()
                    x = y = orient = None
                    for option in parse_options(options, COMPONENT_OPTIONS, where):
                        if option.re is COMPONENT_OPTIONS[1]:
                            x, y, orient = option.groups()
                if name in design.masters:
                    raise DefError(f"{where}: component {name} given twice")
                design.masters[name] = master
                if x is not None:
                    design.places[name] = (int(x), int(y))
                if name.startswith("spare_"):
                    design.spares[name] = (master, x, y, orient)
                continue

            if section != "NETS":
                continue

            # Nets: connections, options and wiring, until the closing ';'
            closing = line.endswith(";")
            if closing:
                line = line[:-1].rstrip()
            if net is None:
                match = NET_HEAD.fullmatch(line)
                if not match:
                    raise DefError(f"{where}: unread line in NETS '{line[:80]}'")
                net = match.group(1)
                design.nets += 1
                line = match.group(2).strip()
                connecting = True
                wiring = False
            elif wiring and line.startswith("NEW"):
                if not WIRE.fullmatch(line[3:].strip()):
                    raise DefError(f"{where}: unread wiring of net {net}")
                line = ""
            elif not line.startswith("+") and not (connecting and line.startswith("(")):
                raise DefError(f"{where}: unread line in net {net} '{line[:80]}'")

            if connecting:
                head, plus, options = line.partition("+")
                if not CONNECTIONS.fullmatch(head.strip()):
                    raise DefError(f"{where}: unread connections of net {net}")
                for inst, pin in CONNECTION.findall(head):
                    design.net_pins[net] += 1
                    if inst.startswith("spare_"):
                        design.spare_pins[inst, pin] = net
                    if tie_pins.get(design.masters.get(inst)) == pin:
                        design.tie_drivers[net].append(inst)
                line = plus + options
                connecting = not plus
            for option in line.split("+")[1:]:
                option = option.strip()
                wire = WIRE_OPENING.fullmatch(option)
                if wire:
                    if not WIRE.fullmatch(wire.group(1)):
                        raise DefError(f"{where}: unread wiring of net {net}")
                    wiring = True
                elif not any(pattern.fullmatch(option) for pattern in NET_OPTIONS):
                    raise DefError(f"{where}: unknown option of net {net} '+ {option[:60]}'")
            if closing:
                net = None

    if not ended:
        raise DefError(f"{path}: no END DESIGN, the file is cut short")
    if section is not None:
        raise DefError(f"{path}: section {section} has no END")
    if design.dbu is None or not design.rows:
        raise DefError(f"{path}: no UNITS or no ROW statements")
    for section, count in (("COMPONENTS", len(design.masters)), ("NETS", design.nets)):
        if section not in design.expected:
            raise DefError(f"{path}: no {section} section")
        if design.expected[section] != count:
            raise DefError(f"{path}: {section} gives {design.expected[section]}, {count} read")
    return design


def row_boxes(design, sites):
    boxes = []
    for name, site, x, y, orient, count_x, count_y, step_x, step_y in design.rows:
        if site not in sites:
            raise DefError(f"row {name}: no LEF site {site}")
        if orient in ROTATED:
            raise DefError(f"row {name}: rotated rows are not read ({orient})")
        width, height = (round(value * design.dbu) for value in sites[site])
        count_x, count_y = int(count_x or 1), int(count_y or 1)
        step_x, step_y = int(step_x or width), int(step_y or height)
        x, y = int(x), int(y)
        span_x = (count_x - 1) * step_x + width
        span_y = (count_y - 1) * step_y + height
        boxes.append((x, y, x + span_x, y + span_y))
    return boxes


def grid_samples(boxes, dbu):
    """Points of a 1 um grid that lie in the union of the rows."""
    spans = defaultdict(list)
    for x0, y0, x1, y1 in boxes:
        for grid_y in range(math.ceil(y0 / dbu), math.floor(y1 / dbu) + 1):
            spans[grid_y].append((x0, x1))
    samples = []
    for grid_y, intervals in spans.items():
        covered = set()
        for x0, x1 in intervals:
            covered.update(range(math.ceil(x0 / dbu), math.floor(x1 / dbu) + 1))
        samples.extend((grid_x, grid_y) for grid_x in covered)
    return samples


def read_landing(path):
    patterns = []
    for number, line in enumerate(open(path), 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        if len(text.split()) != 1:
            raise ValueError(f"{path}:{number}: one name pattern a line, not '{text}'")
        patterns.append(text)
    if not patterns:
        raise ValueError(f"{path}: no pattern")
    return patterns


def nearest_group(centres, x, y, metric):
    if metric == "manhattan":
        group, (centre_x, centre_y) = min(centres, key=lambda item: abs(item[1][0] - x) + abs(item[1][1] - y))
        return group, abs(centre_x - x) + abs(centre_y - y)
    group, (centre_x, centre_y) = min(centres, key=lambda item: (item[1][0] - x) ** 2 + (item[1][1] - y) ** 2)
    return group, math.hypot(centre_x - x, centre_y - y)


def main(argv):
    if len(argv) not in (3, 5, 6):
        print("usage: check_spares.py DEF MIX REACH_UM [LANDING_REACH_UM LANDING_FILE [ALTERNATE_REACH_UM]] "
              "(with FLOW_KIT naming the technology setup and SPARE_METRIC straight or manhattan)")
        return 2
    def_file, mix_file, reach_text = argv[:3]
    failures = []

    def verdict(ok, text, details=()):
        print(f"{'ok  ' if ok else 'FAIL'} {text}")
        for line in list(details)[:10]:
            print(f"     {line}")
        if len(details) > 10:
            print(f"     ... {len(details) - 10} more")
        if not ok:
            failures.append(text)

    # Read the inputs
    try:
        metric = os.environ.get("SPARE_METRIC", "straight")
        if metric not in METRICS:
            raise ValueError(f"SPARE_METRIC '{metric}' is neither {' nor '.join(METRICS)}")
        reach = float(reach_text)
        landing_reach = float(argv[3]) if len(argv) >= 5 else None
        landing = read_landing(argv[4]) if len(argv) >= 5 else []
        alternate_reach = float(argv[5]) if len(argv) == 6 else None
        mix = read_mix(mix_file)
        kit = read_kit(os.environ["FLOW_KIT"])
        sites, lef_masters = read_lefs(kit["tech_lef"] + kit["cell_lefs"])
    except (KeyError, OSError, ValueError) as error:
        print(f"FAIL spare check inputs: {error}")
        print("spare check FAILED (1)")
        return 1
    unknown = [master for master in mix if master not in lef_masters]
    if unknown:
        print(f"FAIL mix names masters without a LEF view: {', '.join(unknown)}")
        print("spare check FAILED (1)")
        return 1
    tie_pins = {}
    for name, master in lef_masters.items():
        if master["class"] in ("CORE TIEHIGH", "CORE TIELOW"):
            outputs = [pin for pin, data in master["pins"].items() if data["direction"] == "OUTPUT"]
            if len(outputs) == 1:
                tie_pins[name] = outputs[0]

    print(f"spares: reading {def_file}")
    started = time.monotonic()
    try:
        design = read_def(def_file, tie_pins)
        boxes = row_boxes(design, sites)
    except (DefError, OSError, UnicodeDecodeError) as error:
        print(f"FAIL DEF could not be read fully: {error}")
        print("spare check FAILED (1)")
        return 1
    dbu = design.dbu
    print(f"spares: {len(design.masters)} components, {design.nets} nets, {len(design.rows)} rows "
          f"read in {time.monotonic() - started:.1f} s")

    # Sort the spares into groups by name
    groups = defaultdict(list)
    misnamed = []
    unplaced = []
    for name, (master, x, y, orient) in design.spares.items():
        if x is None:
            unplaced.append(name)
            continue
        x, y = int(x), int(y)
        match = SPARE_NAME.fullmatch(name)
        if not match or match.group(2) != MASTER_BASE.sub("", master):
            misnamed.append(f"{name} ({master})")
            continue
        if master not in lef_masters or lef_masters[master]["size"] is None:
            misnamed.append(f"{name} ({master} has no LEF size)")
            continue
        width, height = (value * dbu for value in lef_masters[master]["size"])
        if orient in ROTATED:
            width, height = height, width
        groups[match.group(1)].append((name, master, x, y, x + width, y + height))
    verdict(not unplaced, f"{len(design.spares)} spare cells placed ({len(unplaced)} not)", unplaced)
    verdict(not misnamed, f"{len(design.spares)} spare cells named spare_gNN_MASTER_I after their masters", misnamed)

    # Counts of each group against the mix
    mix_total = sum(mix.values())
    complete = {}
    alternate_groups = {}
    widest = None
    print(f"spares: {len(groups)} groups, mix of {mix_total} cells in {len(mix)} masters")
    for group in sorted(groups):
        cells = groups[group]
        counts = Counter(cell[1] for cell in cells)
        missing = [f"{master} 0 of {count}" for master, count in mix.items()
                   if counts[master] == 0 and master not in ALTERNATE]
        short = [f"{master} {counts[master]} of {count}" for master, count in mix.items() if 0 < counts[master] != count]
        if any(counts[master] for master in ALTERNATE):
            alternate_groups[group] = None
        extra = [f"{master} {count} not in the mix" for master, count in counts.items() if master not in mix]
        centre_x = sum((cell[2] + cell[4]) / 2 for cell in cells) / len(cells) / dbu
        centre_y = sum((cell[3] + cell[5]) / 2 for cell in cells) / len(cells) / dbu
        extent_x = (max(cell[4] for cell in cells) - min(cell[2] for cell in cells)) / dbu
        extent_y = (max(cell[5] for cell in cells) - min(cell[3] for cell in cells)) / dbu
        if widest is None or max(extent_x, extent_y) > max(widest[1], widest[2]):
            widest = (group, extent_x, extent_y)
        state = "incomplete" if missing else "complete"
        print(f"     g{group} at ({centre_x:.1f}, {centre_y:.1f}) um: {len(cells)} of {mix_total} cells, "
              f"extent {extent_x:.1f} x {extent_y:.1f} um, {state}")
        for line in missing + short + extra:
            print(f"       {line}")
        if not missing:
            complete[group] = (centre_x, centre_y)
        if group in alternate_groups:
            alternate_groups[group] = (centre_x, centre_y)
    verdict(bool(complete), f"{len(complete)} of {len(groups)} groups complete (one or more of every master of the mix)")
    if ALTERNATE:
        verdict(bool(alternate_groups), f"{len(alternate_groups)} of {len(groups)} groups hold the masters of every second group "
                f"({', '.join(sorted(MASTER_BASE.sub('', master) for master in ALTERNATE))})")
    if widest:
        print(f"spares: largest group extent {widest[1]:.1f} x {widest[2]:.1f} um (g{widest[0]})")

    # Name only the x plus y metric in the verdicts, so that straight-line
    # reports compare line for line with those of earlier releases.
    measured = "" if metric == "straight" else f" {METRICS[metric]}"
    print(f"spares: distances measured {METRICS[metric]} ({metric})")

    # Distance from the standard-cell area to the nearest complete group
    samples = grid_samples(boxes, dbu)
    print(f"spares: {len(samples)} samples of the rows on a 1 um grid")
    if complete and samples:
        centres = list(complete.items())
        worst = (-1.0, None, None)
        for grid_x, grid_y in samples:
            group, distance = nearest_group(centres, grid_x, grid_y, metric)
            if distance > worst[0]:
                worst = (distance, (grid_x, grid_y), group)
        distance, (worst_x, worst_y), group = worst
        verdict(distance <= reach,
                f"largest distance to a complete group {distance:.1f} um at ({worst_x}, {worst_y}) um, "
                f"nearest g{group} (reach {reach:g} um{measured})")
    else:
        verdict(False, f"no distance to a complete group ({len(samples)} samples)")

    # Distance from each register where changes land to the nearest group
    def landing_distance(centres, reach, what):
        matched = Counter()
        far = []
        worst = (-1.0, None, None)
        for name, (x, y) in design.places.items():
            plain = name.replace("\\", "")
            pattern = next((pattern for pattern in landing if fnmatch.fnmatchcase(plain, pattern)), None)
            if pattern is None or not centres:
                continue
            matched[pattern] += 1
            group, distance = nearest_group(centres, x / dbu, y / dbu, metric)
            if distance > worst[0]:
                worst = (distance, plain, group)
            if distance > reach:
                far.append(f"{plain} {distance:.1f} um from g{group}")
        if worst[1] is None:
            verdict(False, f"no landing cell measured against {what}")
            return matched
        verdict(not far, f"{sum(matched.values())} landing cells within {reach:g} um{measured} of {what}, "
                f"farthest {worst[1]} {worst[0]:.1f} um from g{worst[2]}", far)
        return matched

    if landing:
        matched = landing_distance(list(complete.items()), landing_reach, "a complete group")
        for pattern in landing:
            print(f"spares: {matched[pattern]} cells match {pattern}")
        unmatched = [pattern for pattern in landing if matched[pattern] == 0]
        verdict(not unmatched, f"every landing pattern matches a placed cell ({len(unmatched)} do not)", unmatched)
        if alternate_reach is not None:
            landing_distance([item for item in alternate_groups.items() if item[1]], alternate_reach,
                             "a group with the masters of every second group")

    # Connections of every spare but the tie cells
    used = Counter()
    open_inputs = []
    bad_inputs = []
    bad_outputs = []
    idle_outputs = []
    spare_count = 0
    for group, cells in groups.items():
        for name, master, *_ in cells:
            if master in tie_pins:
                continue
            spare_count += 1
            pins = lef_masters[master]["pins"]
            inputs = [pin for pin, data in pins.items() if data["direction"] == "INPUT" and data["use"] in ("SIGNAL", "CLOCK")]
            outputs = [pin for pin, data in pins.items() if data["direction"] == "OUTPUT"]
            nets = {pin: design.spare_pins.get((name, pin)) for pin in inputs + outputs}
            open_inputs.extend(f"{name} {pin}" for pin in inputs if nets[pin] is None)

            # A spare is used once a data input leaves the tie nets. The scan
            # pins of a flip-flop follow it onto a chain, and its clock pin is
            # on the tree from the start.
            data = [pin for pin in inputs if pin not in ("SI", "SE") and pins[pin]["use"] == "SIGNAL"]
            if any(nets[pin] is not None and not design.tie_drivers.get(nets[pin]) for pin in data):
                used[master] += 1
                if not any(nets[pin] for pin in outputs):
                    idle_outputs.append(name)
                continue
            for pin in inputs:
                if nets[pin] is None or pins[pin]["use"] == "CLOCK":
                    continue
                drivers = design.tie_drivers.get(nets[pin], [])
                if not any(driver.startswith(f"spare_g{group}_") for driver in drivers):
                    tied = f" (tied by {drivers[0]})" if drivers else ""
                    bad_inputs.append(f"{name} {pin} on {nets[pin]}{tied}")
            for pin in outputs:
                if nets[pin] is not None:
                    bad_outputs.append(f"{name} {pin} on {nets[pin]} ({design.net_pins[nets[pin]]} pins)")

    unused = spare_count - sum(used.values())
    verdict(not open_inputs, f"every input of the {spare_count} spares on a net ({len(open_inputs)} open)", open_inputs)
    verdict(not bad_inputs, f"every input of the {unused} unused spares tied by its own group ({len(bad_inputs)} not)", bad_inputs)
    verdict(not bad_outputs, f"every output of the unused spares open ({len(bad_outputs)} on a net)", bad_outputs)
    verdict(not idle_outputs, f"every used spare drives a net ({len(idle_outputs)} do not)", idle_outputs)
    by_master = ", ".join(f"{MASTER_BASE.sub('', master)} {count}" for master, count in sorted(used.items()))
    print(f"spares: {sum(used.values())} of {spare_count} spares used{': ' + by_master if by_master else ''}")

    if failures:
        print(f"spare check FAILED ({len(failures)})")
        return 1
    print("spare check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

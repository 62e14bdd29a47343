#!/usr/bin/env python3
"""Pin order along the die edges"""

import re
import sys
from collections import Counter

EDGES = ("west", "east", "north", "south")
SUPPLIES = {"VDD", "VSS"}
SUPPLY_USES = {"POWER", "GROUND"}
# Shapes are matched to the die edges within 0.5 nm.
TOLERANCE_UM = 0.0005
LIST_LIMIT = 10
ORDER_LIMIT = 5
REFERENCE_LINE = re.compile(r"^(west|east|north|south) (\d+) (\S+)$")


class LayoutError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# DEF reading

def def_statements(path):
    """Return the DEF units, die box and the text of the PINS section."""
    units = None
    die_text = None
    pins = []
    in_die = False
    in_pins = False
    with open(path, errors="replace") as lines:
        for line in lines:
            stripped = line.strip()
            if in_pins:
                if re.match(r"^END\s+PINS\b", stripped):
                    break
                pins.append(stripped)
            elif in_die or stripped.startswith("DIEAREA"):
                die_text = (die_text + " " if in_die else "") + stripped
                in_die = not stripped.endswith(";")
            elif stripped.startswith("UNITS"):
                units = re.match(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", stripped)
            elif re.match(r"^PINS\b", stripped):
                in_pins = True
            elif re.match(r"^(SPECIALNETS|NETS|END\s+DESIGN)\b", stripped):
                break
        else:
            if in_pins:
                raise LayoutError(f"{path}: the PINS section has no END PINS")
    if not in_pins:
        raise LayoutError(f"{path}: no PINS section")
    if units is None:
        raise LayoutError(f"{path}: no UNITS DISTANCE MICRONS statement")
    if die_text is None:
        raise LayoutError(f"{path}: no DIEAREA statement")
    scale = int(units.group(1))
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*([-\d]+)\s+([-\d]+)\s*\)", die_text)]
    if not points:
        raise LayoutError(f"{path}: cannot read the DIEAREA statement")
    die_box = rectangle(points, path)
    return scale, tuple(value / scale for value in die_box), " ".join(pins)


def rectangle(points, path):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    box = (min(xs), min(ys), max(xs), max(ys))
    corners = {(box[0], box[1]), (box[0], box[3]), (box[2], box[1]), (box[2], box[3])}
    if len(points) == 2 or (len(points) == 4 and set(points) == corners):
        return box
    raise LayoutError(f"{path}: the DIEAREA is not a rectangle")


def def_points(tokens, name):
    """Read the ( x y ) points of one DEF statement, with * as the previous value."""
    text = " ".join(tokens)
    points = []
    for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
        previous = points[-1] if points else None
        try:
            x_value = previous[0] if x == "*" and previous else int(x)
            y_value = previous[1] if y == "*" and previous else int(y)
        except ValueError:
            raise LayoutError(f"pin {name}: cannot read the point ( {x} {y} )")
        points.append((x_value, y_value))
    return points


def read_def(path):
    scale, die, text = def_statements(path)
    pins = {}
    for statement in text.split(";"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        if tokens[0] != "-" or len(tokens) < 2:
            raise LayoutError(f"{path}: cannot read the PINS statement '{' '.join(tokens[:6])} ...'")
        name = unescape(tokens[1])

        # Split the statement into its + groups
        groups = []
        for token in tokens[2:]:
            if token == "+":
                groups.append([])
            elif groups:
                groups[-1].append(token)
            else:
                raise LayoutError(f"{path}: pin {name}: unexpected '{token}'")

        uses = [group[1] for group in groups if len(group) > 1 and group[0] == "USE"]
        if name in SUPPLIES or SUPPLY_USES.intersection(uses):
            continue

        # Collect the shapes and the location of each port
        ports = [{"shapes": [], "place": None}]
        for group in groups:
            if not group:
                continue
            keyword = group[0]
            if keyword == "PORT":
                ports.append({"shapes": [], "place": None})
            elif keyword in ("LAYER", "POLYGON"):
                points = def_points(group, name)
                if len(points) < 2:
                    raise LayoutError(f"{path}: pin {name}: {keyword} has fewer than two points")
                xs = [x for x, _ in points]
                ys = [y for _, y in points]
                ports[-1]["shapes"].append((min(xs), min(ys), max(xs), max(ys)))
            elif keyword == "VIA":
                raise LayoutError(f"{path}: pin {name}: VIA ports are not handled")
            elif keyword in ("PLACED", "FIXED", "COVER"):
                points = def_points(group, name)
                orient = group[-1]
                if len(points) != 1 or group[-2] != ")":
                    raise LayoutError(f"{path}: pin {name}: cannot read its {keyword} location")
                if orient != "N":
                    raise LayoutError(f"{path}: pin {name}: orientation {orient} is not handled, only N")
                ports[-1]["place"] = points[0]

        shapes = []
        for port in ports:
            if not port["shapes"] and port["place"] is None:
                continue
            if port["place"] is None:
                raise LayoutError(f"{path}: pin {name} is not placed")
            if not port["shapes"]:
                raise LayoutError(f"{path}: pin {name} has a location but no shape")
            x, y = port["place"]
            for box in port["shapes"]:
                shapes.append(((box[0] + x) / scale, (box[1] + y) / scale,
                               (box[2] + x) / scale, (box[3] + y) / scale))
        if not shapes:
            raise LayoutError(f"{path}: pin {name} has no shape")
        if name in pins:
            raise LayoutError(f"{path}: pin {name} appears twice")
        pins[name] = shapes
    return die, pins


# LEF reading

def lef_tokens(path):
    with open(path, errors="replace") as lines:
        text = "".join(re.sub(r"#.*", "", line) for line in lines)
    return text.replace(";", " ; ").split()


def skip_statement(tokens, index):
    while index < len(tokens) and tokens[index] != ";":
        index += 1
    return index + 1


def lef_numbers(tokens, index, path, name):
    values = []
    while index < len(tokens) and tokens[index] != ";":
        if tokens[index] != "MASK":
            try:
                values.append(float(tokens[index]))
            except ValueError:
                raise LayoutError(f"{path}: pin {name}: cannot read '{tokens[index]}' as a coordinate")
            index += 1
        else:
            index += 2
    return values, index + 1


def read_lef_pin(tokens, index, path, name):
    use = None
    shapes = []
    while index < len(tokens):
        token = tokens[index]
        if token == "END":
            if index + 1 < len(tokens) and tokens[index + 1] == name:
                return use, shapes, index + 2
            raise LayoutError(f"{path}: pin {name}: END without its name")
        if token == "USE":
            use = tokens[index + 1] if index + 1 < len(tokens) else None
            index = skip_statement(tokens, index)
        elif token == "PORT":
            index += 1
            while index < len(tokens) and tokens[index] != "END":
                keyword = tokens[index]
                if keyword in ("RECT", "POLYGON"):
                    values, index = lef_numbers(tokens, index + 1, path, name)
                    if len(values) < 4 or len(values) % 2:
                        raise LayoutError(f"{path}: pin {name}: {keyword} has an odd or short list of coordinates")
                    xs = values[0::2]
                    ys = values[1::2]
                    shapes.append((min(xs), min(ys), max(xs), max(ys)))
                elif keyword == "VIA":
                    raise LayoutError(f"{path}: pin {name}: VIA ports are not handled")
                else:
                    index = skip_statement(tokens, index)
            index += 1
        else:
            index = skip_statement(tokens, index)
    raise LayoutError(f"{path}: pin {name} has no END")


def read_lef(path):
    tokens = lef_tokens(path)
    macros = [index for index, token in enumerate(tokens) if token == "MACRO"]
    if len(macros) != 1:
        raise LayoutError(f"{path}: {len(macros)} MACRO statements, expected one")
    index = macros[0] + 2
    size = None
    pins = {}
    while index < len(tokens):
        token = tokens[index]
        if token == "END" and index + 1 < len(tokens) and tokens[index + 1] == tokens[macros[0] + 1]:
            break
        if token == "SIZE":
            try:
                size = (float(tokens[index + 1]), float(tokens[index + 3]))
            except (IndexError, ValueError):
                raise LayoutError(f"{path}: cannot read the SIZE statement")
            index = skip_statement(tokens, index)
        elif token == "ORIGIN":
            values, index = lef_numbers(tokens, index + 1, path, "ORIGIN")
            if any(abs(value) > TOLERANCE_UM for value in values):
                raise LayoutError(f"{path}: ORIGIN {values} is not handled, only 0 0")
        elif token == "PIN":
            name = tokens[index + 1]
            use, shapes, index = read_lef_pin(tokens, index + 2, path, name)
            name = unescape(name)
            if use in SUPPLY_USES or name in SUPPLIES:
                continue
            if not shapes:
                raise LayoutError(f"{path}: pin {name} has no shape")
            if name in pins:
                raise LayoutError(f"{path}: pin {name} appears twice")
            pins[name] = shapes
        elif token == "OBS":
            while index < len(tokens) and tokens[index] != "END":
                index += 1
            index += 1
        else:
            index = skip_statement(tokens, index)
    else:
        raise LayoutError(f"{path}: the MACRO has no END")
    if size is None:
        raise LayoutError(f"{path}: no SIZE statement")
    return (0.0, 0.0, size[0], size[1]), pins


# Edge and order

def touches(value, edge):
    return abs(value - edge) <= TOLERANCE_UM


def pin_order(path):
    """Return the pins of each edge in order, or raise LayoutError."""
    if path.endswith(".lef"):
        die, pins = read_lef(path)
    else:
        die, pins = read_def(path)
    x_low, y_low, x_high, y_high = die
    placed = {edge: [] for edge in EDGES}
    problems = []
    for name, shapes in pins.items():
        found = {}
        for box in shapes:
            sides = []
            if touches(box[0], x_low):
                sides.append("west")
            if touches(box[2], x_high):
                sides.append("east")
            if touches(box[3], y_high):
                sides.append("north")
            if touches(box[1], y_low):
                sides.append("south")
            for side in sides:
                found.setdefault(side, []).append(box)
        if len(found) != 1:
            where = " and ".join(sorted(found)) if found else "none of the four edges"
            problems.append(f"pin {name} touches {where}")
            continue
        edge, boxes = next(iter(found.items()))
        if edge in ("west", "east"):
            key = -(min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2
        else:
            key = (min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2
        placed[edge].append((key, name))
    if problems:
        raise LayoutError(f"{path}: " + "; ".join(problems[:LIST_LIMIT])
                          + (f"; and {len(problems) - LIST_LIMIT} more" if len(problems) > LIST_LIMIT else ""))
    return {edge: [name for _, name in sorted(placed[edge])] for edge in EDGES}


def edge_counts(order):
    return ", ".join(f"{edge} {len(order[edge])}" for edge in EDGES)


def read_reference(path):
    order = {edge: [] for edge in EDGES}
    problems = []
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            match = REFERENCE_LINE.match(text)
            if not match:
                problems.append(f"{path}:{number}: cannot read '{text}'")
                continue
            edge, index, name = match.group(1), int(match.group(2)), match.group(3)
            if index != len(order[edge]):
                problems.append(f"{path}:{number}: index {index} on the {edge} edge, expected {len(order[edge])}")
            order[edge].append(name)
    counts = Counter(name for edge in EDGES for name in order[edge])
    repeated = sorted(name for name, count in counts.items() if count > 1)
    if repeated:
        problems.append(f"{path}: names listed more than once: {', '.join(repeated[:LIST_LIMIT])}")
    return order, problems


# Sub-commands

def write(layout, out):
    print(f"pin order: reading {layout}", flush=True)
    try:
        order = pin_order(layout)
    except (OSError, LayoutError) as error:
        print(f"FAIL {error}")
        return 1
    total = sum(len(order[edge]) for edge in EDGES)
    if total == 0:
        print(f"FAIL no signal pin in {layout}")
        return 1
    with open(out, "w") as file:
        file.write("# Generated file: the order of the signal pins along each die edge.\n")
        file.write(f"# Command: python3 scripts/pin_order.py write {layout} {out}\n")
        file.write(f"# Source: {layout}\n")
        file.write("# West and east run from north to south, north and south from west to east.\n")
        for edge in EDGES:
            for index, name in enumerate(order[edge]):
                file.write(f"{edge} {index} {name}\n")
    print(f"pin order: {total} pins ({edge_counts(order)}) written to {out}")
    return 0


def listed(names):
    shown = ", ".join(names[:LIST_LIMIT])
    if len(names) > LIST_LIMIT:
        shown += f" and {len(names) - LIST_LIMIT} more"
    return shown


def compare(reference_path, layout):
    failures = []

    def report(ok, message):
        print(f"{'ok  ' if ok else 'FAIL'} {message}", flush=True)
        if not ok:
            failures.append(message)

    # Read the reference
    print(f"pin order: reading {reference_path}", flush=True)
    try:
        reference, problems = read_reference(reference_path)
    except OSError as error:
        reference, problems = None, [str(error)]
    for problem in problems[:LIST_LIMIT]:
        report(False, problem)
    if len(problems) > LIST_LIMIT:
        report(False, f"{len(problems) - LIST_LIMIT} more lines of the reference cannot be read")
    if reference is not None and not problems:
        count = sum(len(reference[edge]) for edge in EDGES)
        report(count > 0, f"reference: {count} pins ({edge_counts(reference)})")
        if count == 0:
            reference = None

    # Read the layout
    print(f"pin order: reading {layout}", flush=True)
    try:
        order = pin_order(layout)
    except (OSError, LayoutError) as error:
        order = None
        report(False, str(error))
    if order is not None:
        count = sum(len(order[edge]) for edge in EDGES)
        report(count > 0, f"layout: {count} pins ({edge_counts(order)})")
        if count == 0:
            order = None

    if reference is not None and order is not None and not problems:

        # Compare the names
        reference_edge = {name: edge for edge in EDGES for name in reference[edge]}
        layout_edge = {name: edge for edge in EDGES for name in order[edge]}
        missing = sorted(set(reference_edge) - set(layout_edge))
        extra = sorted(set(layout_edge) - set(reference_edge))
        if missing:
            report(False, f"missing from the layout ({len(missing)}): {listed(missing)}")
        if extra:
            report(False, f"not in the reference ({len(extra)}): {listed(extra)}")
        if not missing and not extra:
            report(True, f"the same {len(reference_edge)} pin names")

        # Compare the edges
        moved = [f"{name} {reference_edge[name]} to {layout_edge[name]}"
                 for name in sorted(set(reference_edge) & set(layout_edge))
                 if reference_edge[name] != layout_edge[name]]
        if moved:
            report(False, f"on another edge ({len(moved)}): {listed(moved)}")
        else:
            report(True, "every pin on the same edge")

        # Compare the order along each edge
        for edge in EDGES:
            expected = [name for name in reference[edge] if layout_edge.get(name) == edge]
            found = [name for name in order[edge] if reference_edge.get(name) == edge]
            if not expected and not found:
                continue
            differ = [(index, want, got) for index, (want, got) in enumerate(zip(expected, found)) if want != got]
            if differ:
                shown = ", ".join(f"position {index} holds {got} where the reference has {want}"
                                  for index, want, got in differ[:ORDER_LIMIT])
                more = f" and {len(differ) - ORDER_LIMIT} more" if len(differ) > ORDER_LIMIT else ""
                report(False, f"{edge} edge order differs at {len(differ)} of {len(expected)} positions: {shown}{more}")
            else:
                report(True, f"{edge} edge: {len(expected)} {'pin' if len(expected) == 1 else 'pins'} in the same order")

    if failures:
        print(f"pin order check FAILED ({len(failures)})")
        return 1
    print("pin order check passed")
    return 0


def main(args):
    if len(args) == 3 and args[0] == "write":
        return write(args[1], args[2])
    if len(args) == 3 and args[0] == "compare":
        return compare(args[1], args[2])
    print("usage: scripts/pin_order.py write LAYOUT OUT\n"
          "       scripts/pin_order.py compare REFERENCE LAYOUT\n"
          "LAYOUT is a DEF or a LEF abstract (.lef)", file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

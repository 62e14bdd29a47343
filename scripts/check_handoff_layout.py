"""Hand-off layout read-back"""

import re
import sys

import klayout.db as db

TOP = "mdp_parser"
SIGNAL_LAYERS = {f"M{level}" for level in range(1, 8)}
SUPPLY_LAYER = "M9"
SUPPLIES = {"VDD", "VSS"}

failures = []


def fail(message):
    print(f"FAIL: {message}")
    failures.append(message)


def note(message):
    print(f"check: {message}")


def kit_macros(kit_path):
    for line in open(kit_path):
        match = re.match(r"set kit\(macros\) \{?([^}]*)\}?$", line.strip())
        if match:
            return set(match.group(1).split())
    raise SystemExit(f"no macro list in {kit_path}")


def netlist_ports(path):
    text = open(path).read()
    header_end = text.index(");")
    ports = {}
    for direction, high, low, name in re.findall(
        r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", text[header_end:], re.M
    ):
        if high == "":
            ports[name] = direction
        else:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = direction
    if not ports:
        raise SystemExit(f"no ports found in {path}")
    return ports


def def_outline(path):
    """Die box in um and the pin names, read from the DEF text."""
    units = None
    die = None
    pins = set()
    in_pins = False
    with open(path) as stream:
        for line in stream:
            if units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if die is None:
                match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    die = [int(value) / units for value in match.groups()]
            if line.startswith("PINS "):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins:
                match = re.match(r"\s*- (\S+) ", line)
                if match:
                    pins.add(match.group(1).replace("\\", ""))
    if die is None or not pins:
        raise SystemExit(f"no die or no pins in {path}")
    return db.DBox(*die), pins


def boxes_equal(first, second, tolerance=0.001):
    return all(
        abs(a - b) <= tolerance
        for a, b in zip((first.left, first.bottom, first.right, first.top),
                        (second.left, second.bottom, second.right, second.top))
    )


def labels_by_layer(layout, cell):
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            if shape.is_text():
                found.setdefault(shape.text_string, []).append((info, shape.dtext))
    return found


def check_edges(kind, labels, die, ports):
    sides = {"west": 0, "east": 0}
    for name in ports:
        for _, text in labels.get(name, []):
            x = text.x
            if abs(x - die.left) <= 0.2:
                sides["west"] += 1
            elif abs(x - die.right) <= 0.2:
                sides["east"] += 1
            else:
                fail(f"{kind}: label {name} at x = {x:.3f} um is on no short edge")
            break
    return sides


def check_gds(path, die, ports, macros):
    note(f"reading {path}")
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [TOP]:
        fail(f"GDS: top cells {tops}, expected {TOP}")
        return
    top = layout.top_cell()
    box = top.dbbox()
    if not boxes_equal(box, die):
        fail(f"GDS: top cell spans {box}, the DEF die is {die}")
    note(f"GDS: top cell {TOP} spans {box.width():.3f} by {box.height():.3f} um")

    # Labels of the pins
    labels = labels_by_layer(layout, top)
    missing = sorted(set(ports) - set(labels))
    for name in missing[:20]:
        fail(f"GDS: port {name} has no label")
    if len(missing) > 20:
        fail(f"GDS: {len(missing) - 20} more ports have no label")
    for name in sorted(SUPPLIES - set(labels)):
        fail(f"GDS: supply {name} has no label")
    extra = sorted(set(labels) - set(ports) - SUPPLIES)
    for name in extra[:20]:
        fail(f"GDS: label {name} names no port")
    sides = check_edges("GDS", labels, die, ports)
    note(f"GDS: {len(set(labels) & set(ports))} port labels, {sides['west']} on the west edge, {sides['east']} on the east edge")

    # Macros without a layout
    counts = {}
    for inst in top.each_inst():
        counts[inst.cell.name] = counts.get(inst.cell.name, 0) + inst.size()
    for cell in layout.each_cell():
        if not cell.is_empty() or cell.name == TOP:
            continue
        if cell.name in macros:
            note(f"GDS: {cell.name} ({counts.get(cell.name, 0)} instances) is an empty cell: the kit has no layout for it")
        else:
            fail(f"GDS: cell {cell.name} is empty and is no macro of the kit")


def check_lef(path, die, ports):
    note(f"reading {path}")
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.produce_obstructions = True
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(path, options)
    cell = layout.cell(TOP)
    if cell is None:
        fail(f"LEF: no macro {TOP}")
        return
    outline = None
    pin_layers = {}
    obstructed = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = info.name
        shapes = cell.shapes(index)
        if name == "OUTLINE":
            outline = cell.bbox(index).to_dtype(layout.dbu)
        elif name.endswith(".OBS"):
            if name[:-4] == SUPPLY_LAYER and not shapes.is_empty():
                fail(f"LEF: an obstruction on {SUPPLY_LAYER} lies over the supply pins")
            if boxes_equal(cell.bbox(index).to_dtype(layout.dbu), db.DBox(0, 0, die.width(), die.height())):
                obstructed.add(name[:-4])
        elif name.endswith(".LABEL"):
            for shape in shapes.each():
                if shape.is_text():
                    pin_layers.setdefault(shape.text_string, set()).add(name[:-6])
    die_at_origin = db.DBox(0, 0, die.width(), die.height())
    if outline is None or not boxes_equal(outline, die_at_origin):
        fail(f"LEF: size {outline}, the DEF die is {die.width():.3f} by {die.height():.3f} um")
    else:
        note(f"LEF: size {outline.width():.3f} by {outline.height():.3f} um, as the DEF die")

    missing = sorted(set(ports) - set(pin_layers))
    for name in missing[:20]:
        fail(f"LEF: port {name} has no pin")
    if len(missing) > 20:
        fail(f"LEF: {len(missing) - 20} more ports have no pin")
    extra = sorted(set(pin_layers) - set(ports) - SUPPLIES)
    for name in extra[:20]:
        fail(f"LEF: pin {name} names no port")
    for name in SUPPLIES:
        if pin_layers.get(name) != {SUPPLY_LAYER}:
            fail(f"LEF: supply pin {name} on {sorted(pin_layers.get(name, []))}, expected {SUPPLY_LAYER}")
    wrong = sorted(name for name in ports if name in pin_layers and not pin_layers[name] <= SIGNAL_LAYERS)
    for name in wrong[:20]:
        fail(f"LEF: pin {name} on {sorted(pin_layers[name])}")
    for layer in sorted(SIGNAL_LAYERS - obstructed):
        fail(f"LEF: no obstruction over the block on {layer}")
    used = sorted({layer for layers in pin_layers.values() for layer in layers})
    note(f"LEF: {len(set(pin_layers) & set(ports))} signal pins and {len(SUPPLIES & set(pin_layers))} supply pins on {', '.join(used)}, obstructions on {', '.join(sorted(obstructed))}")


def main():
    if len(sys.argv) != 5:
        raise SystemExit("usage: check_handoff_layout.py HANDOFF_DIR FINAL_DEF KIT_TCL NETLIST")
    handoff_dir, def_path, kit_path, netlist = sys.argv[1:5]
    ports = netlist_ports(netlist)
    note(f"{len(ports)} ports in {netlist}")
    die, def_pins = def_outline(def_path)
    note(f"DEF die {die.width():.3f} by {die.height():.3f} um, {len(def_pins)} pins")
    if def_pins != set(ports) | SUPPLIES:
        fail(f"DEF: pins and netlist ports differ: {sorted(def_pins ^ (set(ports) | SUPPLIES))[:10]}")

    check_gds(f"{handoff_dir}/mdp_parser.gds", die, ports, kit_macros(kit_path))
    check_lef(f"{handoff_dir}/mdp_parser.lef", die, ports)

    if failures:
        print(f"check: {len(failures)} failures")
        sys.exit(1)
    print("check: layout passed")


if __name__ == "__main__":
    main()

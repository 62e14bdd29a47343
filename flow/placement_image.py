"""Picture of the placement, cells shaded by unit."""

import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

WIDTH_PX = 1200
# Nets with more pins than this (clocks, resets, scan enable) carry no unit
# from one cell to the next.
UNIT_NET_PINS = 16
SRAM = "fakeram_256x64"
PALETTE = [0x1f5fd0, 0x2ca02c, 0xe07b00, 0xd62728, 0x9467bd, 0x17becf, 0xbcbd22, 0xe377c2, 0x8c564b]
CLOCK_COLOUR = 0x505050
SPARE_COLOUR = 0xff00ff
UNASSIGNED_COLOUR = 0xb0b0b0
OUTLINE_COLOUR = 0x000000
MACRO_COLOUR = 0xe8e8e8
PIN_COLOUR = 0xc00000
LEGEND_UM = 14.0
MARGIN_UM = 3.0
LABEL_UM = 3.2


def read_kit(path):
    kit = {}
    for line in open(path):
        match = re.match(r"set kit\(([\w,]+)\) (.*)$", line.strip())
        if match:
            kit[match.group(1)] = match.group(2).strip("{}").split()
    return kit


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {"cells": {}, "nets": [], "pins": [], "rows": []}
    section = None
    net = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            design["dbu"] = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            design["die"] = numbers
        elif words[0] == "ROW":
            x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
            design["rows"].append((x, y, x + count * step))
        elif words[0] in ("COMPONENTS", "PINS", "NETS"):
            section = words[0]
        elif words[0] == "END":
            section = None
        elif section == "COMPONENTS" and words[0] == "-":
            name, master = words[1].replace("\\", ""), words[2]
            if master.startswith(("FILLER", "TAPCELL", "DECAP")):
                continue
            at = words.index("(")
            design["cells"][name] = (master, int(words[at + 1]), int(words[at + 2]), words[at + 4])
        elif section == "PINS":
            if words[0] == "-":
                net = words[1]
            elif "FIXED" in words or "PLACED" in words:
                at = words.index("(")
                if net not in ("VDD", "VSS"):
                    design["pins"].append((net, int(words[at + 1]), int(words[at + 2])))
        elif section == "NETS":
            if words[0] == "-":
                net = []
                design["nets"].append(net)
                line = line.split(" - ", 1)[1]
            elif net is None:
                continue
            head = line.split(" + ", 1)[0]
            for match in re.finditer(r"\(\s*(\S+)\s+\S+\s*\)", head):
                if match.group(1) != "PIN":
                    net.append(match.group(1).replace("\\", ""))
            if " + " in line or line.lstrip().startswith(("+", "NEW")) or ";" in line:
                net = None
    for key in ("dbu", "die"):
        if key not in design:
            raise SystemExit(f"placement image: no {key} in {path}")
    if not design["cells"] or not design["rows"]:
        raise SystemExit(f"placement image: no cells or rows in {path}")
    return design


def unit_of(name):
    if name.startswith("u_") and "." in name:
        return name.split(".", 1)[0]
    return None


def assign_units(cells, nets):
    """Give each cell the unit of its name, or of the nearest named cells."""
    units = {name: unit_of(name) for name in cells}
    for name in cells:
        if name.startswith("clkbuf_"):
            units[name] = "clock tree"
        elif name.startswith("spare_"):
            units[name] = "spares"
    neighbours = defaultdict(list)
    for members in nets:
        if len(members) > UNIT_NET_PINS:
            continue
        for name in members:
            neighbours[name].extend(member for member in members if member != name)

    # Spread the units outward one net at a time, by majority of the
    # neighbours that already have one
    frontier = [name for name, unit in units.items() if unit and unit not in ("clock tree", "spares")]
    while frontier:
        votes = defaultdict(Counter)
        for name in frontier:
            for other in neighbours[name]:
                if other in units and units[other] is None:
                    votes[other][units[name]] += 1
        for name, counter in votes.items():
            units[name] = counter.most_common(1)[0][0]
        frontier = list(votes)
    return units


def cell_box(x, y, orient, size, dbu):
    width, height = round(size[0] * dbu), round(size[1] * dbu)
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + width, y + height)


def add_layer(styles, layout, index, colour, solid=True, width=1):
    node = lay.LayerPropertiesNode()
    node.source = f"{index}/0@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0 if solid else 1
    node.width = width
    styles.append(node)
    return layout.layer(index, 0)


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: placement_image.py KIT DEF PNG")
    kit_file, def_file, png_file = sys.argv[1:]
    kit = read_kit(kit_file)
    sizes = read_sizes(kit["cell_lefs"] + kit["macro_lefs"])
    print(f"placement image: reading {def_file}")
    design = read_def(def_file)
    dbu = design["dbu"]
    cells = design["cells"]
    missing = sorted({master for master, *_ in cells.values() if master not in sizes})
    if missing:
        raise SystemExit(f"placement image: no LEF size for {', '.join(missing)}")
    units = assign_units(cells, design["nets"])
    print(f"placement image: {len(cells)} cells, {len(design['nets'])} nets, {len(design['pins'])} pins")

    # Order the units by cell count, the clock tree and unassigned cells last
    counts = Counter(unit or "unassigned" for name, unit in units.items() if cells[name][0] != SRAM)
    named = [unit for unit, _ in counts.most_common() if unit not in ("clock tree", "spares", "unassigned")]
    colours = {unit: PALETTE[index % len(PALETTE)] for index, unit in enumerate(named)}
    colours["clock tree"] = CLOCK_COLOUR
    colours["spares"] = SPARE_COLOUR
    colours["unassigned"] = UNASSIGNED_COLOUR
    legend = named + [unit for unit in ("clock tree", "spares", "unassigned") if counts[unit]]

    layout = db.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("placement")
    styles = []

    # Draw the core and the macros
    core_layer = add_layer(styles, layout, 1, 0x808080, solid=False)
    row_ys = sorted({row[1] for row in design["rows"]})
    row_height = min(upper - lower for lower, upper in zip(row_ys, row_ys[1:]))
    x0 = min(row[0] for row in design["rows"])
    x1 = max(row[2] for row in design["rows"])
    top.shapes(core_layer).insert(db.Box(x0, row_ys[0], x1, row_ys[-1] + row_height))
    macro_layer = add_layer(styles, layout, 2, MACRO_COLOUR)
    macro_frame = add_layer(styles, layout, 3, 0x303030, solid=False, width=2)
    macros = []
    for name, (master, x, y, orient) in cells.items():
        if master == SRAM:
            box = cell_box(x, y, orient, sizes[master], dbu)
            top.shapes(macro_layer).insert(box)
            top.shapes(macro_frame).insert(box)
            macros.append((name, box))
    if len(macros) != 16:
        raise SystemExit(f"placement image: expected 16 {SRAM} macros, found {len(macros)}")

    # Shade the standard cells by unit
    unit_layers = {unit: add_layer(styles, layout, 10 + index, colours[unit]) for index, unit in enumerate(legend)}
    for name, (master, x, y, orient) in cells.items():
        if master == SRAM:
            continue
        unit = units[name] or "unassigned"
        top.shapes(unit_layers[unit]).insert(cell_box(x, y, orient, sizes[master], dbu))

    # Frame each spare group
    groups = defaultdict(list)
    for name, (master, x, y, orient) in cells.items():
        match = re.match(r"spare_g(\d+)_", name)
        if match:
            groups[match.group(1)].append(cell_box(x, y, orient, sizes[master], dbu))
    spare_frame = add_layer(styles, layout, 7, SPARE_COLOUR, solid=False, width=2)
    for boxes in groups.values():
        frame = db.Box()
        for box in boxes:
            frame += box
        top.shapes(spare_frame).insert(frame.enlarged(round(1.5 * dbu), round(1.5 * dbu)))

    # Mark the pins, outward from the die edge
    pin_layer = add_layer(styles, layout, 4, PIN_COLOUR)
    die = db.Box(*design["die"])
    tick = round(1.5 * dbu)
    sides = Counter()
    for _, x, y in design["pins"]:
        if x < die.center().x:
            top.shapes(pin_layer).insert(db.Box(die.left - tick, y - 40, die.left, y + 40))
            sides["west"] += 1
        else:
            top.shapes(pin_layer).insert(db.Box(die.right, y - 40, die.right + tick, y + 40))
            sides["east"] += 1
    die_layer = add_layer(styles, layout, 5, OUTLINE_COLOUR, solid=False, width=2)
    top.shapes(die_layer).insert(die)

    # Label the macros by bank and column, and draw the legend under the die
    label_layer = add_layer(styles, layout, 6, 0x000000)
    text = db.TextGenerator.default_generator()
    for name, box in macros:
        match = re.search(r"g_bank\[(\d+)\].*g_column\[(\d+)\]", name)
        words = [f"bank {match.group(1)}", f"col {match.group(2)}"] if match else [name]
        for line, word in enumerate(words):
            region = text.text(word, layout.dbu, LABEL_UM)
            shift = db.Vector(box.center().x - region.bbox().width() // 2,
                              box.center().y - round(line * 1.6 * LABEL_UM * dbu))
            top.shapes(label_layer).insert(region.moved(shift))
    legend_x = die.left
    legend_y = die.bottom - round((LEGEND_UM - 4.0) * dbu)
    swatch = round(LABEL_UM * dbu)
    for unit in legend:
        top.shapes(unit_layers[unit]).insert(db.Box(legend_x, legend_y, legend_x + swatch, legend_y + swatch))
        region = text.text(unit, layout.dbu, LABEL_UM)
        top.shapes(label_layer).insert(region.moved(db.Vector(legend_x + swatch + swatch // 2, legend_y)))
        legend_x += swatch * 2 + region.bbox().width() + round(5.0 * dbu)

    # Render
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for node in styles:
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    margin = MARGIN_UM
    frame = db.DBox(die.left / dbu - margin, die.bottom / dbu - LEGEND_UM - margin,
                    die.right / dbu + margin, die.top / dbu + margin)
    height_px = round(WIDTH_PX * frame.height() / frame.width())
    view.resize(WIDTH_PX, height_px)
    view.zoom_box(frame)
    view.save_image(png_file, WIDTH_PX, height_px)
    print(f"placement image: wrote {png_file} ({WIDTH_PX} x {height_px})")

    # Caption
    print("caption: The placed block, with the die outline in black and the core in grey. The sixteen")
    print(f"caption: {SRAM} macros are labelled by bank and column. Standard cells are shaded by unit:")
    print("caption: a cell named after its RTL register by that unit, and a cell that synthesis or repair")
    print("caption: named by the unit of its nearest named neighbours in the netlist. Fill, taps and end")
    print(f"caption: caps are left out. Red ticks mark the {sides['west']} west and {sides['east']} east pins.")
    if groups:
        print(f"caption: Magenta frames mark the {len(groups)} spare cell groups.")
    for unit in legend:
        print(f"unit: {unit:<14} #{colours[unit]:06x} {counts[unit]:6d} cells")


if __name__ == "__main__":
    main()

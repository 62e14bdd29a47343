"""Picture of global route congestion per gcell."""

import sys
from collections import defaultdict

import klayout.db as db
import klayout.lay as lay

WIDTH_PX = 1200
# Upper bounds of the usage bins, as a share of capacity, with their colours
BINS = [
    (0.3, 0xf4f4f4, "up to 30%"),
    (0.5, 0xfff2a8, "30 to 50%"),
    (0.7, 0xffd24d, "50 to 70%"),
    (0.8, 0xff9a1f, "70 to 80%"),
    (0.9, 0xf05a14, "80 to 90%"),
    (1.0, 0xc0101a, "90 to 100%"),
    (float("inf"), 0x8000a0, "over 100%"),
]
TEXT_UM = 3.2
GAP_UM = 8.0
MARGIN_UM = 3.0


def read_grid(path):
    grid = {"macros": [], "spares": [], "keepouts": [], "layers": defaultdict(dict)}
    layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "dbu":
            grid["dbu"] = int(words[1])
        elif words[0] == "die":
            grid["die"] = db.Box(*map(int, words[1:5]))
        elif words[0] in ("grid_x", "grid_y"):
            grid[words[0]] = [int(word) for word in words[1:]]
        elif words[0] == "macro":
            grid["macros"].append(db.Box(*map(int, words[1:5])))
        elif words[0] == "keepout":
            grid["keepouts"].append(db.Box(*map(int, words[1:5])))
        elif words[0] == "spares":
            grid["spares"].append(db.Box(*map(int, words[1:5])))
        elif words[0] == "layer":
            layer = (words[1], words[2])
        elif layer and len(words) == 4:
            x, y = int(words[0]), int(words[1])
            grid["layers"][layer][(x, y)] = (float(words[2]), float(words[3]))
        else:
            raise SystemExit(f"congestion image: unparsed line in {path}: {line.strip()}")
    for key in ("dbu", "die", "grid_x", "grid_y"):
        if key not in grid:
            raise SystemExit(f"congestion image: no {key} in {path}")
    if not grid["layers"]:
        raise SystemExit(f"congestion image: no layer usage in {path}")
    return grid


def edges(starts, end):
    return list(zip(starts, starts[1:] + [end]))


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: congestion_image.py GRID PNG")
    grid_file, png_file = sys.argv[1:]
    print(f"congestion image: reading {grid_file}")
    grid = read_grid(grid_file)
    dbu = grid["dbu"]
    die = grid["die"]
    columns = edges(grid["grid_x"], die.right)
    rows = edges(grid["grid_y"], die.top)

    # Find the layers that each macro blocks
    # The router counts a blocked track as used, so a layer that is full in
    # every gcell over a macro is the macro's obstruction, not wiring. Leave
    # such layers out over that macro.
    def blocked_under(boxes):
        found = set()
        for box in boxes:
            inside = [(x, y) for x, (x0, x1) in enumerate(columns) for y, (y0, y1) in enumerate(rows)
                      if box.contains(db.Point((x0 + x1) // 2, (y0 + y1) // 2))]
            for layer, cells in grid["layers"].items():
                if inside and all(cells.get(key, (0.0, 0.0))[0] >= cells.get(key, (0.0, 0.0))[1] for key in inside):
                    found.update((layer, key) for key in inside)
        return found

    blocked = blocked_under(grid["macros"])
    print(f"congestion image: {len(blocked)} layer gcells over the macros left out as blocked")

    # No wire can enter a routing keep-out, and the router gives the gcell
    # edges at its border no tracks either, so every gcell that a keep-out
    # covers, or that lies next to one, is left out on each layer where it
    # reads full.
    if grid["keepouts"]:
        kept_out = set()
        for box in grid["keepouts"]:
            touched = [(x, y) for x, (x0, x1) in enumerate(columns) for y, (y0, y1) in enumerate(rows)
                       if box.enlarged(x1 - x0, y1 - y0).overlaps(db.Box(x0, y0, x1, y1))]
            for layer, cells in grid["layers"].items():
                kept_out.update((layer, key) for key in touched
                                if key in cells and cells[key][0] >= cells[key][1])
        kept_out -= blocked
        blocked |= kept_out
        print(f"congestion image: {len(kept_out)} layer gcells at the {len(grid['keepouts'])} routing keep-outs left out as blocked")

    # Sum usage and capacity over the layers of each direction
    panels = []
    for direction in ("HORIZONTAL", "VERTICAL"):
        names = sorted(name for name, layer_direction in grid["layers"] if layer_direction == direction)
        totals = defaultdict(lambda: [0.0, 0.0])
        for name in names:
            for key, (usage, capacity) in grid["layers"][(name, direction)].items():
                if ((name, direction), key) in blocked:
                    continue
                totals[key][0] += usage
                totals[key][1] += capacity
        if not totals:
            raise SystemExit(f"congestion image: no {direction.lower()} layer in {grid_file}")
        panels.append((direction.lower(), names, totals))

    layout = db.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("congestion")
    bin_layers = [layout.layer(10 + index, 0) for index in range(len(BINS))]
    outline_layer = layout.layer(1, 0)
    macro_layer = layout.layer(2, 0)
    text_layer = layout.layer(3, 0)
    spare_layer = layout.layer(4, 0)
    text = db.TextGenerator.default_generator()
    panel_pitch = die.height() + round((GAP_UM + TEXT_UM) * dbu)

    # Draw one panel per direction, the first on top
    for index, (direction, names, totals) in enumerate(panels):
        shift = db.Vector(0, -index * panel_pitch)
        counts = [0] * len(BINS)
        worst = 0.0
        for y, (y0, y1) in enumerate(rows):
            run_start = run_bin = None
            for x, (x0, x1) in enumerate(columns + [(die.right, die.right)]):
                usage, capacity = totals.get((x, y), (0.0, 0.0)) if x < len(columns) else (0.0, 0.0)
                if capacity > 0:
                    share = usage / capacity
                elif usage > 0:
                    share = float("inf")
                else:
                    share = None
                level = None
                if share is not None:
                    level = next(number for number, (bound, _, _) in enumerate(BINS) if share <= bound)
                    counts[level] += 1
                    worst = max(worst, share)
                if level != run_bin:
                    if run_bin is not None:
                        top.shapes(bin_layers[run_bin]).insert(db.Box(run_start, y0, x0, y1).moved(shift))
                    run_start, run_bin = x0, level
        top.shapes(outline_layer).insert(die.moved(shift))
        for macro in grid["macros"]:
            top.shapes(macro_layer).insert(macro.moved(shift))
        for group in grid["spares"]:
            top.shapes(spare_layer).insert(group.enlarged(round(1.5 * dbu), round(1.5 * dbu)).moved(shift))
        title = f"{direction} layers {' '.join(names)}"
        region = text.text(title, layout.dbu, TEXT_UM)
        top.shapes(text_layer).insert(region.moved(db.Vector(die.left, die.top + round(1.5 * dbu)) + shift))

        drawn = sum(counts)
        print(f"congestion image: {direction} ({' '.join(names)}): worst gcell {100.0 * worst:.1f}%, "
              + ", ".join(f"{label} {count}" for (_, _, label), count in zip(BINS, counts)) + f" of {drawn} gcells")

    # Draw the legend under the last panel
    legend_x = die.left
    legend_y = die.bottom - (len(panels) - 1) * panel_pitch - round((GAP_UM + TEXT_UM) * dbu)
    swatch = round(TEXT_UM * dbu)
    for layer, (_, _, label) in zip(bin_layers, BINS):
        top.shapes(layer).insert(db.Box(legend_x, legend_y, legend_x + swatch, legend_y + swatch))
        top.shapes(outline_layer).insert(db.Box(legend_x, legend_y, legend_x + swatch, legend_y + swatch))
        region = text.text(label, layout.dbu, TEXT_UM)
        top.shapes(text_layer).insert(region.moved(db.Vector(legend_x + swatch + swatch // 2, legend_y)))
        legend_x += 2 * swatch + region.bbox().width() + round(6.0 * dbu)

    # Render
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    styles = [(10 + index, colour, 0, 1) for index, (_, colour, _) in enumerate(BINS)]
    styles += [(2, 0x404040, 1, 1), (1, 0x000000, 1, 1), (3, 0x000000, 0, 1), (4, 0xff00ff, 1, 2)]
    for number, colour, pattern, width in styles:
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@1"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = pattern
        node.width = width
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    box = top.dbbox()
    frame = db.DBox(box.left - MARGIN_UM, box.bottom - MARGIN_UM, box.right + MARGIN_UM, box.top + MARGIN_UM)
    height_px = round(WIDTH_PX * frame.height() / frame.width())
    view.resize(WIDTH_PX, height_px)
    view.zoom_box(frame)
    view.save_image(png_file, WIDTH_PX, height_px)
    print(f"congestion image: wrote {png_file} ({WIDTH_PX} x {height_px})")

    # Caption
    print("caption: Global route usage against capacity in each gcell, summed over the horizontal")
    print("caption: and over the vertical signal layers. The router counts tracks under power straps,")
    print("caption: pins and obstructions as used. Over the macros, the layers that a macro blocks")
    print("caption: throughout are left out, and the macros are outlined in grey.")
    if grid["spares"]:
        print(f"caption: Magenta frames mark the {len(grid['spares'])} spare cell groups.")


if __name__ == "__main__":
    main()

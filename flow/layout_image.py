"""Picture of the routed layout."""

import sys

import klayout.db as db
import klayout.lay as lay

# Layers shown, with colours: the outline and M3 to M7, the lower drawn
# last. M1 and M2, which carry the rails of every row, and the power
# straps on M8 and M9 would cover the rest.
SHOWN = {
    (235, 0): 0x808080,
    (30, 0): 0x30c030,
    (40, 0): 0xe0a000,
    (50, 0): 0xc040c0,
    (60, 0): 0x00c0c0,
    (70, 0): 0xffffff,
}


def main():
    gds_file, png_file, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
    print(f"image: reading {gds_file}")
    view = lay.LayoutView()
    view.load_layout(gds_file)
    view.max_hier()
    view.clear_layers()
    layout = view.active_cellview().layout()
    present = {(layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes()}
    for key in sorted(SHOWN, reverse=True):
        if key not in present:
            continue
        node = lay.LayerPropertiesNode()
        node.source = f"{key[0]}/{key[1]}@1"
        node.fill_color = SHOWN[key]
        node.frame_color = SHOWN[key]
        node.dither_pattern = 1 if key == (235, 0) else 3
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    box = layout.top_cell().dbbox()
    height = int(width * box.height() / box.width())
    view.resize(width, height)
    view.zoom_fit()
    view.save_image(png_file, width, height)
    print(f"image: wrote {png_file} ({width} x {height})")


if __name__ == "__main__":
    main()

"""Stream the final DEF to GDS with the kit's cell layouts."""

import os
import re
import sys

import klayout.db as db


def read_kit(path):
    kit = {}
    for line in open(path):
        match = re.match(r"set kit\(([\w,]+)\) (.*)$", line.strip())
        if match:
            value = match.group(2)
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1]
            kit[match.group(1)] = value.split()
    return kit


def main():
    kit_file, def_file, gds_out = sys.argv[1:4]
    kit = read_kit(kit_file)
    platform = kit["platform"][0]
    tech_file = os.path.join(platform, "KLayout", "asap7.lyt")
    lef_files = kit["tech_lef"] + kit["cell_lefs"] + kit["macro_lefs"]
    cell_gds = []
    for vt in kit["vts"]:
        tag = vt.replace("VT", "")
        cell_gds.append(os.path.join(platform, "gds", f"asap7sc7p5t_28_{tag}_220121a.gds"))

    print(f"gds: reading {def_file}")
    technology = db.Technology.technology_from_xml(open(tech_file).read())
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in lef_files]
    config.read_lef_with_def = False

    # Take cells from the kit's layouts and keep them as instances. A macro
    # without a layout, such as the SRAM, is left an empty cell.
    libraries = []
    for path in cell_gds:
        print(f"gds: cells from {path}")
        library = db.Layout()
        library.read(path)
        libraries.append(library)
    config.macro_layouts = libraries
    config.macro_resolution_mode = 2
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()

    # Report the cells left empty
    used = set()
    for inst in top.each_inst():
        used.add(inst.cell.name)
    empty = sorted(name for name in used if layout.cell(name).is_empty())
    print(f"gds: top cell {top.name}, {len(used)} cell types, empty: {' '.join(empty) or 'none'}")

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    layout.write(gds_out, save)
    print(f"gds: wrote {gds_out}")


if __name__ == "__main__":
    main()

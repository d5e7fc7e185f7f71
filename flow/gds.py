#!/usr/bin/env python3
"""Usage: gds.py DEF GDS

Streams the routed DEF out to GDS with the cells' own layouts. PLATFORM_DIR,
LIB_FLAVORS and MACRO_MASTERS come from the environment as the flow sets them.
"""

import os
import pathlib
import sys

import klayout.db as db


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    def_path, gds_path = sys.argv[1:]
    platform = pathlib.Path(os.environ["PLATFORM_DIR"])
    flavors = os.environ["LIB_FLAVORS"].split()
    macros = os.environ["MACRO_MASTERS"].split()

    technology = db.Technology()
    technology.load(str(platform / "KLayout" / "asap7.lyt"))
    options = technology.load_layout_options

    # The .lyt names its LEF files relative to the DEF's folder, and a DEF
    # read from anywhere else loses its vias with a warning only. The LEF
    # files are therefore given here by full path.
    lef_files = [platform / "lef" / "asap7_tech_1x_201209.lef"]
    lef_files += [platform / "lef" / f"asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in flavors]
    lef_files += [platform / "lef" / f"{macro}.lef" for macro in macros]
    for path in lef_files:
        if not path.is_file():
            sys.exit(f"gds.py: {path} not found")
    options.lefdef_config.lef_files = [str(path) for path in lef_files]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()

    # cell views from LEF are replaced by the cells' layouts
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for flavor in flavors:
        layout.read(str(platform / "gds" / f"asap7sc7p5t_28_{flavor}_220121a.gds"))

    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(top.name).copy_tree(top)

    # The fakeram macros ship no layout and stay empty black boxes.
    problems = []
    for cell in result.each_cell():
        if cell.name == top.name:
            continue
        if cell.is_empty() and cell.name not in macros:
            problems.append(f"cell {cell.name} has no layout")
        if cell.parent_cells() == 0:
            problems.append(f"cell {cell.name} is not placed in {top.name}")
    vias = sum(1 for cell in result.each_cell() if cell.name.startswith("VIA"))
    if vias == 0:
        problems.append("no via cells in the layout")
    if problems:
        for problem in problems:
            print(f"gds.py: {problem}")
        sys.exit(1)

    # no dates in the library and cell headers, so that a rebuild gives the same file
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    result.write(gds_path, options)
    print(f"wrote {gds_path}: {sum(1 for _ in result.each_cell())} cells, {vias} via cells")


if __name__ == "__main__":
    main()

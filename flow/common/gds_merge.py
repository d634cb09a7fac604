"""Streams a routed DEF to GDS with the cells' own layouts, kept as instances.

Usage: python gds_merge.py TECH.lyt DESIGN.def TOP OUT.gds LEF[,LEF...] CELLS.gds...

GDS_ALLOW_EMPTY, a regular expression, names macros that have no layout and
stay empty cells in the GDS.
"""
import os
import re
import sys

import klayout.db as db


def main(tech_file, def_file, top_name, out_file, lef_list, cell_files):
    tech = db.Technology()
    tech.load(tech_file)
    options = tech.load_layout_options
    # the technology file names its LEF relative to the DEF's folder, so give every LEF by full path
    options.lefdef_config.lef_files = lef_list.split(",")
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"gds_merge: {def_file} has no cell {top_name}")

    # the cells' LEF outlines give way to their drawn layouts; vias made from the DEF stay
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    # a hardened block's GDS brings its own copy of the cells, which replaces the first
    cell_options = db.LoadLayoutOptions()
    cell_options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    for cell_file in cell_files:
        layout.read(cell_file, cell_options)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(top_name).copy_tree(top)

    allow_empty = os.environ.get("GDS_ALLOW_EMPTY", "")
    faults = 0
    for cell in merged.each_cell():
        if cell.is_empty() and allow_empty and re.fullmatch(allow_empty, cell.name):
            print(f"gds_merge: cell {cell.name} stays empty")
        elif cell.is_empty():
            print(f"gds_merge: cell {cell.name} has no layout")
            faults += 1
        elif cell.name != top_name and cell.parent_cells() == 0:
            print(f"gds_merge: cell {cell.name} is not placed")
            faults += 1
    if faults:
        sys.exit(f"gds_merge: {faults} faults")

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    merged.write(out_file, save)
    print(f"gds_merge: {out_file}, {merged.cells()} cells")


if __name__ == "__main__":
    if len(sys.argv) < 7:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5], sys.argv[6:])

#!/usr/bin/env python3
"""Picture of the ECO's routed top with the cells that the ECO added marked.

    eco_image.py GDS RELEASED_DEF ECO_DEF PNG WIDTH LEF...

A cell of ECO_DEF that RELEASED_DEF lacks, fill and taps aside, gets a frame
on a layer of its own, drawn over the layout; the SRAMs are drawn as their
outlines, as in layout_image.py.
"""

import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_image  # noqa: E402

MARK_LAYER = (237, 0)
# a new cell is framed this far beyond its own outline, in um, to stay visible
MARK_MARGIN = 1.0


def components(path):
    cells = {}
    units = 1000.0
    inside = False
    pattern = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|LOCKED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    cells[name] = (master, int(x) / units, int(y) / units, orient)
    return cells


def main():
    if len(sys.argv) < 7:
        raise SystemExit(__doc__)
    gds, released_def, eco_def, png = sys.argv[1:5]
    width = int(sys.argv[5])
    sizes = layout_image.lef_sizes(sys.argv[6:])

    released = components(released_def)
    final = components(eco_def)
    added = [name for name, (master, _, _, _) in final.items()
             if name not in released and not re.search(r"FILLER|TAPCELL", master)]

    layout = db.Layout()
    layout.read(gds)
    layout_image.draw_outlines(layout, sizes, min_height=10)
    top = layout.top_cell()
    mark = layout.layer(*MARK_LAYER)
    for name in added:
        master, x, y, orient = final[name]
        w, h = sizes.get(master, (0.216, 0.27))
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        box = db.DBox(x - MARK_MARGIN, y - MARK_MARGIN, x + w + MARK_MARGIN, y + h + MARK_MARGIN)
        top.shapes(mark).insert(box.to_itype(layout.dbu))
    layers = layout_image.LAYERS + [(MARK_LAYER[0], MARK_LAYER[1], 0x00c000, 0x006000, 0)]
    height = layout_image.save_image(layout, png, width, layers)
    print(f"{png}: {width} x {height} px, {len(added)} added cells marked")


if __name__ == "__main__":
    main()

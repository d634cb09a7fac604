#!/usr/bin/env python3
"""Picture of the shipped top with its spare cells and those the fix uses marked.

    fix_image.py GDS DEF EDITS PNG WIDTH LEF...

Every cell of DEF whose name starts with spare_, fill aside, gets a frame on one layer, and
the spare cells that EDITS (the fix's edits from scripts/fix_map.py) connects
get a frame on another, drawn over the layout; the SRAMs are drawn as their
outlines, as in layout_image.py.
"""

import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_image  # noqa: E402
from eco_image import MARK_MARGIN, components  # noqa: E402

SPARE_LAYER = (238, 0)
USED_LAYER = (239, 0)


def frame(layout, sizes, cell, layer):
    master, x, y, orient = cell
    w, h = sizes.get(master, (0.216, 0.27))
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    box = db.DBox(x - MARK_MARGIN, y - MARK_MARGIN, x + w + MARK_MARGIN, y + h + MARK_MARGIN)
    layout.top_cell().shapes(layer).insert(box.to_itype(layout.dbu))


def main():
    if len(sys.argv) < 7:
        raise SystemExit(__doc__)
    gds, def_file, edits, png = sys.argv[1:5]
    width = int(sys.argv[5])
    sizes = layout_image.lef_sizes(sys.argv[6:])

    cells = components(def_file)
    spares = {name.replace("\\", ""): cell for name, cell in cells.items()
              if name.startswith("spare_") and not re.search(r"FILLER", cell[0])}
    with open(edits) as stream:
        used = {match.group(1) for match in re.finditer(r"^fix_connect \{(spare_[^}]*)\}", stream.read(), re.M)}
    missing = used - set(spares)
    if not spares or missing:
        raise SystemExit(f"fix_image: {len(spares)} spare cells in {def_file}, used but not found: {sorted(missing)}")

    layout = db.Layout()
    layout.read(gds)
    layout_image.draw_outlines(layout, sizes, min_height=10)
    spare_layer = layout.layer(*SPARE_LAYER)
    used_layer = layout.layer(*USED_LAYER)
    for name, cell in spares.items():
        frame(layout, sizes, cell, used_layer if name in used else spare_layer)
    layers = layout_image.LAYERS + [(SPARE_LAYER[0], SPARE_LAYER[1], 0xffff00, 0xc0c000, 0),
                                    (USED_LAYER[0], USED_LAYER[1], 0x00ff40, 0x00a020, 0)]
    height = layout_image.save_image(layout, png, width, layers)
    print(f"{png}: {width} x {height} px, {len(spares)} spare cells marked, {len(used)} of them used by the fix")


if __name__ == "__main__":
    main()

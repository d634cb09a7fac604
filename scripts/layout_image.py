#!/usr/bin/env python3
"""Picture of a GDS with every level of its hierarchy drawn.

    layout_image.py GDS PNG WIDTH [LEF...]

A macro that the GDS holds as an empty cell (the kit's SRAM has no layout) is
drawn as its outline from the LEF's SIZE, so that it shows beside the cells
and the partitions' own content.
"""

import os
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

OUTLINE_LAYER = (236, 0)

# ASAP7 layers drawn, the last on top: (layer, datatype, fill, frame, dither)
LAYERS = [
    (19, 0, 0xa8a8a8, 0xa8a8a8, 0),
    (20, 0, 0x5b8fd1, 0x5b8fd1, 9),
    (40, 0, 0xe39b2d, 0xe39b2d, 9),
    (50, 0, 0x26a6b5, 0x26a6b5, 9),
    (60, 0, 0xb04aa8, 0xb04aa8, 13),
    (70, 0, 0xd94040, 0xd94040, 13),
    (OUTLINE_LAYER[0], OUTLINE_LAYER[1], 0xc8b6e6, 0x6633aa, 0),
]


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def draw_outlines(layout, sizes, min_height=0.0):
    outline = layout.layer(*OUTLINE_LAYER)
    drawn = 0
    for cell in layout.each_cell():
        if cell.name in sizes and cell.bbox().empty() and sizes[cell.name][1] > min_height:
            w, h = sizes[cell.name]
            cell.shapes(outline).insert(db.DBox(0, 0, w, h).to_itype(layout.dbu))
            drawn += 1
    return drawn


def save_image(layout, png, width, layers=LAYERS):
    box = layout.top_cell().dbbox()
    height = max(1, round(width * box.height() / box.width()))
    with tempfile.TemporaryDirectory() as scratch:
        copy = os.path.join(scratch, "image.gds")
        layout.write(copy)
        view = lay.LayoutView()
        view.load_layout(copy, True)
        view.clear_layers()
        for number, datatype, fill, frame, dither in layers:
            node = lay.LayerPropertiesNode()
            node.source = f"{number}/{datatype}@1"
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = dither
            view.insert_layer(view.end_layers(), node)
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        view.max_hier()
        view.zoom_fit()
        view.save_image(png, width, height)
    return height


def main():
    if len(sys.argv) < 5:
        raise SystemExit(__doc__)
    gds, png, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
    sizes = lef_sizes(sys.argv[4:])

    layout = db.Layout()
    layout.read(gds)
    drawn = draw_outlines(layout, sizes)
    height = save_image(layout, png, width)
    print(f"{png}: {width} x {height} px, {drawn} empty macro cells drawn as outlines")


if __name__ == "__main__":
    main()

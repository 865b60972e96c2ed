#!/usr/bin/env python3
"""Picture of an ECO's cells among the frozen ones"""

import argparse
import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_netlist  # noqa: E402
import eco_patch  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="defin", required=True)
    parser.add_argument("--prefix", required=True, help="name prefix of the ECO's cells")
    parser.add_argument("--flops", nargs="*", default=[], help="name prefixes of the ECO's flops")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--window", nargs=4, type=float, help="x0 y0 x1 y1 in um")
    parser.add_argument("--pixel", type=float, default=0.05, help="um a pixel")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = eco_patch.read_sizes(glob.glob(os.path.join(eco_netlist.PLATFORM, "lef", "*.lef")) + args.lef)
    masters = {}
    places = eco_patch.read_places(args.defin, masters)

    # One layer for frozen cells, one for macros, one for the ECO's cells
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco")
    frozen = layout.layer(1, 0)
    macros = layout.layer(2, 0)
    added = layout.layer(3, 0)
    count = 0
    for name, master in masters.items():
        if master.startswith(("FILLER", "DECAP", "TAPCELL")) or master not in sizes:
            continue
        width, height = sizes[master]
        x, y = places[name]
        box = db.Box(x, y, x + int(width * 1000), y + int(height * 1000))
        if name.startswith(args.prefix) or any(name.startswith(flop) for flop in args.flops):
            top.shapes(added).insert(box)
            count += 1
        elif width * height > 25:
            top.shapes(macros).insert(box)
        else:
            top.shapes(frozen).insert(box)

    # Draw the window
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().cell("eco").cell_index(), index)
    for layer, colour in ((frozen, 0xc0c0c0), (macros, 0x8090b0), (added, 0xd02020)):
        properties = lay.LayerPropertiesNode()
        info = layout.get_info(layer)
        properties.source = "%d/%d" % (info.layer, info.datatype)
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    if args.window:
        x0, y0, x1, y1 = args.window
    else:
        bbox = top.bbox()
        x0, y0, x1, y1 = bbox.left / 1000, bbox.bottom / 1000, bbox.right / 1000, bbox.top / 1000
    view.zoom_box(db.DBox(x0, y0, x1, y1))
    width = int((x1 - x0) / args.pixel)
    height = int((y1 - y0) / args.pixel)
    view.save_image(args.out, width, height)
    print("eco picture: %d cells of the ECO in red, %s" % (count, args.out))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Picture of the global router's overflow over a region of a layout."""
import argparse
import re
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

BOX = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")


def main():
    parser = argparse.ArgumentParser(description="Draw congestion markers over a DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report", required=True,
                        help="the router's congestion report, which it leaves out when nothing overflows")
    parser.add_argument("--area", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the layout with its LEF views
    options = db.LoadLayoutOptions()
    config = db.LEFDEFReaderConfiguration()
    config.lef_files = args.lef
    config.produce_cell_outlines = True
    options.lefdef_config = config
    view = lay.LayoutView()
    view.load_layout(args.def_file, options, True)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()

    # Mark every gcell edge over capacity
    layout = view.cellview(0).layout()
    top = view.cellview(0).cell
    marker_layer = layout.layer(db.LayerInfo(1000, 0, "overflow"))
    markers = 0
    if Path(args.report).is_file():
        for match in BOX.finditer(Path(args.report).read_text()):
            x0, y0, x1, y1 = (float(value) for value in match.groups())
            top.shapes(marker_layer).insert(db.DBox(x0, y0, x1, y1))
            markers += 1
    else:
        print(f"congestion_picture: no report {args.report}, so no markers")
    view.add_missing_layers()
    for layer in view.each_layer():
        if layer.source_layer == 1000:
            layer.fill_color = 0xff0000
            layer.frame_color = 0xff0000
            layer.dither_pattern = 0
            layer.width = 2
    print(f"congestion_picture: {markers} overflowing gcell edges in {args.report}")

    x0, y0, x1, y1 = args.area
    view.zoom_box(db.DBox(x0, y0, x1, y1))
    height = int(args.width * (y1 - y0) / (x1 - x0))
    view.save_image(args.out, args.width, height)
    print(f"congestion_picture: wrote {args.out}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Picture of the guard ECO's new cells on a level's layout."""
import argparse
import json
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(Path(__file__).resolve().parent))
from guard_eco import read_layout, read_sizes  # noqa: E402

COLOURS = {"cells": 0xC8C8C8, "macros": 0x6E8CB4, "new": 0xD7191C, "outline": 0x000000}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the ECO")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--edits", nargs="+", required=True, help="edit scripts that the ECO ran")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    print(f"guard_picture: reading {arguments.def_file}")
    sizes = read_sizes(arguments.lef)
    layout = read_layout(arguments.def_file)
    text = Path(arguments.def_file).read_text()
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    # Cells that the edits created, fill cells aside
    new = set()
    for edit in arguments.edits:
        for master, name in re.findall(r"findMaster (sg13g2_\w+)\] \{([^}]+)\}\]", Path(edit).read_text()):
            if not master.startswith("sg13g2_fill"):
                new.add(name.replace("\\[", "[").replace("\\]", "]"))

    # Draw the outline, macros, start cells and new cells on layers of their own
    picture = db.Layout()
    picture.dbu = 0.001
    top = picture.create_cell("guard")
    layers = {kind: picture.layer(index, 0) for index, kind in enumerate(COLOURS)}
    top.shapes(layers["outline"]).insert(db.Box(*die))
    drawn = 0
    for name, component in layout["components"].items():
        master = component["master"]
        if component["at"] is None or master not in sizes or master.startswith("sg13g2_fill"):
            continue
        width, height = sizes[master]
        x, y = component["at"]
        kind = "new" if name in new else ("macros" if height > 4000 else "cells")
        top.shapes(layers[kind]).insert(db.Box(x, y, x + width, y + height))
        drawn += kind == "new"
    if drawn != len(new):
        sys.exit(f"guard_picture: {len(new)} new cells in the edits, {drawn} found in the layout")

    # Render with the new cells drawn solid over the rest
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(picture, False)
    view.active_cellview_index = index
    view.select_cell(top.cell_index(), index)
    view.clear_layers()
    for kind, colour in COLOURS.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{list(COLOURS).index(kind)}/0@{index + 1}"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0 if kind in ("new", "macros") else 1
        if kind == "outline":
            properties.dither_pattern = 1
            properties.width = 2
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    height = round(arguments.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(arguments.out, arguments.width, height)
    print(f"guard_picture: {drawn} new cells drawn in {arguments.out}")


if __name__ == "__main__":
    main()

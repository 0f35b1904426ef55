#!/usr/bin/env python3
"""Stream a DEF out to GDS with the cells' and macros' own layouts."""
import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="+", default=[])
    parser.add_argument("--gds", nargs="+", default=[])
    parser.add_argument("--map", default=os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/sg13g2.map"))
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Load the cell and macro layouts
    macros = []
    for path in arguments.gds:
        print(f"reading {path}")
        macro = db.Layout()
        macro.read(path)
        macros.append(macro)

    # Read the DEF, taking each cell from those layouts
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = arguments.map
    config.lef_files = [arguments.tech_lef] + arguments.lef
    config.macro_layouts = macros
    config.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(arguments.def_file, options)

    # Refuse a layout whose placed cells have no drawing
    top = layout.top_cell()
    empty = sorted({layout.cell(index).name for index in top.each_child_cell()
                    if layout.cell(index).is_empty() and layout.cell(index).child_instances() == 0})
    if empty:
        sys.exit(f"cells without a layout: {' '.join(empty[:10])}")

    layout.write(arguments.out)
    print(f"wrote {arguments.out}")


if __name__ == "__main__":
    main()

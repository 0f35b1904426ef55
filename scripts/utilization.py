#!/usr/bin/env python3
"""Utilization of the partition's final placement."""
import argparse

from check_floorplan import read_lef
from figures import Check, read_layout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the partition")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--target-pct", type=float, default=52.0)
    parser.add_argument("--tolerance-pct", type=float, default=1.0, help="points either side of the target")
    parser.add_argument("--figures", default="build/figures")
    args = parser.parse_args()

    def body(check):
        check.progress(f"reading {args.def_file}")
        macros, _, _ = read_lef(args.lef)
        design, components = read_layout(args.def_file)
        if not design["rows"] or not components:
            raise ValueError(f"{args.def_file} has no rows or no components")

        # The core is the extent of the rows, which the SRAM keep-outs only cut
        rows = design["rows"]
        core = (min(row[0] for row in rows), min(row[1] for row in rows),
                max(row[2] for row in rows), max(row[3] for row in rows))
        core_area = (core[2] - core[0]) * (core[3] - core[1])

        # Count standard cells without fill, and the SRAMs
        cell_area = macro_area = 0.0
        cells = macros_placed = 0
        for name, component in components.items():
            cell = macros.get(component["master"])
            if cell is None or cell["size"] is None:
                raise KeyError(f"no LEF size for {component['master']}")
            if component["placed"] is None:
                raise ValueError(f"{name} is not placed")
            area = cell["size"][0] * cell["size"][1]
            if cell["class"].startswith("BLOCK"):
                macro_area += area
                macros_placed += 1
            elif not cell["class"].startswith("CORE SPACER"):
                cell_area += area
                cells += 1
        utilization = 100 * (cell_area + macro_area) / core_area
        check.progress(f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, {cells} cells of {cell_area:.0f} um2, "
                       f"{macros_placed} SRAMs of {macro_area:.0f} um2")

        passed = abs(utilization - args.target_pct) <= args.tolerance_pct
        check.finish(passed, f"utilization {utilization:.2f}%, target {args.target_pct:g} +- {args.tolerance_pct:g} points",
                     {"utilization_pct": round(utilization, 3), "target_pct": args.target_pct,
                      "tolerance_pct": args.tolerance_pct, "core_area_um2": round(core_area, 1),
                      "cell_area_um2": round(cell_area, 1), "macro_area_um2": round(macro_area, 1),
                      "cells": cells, "macros": macros_placed, "def": args.def_file})

    Check("utilization", args.figures).run(body)


if __name__ == "__main__":
    main()

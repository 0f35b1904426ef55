#!/usr/bin/env python3
"""Hold-buffer area of both levels."""
import argparse
import fnmatch
import os
import re

from check_floorplan import read_lef
from figures import Check, read_layout
from file_digest import file_digest

HOLD_NAME = re.compile(r"hold\d+")

# Each stage's database, and the sum of the stage that reads it
CHAIN = [("place.odb", "cts.sum"), ("cts.odb", "route.sum"), ("route.odb", "eco.sum"), ("eco.odb", "final.sum")]
SURVIVING_SHARE = 0.9


def cell_area(macros, master):
    cell = macros.get(master)
    if cell is None or cell["size"] is None:
        raise KeyError(f"no LEF size for {master}")
    return cell["size"][0] * cell["size"][1]


def check_descent(check, name, placed_def, final_def):
    """Follow the stage chain from the placed to the final database by the
    content digests that each stage's sum recorded for its input."""
    folder = os.path.dirname(placed_def)
    if os.path.dirname(final_def) != folder:
        raise ValueError(f"{placed_def} and {final_def} are not in one build folder")
    for database, stage_sum in CHAIN:
        sum_path = os.path.join(folder, stage_sum)
        database_path = os.path.join(folder, database)
        with open(sum_path) as stream:
            recorded = [line.split() for line in stream if line.rstrip().endswith("/" + database)]
        if len(recorded) != 1:
            raise ValueError(f"{sum_path} names {database} {len(recorded)} times, expected once")
        if recorded[0][0] != file_digest(database_path):
            raise ValueError(f"{database_path} is not the input that {sum_path} was built from, "
                             f"so {placed_def} and {final_def} come from different runs")
    check.progress(f"{name}: the final layout descends from the placed one by content "
                   f"({', '.join(stage_sum for _, stage_sum in CHAIN)})")


def level_figures(check, name, placed_def, final_def, macros, delay_pattern):
    check.progress(f"{name}: reading {placed_def} and {final_def}")
    check_descent(check, name, placed_def, final_def)
    _, placed = read_layout(placed_def)
    _, final = read_layout(final_def)

    # Both databases must come from one run, and hold repair must be the only
    # source of the names that are counted
    surviving = sum(1 for instance in placed if instance in final)
    if surviving < SURVIVING_SHARE * len(placed):
        raise ValueError(f"only {surviving} of {len(placed)} placed instances of {name} are in the final layout")
    check.progress(f"{name}: {surviving} of {len(placed)} placed instances remain in the final layout")
    early = sorted(instance for instance in placed if HOLD_NAME.fullmatch(instance))
    if early:
        raise ValueError(f"{len(early)} instances of {name} are named as hold buffers before the clock tree ({early[0]})")

    cells = 0.0
    inserted = inserted_area = resized = resized_area = other = other_area = 0
    for instance, component in final.items():
        master = component["master"]
        kind = macros.get(master, {}).get("class", "")
        if kind.startswith("BLOCK") or kind.startswith("CORE SPACER"):
            continue
        area = cell_area(macros, master)
        cells += area
        is_delay = fnmatch.fnmatchcase(master, delay_pattern)
        if HOLD_NAME.fullmatch(instance):
            inserted += 1
            inserted_area += area
        elif is_delay and instance in placed and not fnmatch.fnmatchcase(placed[instance]["master"], delay_pattern):
            resized += 1
            resized_area += area - cell_area(macros, placed[instance]["master"])
        elif is_delay and instance not in placed:
            other += 1
            other_area += area
    hold_area = inserted_area + resized_area + other_area
    figures = {
        "cell_area_um2": round(cells, 1),
        "hold_area_um2": round(hold_area, 1),
        "hold_area_pct": round(100 * hold_area / cells, 3),
        "inserted": inserted,
        "inserted_area_um2": round(inserted_area, 1),
        "resized_to_delay_cells": resized,
        "resized_added_area_um2": round(resized_area, 1),
        "other_new_delay_cells": other,
        "other_new_delay_area_um2": round(other_area, 1),
    }
    check.progress(f"{name}: {inserted} hold buffers ({inserted_area:.0f} um2), {resized} port buffers turned into "
                   f"delay cells (+{resized_area:.0f} um2), {other} other new delay cells ({other_area:.0f} um2); "
                   f"{100 * hold_area / cells:.2f}% of {cells:.0f} um2 of cells")
    return figures, final


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--partition", nargs=3, required=True, metavar=("NAME", "PLACED_DEF", "FINAL_DEF"))
    parser.add_argument("--top", nargs=3, required=True, metavar=("NAME", "PLACED_DEF", "FINAL_DEF"))
    parser.add_argument("--delay-cells", default="sg13g2_dlygate*", help="pattern of the delay cells' masters")
    parser.add_argument("--limit-pct", type=float, default=8.0, help="hold-buffer area against cell area")
    parser.add_argument("--figures", default="build/figures")
    args = parser.parse_args()

    def body(check):
        macros, _, _ = read_lef(args.lef)
        partition_name = args.partition[0]
        partition, _ = level_figures(check, partition_name, *args.partition[1:], macros, args.delay_cells)
        top, top_final = level_figures(check, args.top[0], *args.top[1:], macros, args.delay_cells)

        # The block counts the partition once for each of its instances
        copies = sum(1 for component in top_final.values() if component["master"] == partition_name)
        if copies == 0:
            raise ValueError(f"the top has no instance of {partition_name}")
        block_hold = top["hold_area_um2"] + copies * partition["hold_area_um2"]
        block_cells = top["cell_area_um2"] + copies * partition["cell_area_um2"]
        block = {"cell_area_um2": round(block_cells, 1), "hold_area_um2": round(block_hold, 1),
                 "hold_area_pct": round(100 * block_hold / block_cells, 3), "partitions": copies}

        levels = {partition_name: partition, args.top[0]: top, "block": block}
        worst = max(levels, key=lambda level: levels[level]["hold_area_pct"])
        passed = all(level["hold_area_pct"] < args.limit_pct for level in levels.values())
        summary = ", ".join(f"{level} {figures['hold_area_pct']:.2f}%" for level, figures in levels.items())
        check.finish(passed, f"hold buffers {summary} of cell area, limit under {args.limit_pct:g}%",
                     {"hold_area_pct": levels[worst]["hold_area_pct"], "worst_level": worst,
                      "limit_pct": args.limit_pct, "delay_cells": args.delay_cells, "levels": levels})

    Check("hold_buffers", args.figures).run(body)


if __name__ == "__main__":
    main()

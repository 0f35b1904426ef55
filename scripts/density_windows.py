#!/usr/bin/env python3
"""Layer density in square windows over a filled GDS"""

import argparse
import sys

import klayout.db as db

# GDS layer of each drawn layer and of its fill datatype
LAYERS = {
    "Activ": (1, 0, 22), "GatPoly": (5, 0, 22), "Metal1": (8, 0, 22), "Metal2": (10, 0, 22),
    "Metal3": (30, 0, 22), "Metal4": (50, 0, 22), "Metal5": (67, 0, 22),
}


def window_origins(low, high, size, step):
    origins = []
    position = low
    while position + size < high:
        origins.append(position)
        position += step
    origins.append(max(low, high - size))
    return origins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--cell", help="top cell, default the GDS's only top cell")
    parser.add_argument("--layers", nargs="+", default=["Metal1"], choices=sorted(LAYERS))
    parser.add_argument("--size", type=float, default=800.0, help="window edge in um")
    parser.add_argument("--step", type=float, default=400.0, help="window step in um")
    parser.add_argument("--limit", type=float, default=25.0, help="minimum density in percent")
    parser.add_argument("--worst", type=int, default=3, help="windows to list per layer")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.cell) if args.cell else layout.top_cell()
    if top is None:
        sys.exit(f"no top cell {args.cell} in {args.gds}")
    dbu = layout.dbu
    outline = top.bbox()
    size = int(round(args.size / dbu))
    step = int(round(args.step / dbu))
    xs = window_origins(outline.left, outline.right, size, step)
    ys = window_origins(outline.bottom, outline.top, size, step)
    print(f"{args.gds}: cell {top.name}, {outline.width() * dbu:.1f} x {outline.height() * dbu:.1f} um, "
          f"{len(xs) * len(ys)} windows of {args.size:.0f} um at a step of {args.step:.0f} um")

    failed = False
    for name in args.layers:
        number, drawn, fill = LAYERS[name]
        indexes = [layout.find_layer(number, datatype) for datatype in (drawn, fill)]
        indexes = [index for index in indexes if index is not None]
        if not indexes:
            sys.exit(f"{name}: no shapes on {number}/{drawn} or {number}/{fill}")
        results = []
        for x in xs:
            for y in ys:
                box = db.Box(x, y, x + size, y + size)
                region = db.Region()
                for index in indexes:
                    region.insert(db.Region(top.begin_shapes_rec_touching(index, box)))
                area = (region & db.Region(box)).merged().area()
                results.append((100.0 * area / box.area(), x * dbu, y * dbu))
            print(f"  {name}: column x {x * dbu:.0f} um done", flush=True)
        results.sort()
        low = results[0][0]
        failed = failed or low < args.limit
        print(f"{name}: lowest window {low:.2f}% (limit {args.limit:.0f}%), highest {results[-1][0]:.2f}%")
        for density, x, y in results[:args.worst]:
            print(f"  {density:6.2f}% at x {x:.0f} to {x + args.size:.0f} um, y {y:.0f} to {y + args.size:.0f} um")
    print("FAIL density_windows" if failed else "PASS density_windows")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

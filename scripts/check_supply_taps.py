#!/usr/bin/env python3
"""Check that a level's supply taps can be reached from the die's south edge.

On the level's LEF abstract and on its GDS, each on its own:
- every shape of every supply pin lies on the top layer and touches the
  die's south edge;
- each rail has the stated number of taps, and along the edge the taps
  alternate between the rails;
- the column between each tap and the edge holds no shape of another rail on
  the top layer (in the GDS: no top-layer metal that is not joined to the tap
  on that layer), and no tap's metal carries the label of another rail.

Prints PASS or FAIL lines. Exit 0 on a pass, 1 on a failed check, 2 where a
view can't be read or holds no supply pin.
"""
import argparse
import re
import sys

import klayout.db as db


class CannotRun(Exception):
    pass


def parse_lef(path, layer):
    """Die box, and a list of (net, box) for each supply pin shape, from a LEF
    abstract; shapes on other layers come back with a layer name."""
    try:
        text = open(path).read()
    except OSError as error:
        raise CannotRun(f"{path}: {error}")
    macros = re.findall(r"^MACRO (\S+)$", text, re.M)
    if len(macros) != 1:
        raise CannotRun(f"{path}: expected one macro, found {len(macros)}")
    size = re.search(r"^\s+SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    origin = re.search(r"^\s+ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", text, re.M)
    if not size:
        raise CannotRun(f"{path}: no SIZE")
    if origin and (float(origin.group(1)) != 0 or float(origin.group(2)) != 0):
        raise CannotRun(f"{path}: an ORIGIN other than 0 0")
    die = db.DBox(0, 0, float(size.group(1)), float(size.group(2)))
    pins = []
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        name, body = match.groups()
        use = re.search(r"^\s+USE\s+(\S+)\s*;", body, re.M)
        if not use or use.group(1) not in ("POWER", "GROUND"):
            continue
        current = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                current = words[1]
            elif words[:1] == ["RECT"]:
                pins.append((name, current, db.DBox(*map(float, words[1:5]))))
            elif words[:1] == ["POLYGON"]:
                points = [db.DPoint(float(x), float(y)) for x, y in zip(words[1::2], words[2::2])]
                pins.append((name, current, db.DPolygon(points).bbox()))
    if not pins:
        raise CannotRun(f"{path}: no supply pin")
    return die, pins


def parse_gds(path, cell_name, layers):
    """Die box, supply pin shapes (net, layer, box), and the top layer's merged
    metal, from a GDS, with each pin's net taken from the label inside it."""
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CannotRun(f"{path}: {error}")
    cell = layout.cell(cell_name)
    if cell is None:
        raise CannotRun(f"{path}: no cell {cell_name}")
    index = {name: layout.find_layer(*layers[name]) for name in layers}
    if index["die"] is None or index["metal"] is None or index["pin"] is None or index["label"] is None:
        raise CannotRun(f"{path}: a layer of {layers} is missing")
    die = cell.dbbox_per_layer(index["die"])
    if die.empty():
        raise CannotRun(f"{path}: no die outline on {layers['die']}")
    labels = []
    for shape in cell.shapes(index["label"]).each():
        if shape.is_text():
            labels.append((shape.text_string, shape.dtext.position()))
    pins = []
    for shape in cell.shapes(index["pin"]).each():
        box = shape.dbbox()
        names = sorted({name for name, position in labels if box.contains(position)})
        if len(names) != 1:
            pins.append(("+".join(names) or "unlabelled", "top", box))
        else:
            pins.append((names[0], "top", box))

    # Pins of other layers, with the labels of their own layer
    pin_datatype, label_datatype = layers["pin"][1], layers["label"][1]
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        if info.datatype != pin_datatype or (info.layer, info.datatype) == layers["pin"]:
            continue
        other_label = layout.find_layer(info.layer, label_datatype)
        other_labels = []
        if other_label is not None:
            other_labels = [(shape.text_string, shape.dtext.position())
                            for shape in cell.shapes(other_label).each() if shape.is_text()]
        for shape in cell.shapes(layer_index).each():
            box = shape.dbbox()
            for name in sorted({name for name, position in other_labels if box.contains(position)}):
                pins.append((name, f"layer {info.layer}/{info.datatype}", box))
    metal = db.Region(cell.begin_shapes_rec(index["metal"])).merged()
    return die, pins, metal, labels, layout.dbu


def judge(view, die, pins, supply_names, taps_per_rail, metal=None, labels=(), dbu=0.001):
    """Failures of one view, as text lines."""
    failures = []
    taps = []
    for name, layer, box in pins:
        if "+" in name and set(name.split("+")) & supply_names:
            failures.append(f"{view}: pin shape {box} carries the labels of {name.replace('+', ' and ')}")
            continue
        if name not in supply_names:
            continue
        if layer != "top":
            failures.append(f"{view}: {name} pin shape {box} is on {layer}, not the top layer")
            continue
        if box.bottom > die.bottom:
            failures.append(f"{view}: {name} pin at x {box.left:.2f} to {box.right:.2f} um stops "
                            f"{box.bottom - die.bottom:.2f} um short of the south edge")
        taps.append((name, box))
    for name in supply_names:
        count = sum(1 for tap_name, _ in taps if tap_name == name)
        if count != taps_per_rail:
            failures.append(f"{view}: {name} has {count} taps on the top layer, expected {taps_per_rail}")
    ordered = sorted(taps, key=lambda tap: tap[1].left)
    for (name, box), (next_name, next_box) in zip(ordered, ordered[1:]):
        if next_box.left < box.right:
            failures.append(f"{view}: {name} tap at x {box.left:.2f} and {next_name} tap at "
                            f"x {next_box.left:.2f} um overlap along the edge")
        elif next_name == name:
            failures.append(f"{view}: two {name} taps follow each other along the edge, at x "
                            f"{box.left:.2f} and {next_box.left:.2f} um")
    for name, box in taps:
        column = db.DBox(box.left, die.bottom, box.right, box.bottom)
        if metal is None:
            # LEF: another rail's pin shape in the column
            for other, layer, other_box in pins:
                if other != name and other in supply_names and layer == "top" and other_box.overlaps(column):
                    failures.append(f"{view}: {other} pin shape {other_box} lies between the {name} tap at "
                                    f"x {box.left:.2f} um and the edge")
            continue
        # GDS: top-layer metal in the column that the tap's own metal does not hold
        own = metal.interacting(db.Region(box.to_itype(dbu)))
        for polygon in own.each():
            names = {label for label, position in labels
                     if polygon.inside(position.to_itype(dbu)) and label in supply_names}
            if names - {name}:
                failures.append(f"{view}: the metal of the {name} tap at x {box.left:.2f} um carries "
                                f"the label {', '.join(sorted(names - {name}))}")
        if column.height() > 0:
            stray = (metal - own) & db.Region(column.to_itype(dbu))
            if not stray.is_empty():
                failures.append(f"{view}: top-layer metal not joined to the {name} tap at x {box.left:.2f} um "
                                f"lies between it and the edge, {stray.area() * dbu * dbu:.1f} um2")
    return failures, ordered


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--lef", required=True, help="the level's LEF abstract")
    parser.add_argument("--gds", required=True, help="the level's GDS")
    parser.add_argument("--cell", required=True, help="the level's cell in the GDS")
    parser.add_argument("--supplies", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--taps-per-rail", type=int, default=5)
    parser.add_argument("--layer", default="TopMetal2", help="the top layer's name in the LEF")
    parser.add_argument("--gds-metal", default="134/0", help="the top layer's drawing in the GDS")
    parser.add_argument("--gds-pin", default="134/2")
    parser.add_argument("--gds-label", default="134/25")
    parser.add_argument("--gds-die", default="189/4")
    args = parser.parse_args()

    layers = {name: tuple(map(int, value.split("/"))) for name, value in
              (("metal", args.gds_metal), ("pin", args.gds_pin), ("label", args.gds_label), ("die", args.gds_die))}
    try:
        lef_die, lef_shapes = parse_lef(args.lef, args.layer)
        lef_pins = [(name, "top" if layer == args.layer else layer, box) for name, layer, box in lef_shapes]
        gds_die, gds_pins, metal, labels, dbu = parse_gds(args.gds, args.cell, layers)
    except CannotRun as error:
        print(f"FAIL supply-taps: cannot run: {error}")
        return 2
    supplies = set(args.supplies)
    for view, pins in (("LEF", lef_pins), ("GDS", gds_pins)):
        if not any(set(name.split("+")) & supplies for name, _, _ in pins):
            print(f"FAIL supply-taps: cannot run: the {view} has no pin of {', '.join(args.supplies)}")
            return 2

    failures = []
    lef_failures, lef_taps = judge("LEF", lef_die, lef_pins, supplies, args.taps_per_rail)
    gds_failures, gds_taps = judge("GDS", gds_die, gds_pins, supplies, args.taps_per_rail, metal, labels, dbu)
    failures += lef_failures + gds_failures
    # Both views must show the same taps
    lef_set = sorted((name, round(box.left, 3), round(box.right, 3)) for name, box in lef_taps)
    gds_set = sorted((name, round(box.left, 3), round(box.right, 3)) for name, box in gds_taps)
    if lef_set != gds_set:
        failures.append(f"LEF and GDS disagree on the taps: {len(lef_set)} and {len(gds_set)}, "
                        f"first difference {next((a, b) for a, b in zip(lef_set + [None], gds_set + [None]) if a != b)}")

    for line in failures:
        print(f"  {line}")
    summary = ", ".join(f"{name} at {box.left:.2f}" for name, box in lef_taps)
    if failures:
        print(f"FAIL supply-taps: {len(failures)} faults; taps {summary}")
        return 1
    print(f"PASS supply-taps: {len(lef_taps)} taps reach the south edge on {args.layer}, alternating: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

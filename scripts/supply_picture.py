#!/usr/bin/env python3
"""Picture of the supply metal over a region of a layout: TopMetal1, TopVia2
and TopMetal2 of the VDD and VSS nets, the partitions' TopMetal1 supply pins,
the level's supply pins and the die's edge, each net in its own colour."""
import argparse
import os
import re
import tempfile

import klayout.db as db
import klayout.lay as lay

LAYERS = ("TopMetal1", "TopVia2", "TopMetal2")
# Fill colour of each net, and the stipple of each layer (KLayout's numbers)
COLOURS = {"VDD": 0xd62728, "VSS": 0x1f5fbf}
STIPPLES = {"TopMetal1": 5, "TopVia2": 0, "TopMetal2": 9, "pin": 1}


def partition_pins(lef_file, def_file, dbu):
    """TopMetal1 supply pins of each placed instance of the LEF's macro, which
    the layout reader leaves out of a macro without a layout."""
    text = open(lef_file).read()
    macro = re.search(r"^MACRO (\S+)", text, re.M).group(1)
    pins = []
    for net in COLOURS:
        body = re.search(rf"^  PIN {net}\n(.*?)^  END {net}", text, re.M | re.S)
        if not body:
            raise SystemExit(f"{lef_file}: no pin {net}")
        layer = None
        for line in body.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer == "TopMetal1":
                pins.append((net, db.DBox(*map(float, words[1:5]))))
    units = 1 / float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", open(def_file).read(), re.M).group(1))
    places = re.findall(rf"^\s*- \S+ {re.escape(macro)} \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;",
                        open(def_file).read(), re.M)
    if not places:
        raise SystemExit(f"{def_file}: no placed {macro}")
    shapes = []
    for x, y, orientation in places:
        if orientation != "N":
            raise SystemExit(f"{def_file}: {macro} placed {orientation}, only N is drawn")
        for net, box in pins:
            moved = box.moved(int(x) * units, int(y) * units)
            shapes.append((net, db.Region(moved.to_itype(dbu))))
    return shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--partition-lef", help="LEF of the placed partitions, whose supply pins are drawn too")
    parser.add_argument("--area", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--title", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the layout with net names on the shapes and the partitions' pins
    options = db.LoadLayoutOptions()
    config = db.LEFDEFReaderConfiguration()
    # The reader takes relative LEF paths from the DEF's folder
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.net_property_name = "net"
    config.pin_property_name = "pin"
    config.produce_cell_outlines = True
    config.produce_lef_pins = True
    options.lefdef_config = config
    source = db.Layout()
    source.read(args.def_file, options)
    top = source.top_cell()
    area = db.DBox(*args.area)

    # Copy each supply shape in the area onto a layer of its own net and kind
    picture = db.Layout()
    picture.dbu = source.dbu
    cell = picture.create_cell("supply")
    targets = {}

    def target(net, kind):
        if (net, kind) not in targets:
            number = len(targets) + 1
            targets[(net, kind)] = picture.layer(db.LayerInfo(number, 0, f"{net} {kind}"))
        return targets[(net, kind)]

    # Gather the shapes in the area; those of vias and of the partitions' pins
    # carry no net, and take it from the TopMetal2 or via that they touch
    region = area.to_itype(source.dbu)
    shapes = {kind: [] for kind in LAYERS + ("pin",)}
    for index in source.layer_indexes():
        info = source.get_info(index)
        name, _, purpose = (info.name or "").partition(".")
        if name not in LAYERS or purpose not in ("", "PIN"):
            continue
        kind = "pin" if purpose == "PIN" else name
        iterator = top.begin_shapes_rec_touching(index, region)
        while not iterator.at_end():
            shape = iterator.shape()
            net = shape.property("net") or shape.property("pin")
            shapes[kind].append([net, db.Region(shape.polygon.transformed(iterator.trans()))])
            iterator.next()
    if args.partition_lef:
        for net, polygon in partition_pins(args.partition_lef, args.def_file, source.dbu):
            if not (polygon & db.Region(region)).is_empty():
                shapes["TopMetal1"].append([net, polygon])
    for kind, above in (("TopVia2", "TopMetal2"), ("TopMetal1", "TopVia2")):
        for entry in shapes[kind]:
            if entry[0] not in COLOURS:
                for net, polygon in shapes[above]:
                    if net in COLOURS and not (entry[1] & polygon).is_empty():
                        entry[0] = net
                        break
    copied = 0
    for kind, entries in shapes.items():
        for net, polygon in entries:
            if net in COLOURS:
                cell.shapes(target(net, kind)).insert(polygon)
                copied += 1
    if not copied:
        raise SystemExit(f"no supply shape of {', '.join(COLOURS)} in the area {args.area}")

    # The die's edge
    edge = picture.layer(db.LayerInfo(100, 0, "die"))
    die = db.Box()
    for index in source.layer_indexes():
        if source.get_info(index).name in ("OUTLINE", "DIEAREA"):
            die += top.bbox_per_layer(index)
    if die.empty():
        die = top.bbox()
    cell.shapes(edge).insert(die)

    # Draw the layers: TopMetal1 lightest, TopMetal2 over it, vias and pins on top
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "supply.oas")
        picture.write(path)
        index = view.load_layout(path, False)
    view.clear_layers()
    order = {"TopMetal1": 0, "TopMetal2": 1, "TopVia2": 2, "pin": 3}
    for (net, kind), layer in sorted(targets.items(), key=lambda item: order[item[0][1]]):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{picture.get_info(layer).layer}/0"
        properties.name = f"{net} {kind}"
        properties.fill_color = COLOURS[net]
        properties.frame_color = COLOURS[net] if kind != "pin" else 0x000000
        properties.dither_pattern = STIPPLES[kind]
        properties.transparent = kind == "TopMetal1"
        properties.width = 2 if kind == "pin" else 1
        view.insert_layer(view.end_layers(), properties)
    properties = lay.LayerPropertiesNode()
    properties.source = "100/0"
    properties.frame_color = 0x000000
    properties.dither_pattern = 1
    properties.width = 3
    view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(area)
    height = max(1, round(args.width * area.height() / area.width()))
    view.save_image(args.out, args.width, height)
    print(f"wrote {args.out}: {copied} shapes, {len(targets)} kinds")


if __name__ == "__main__":
    main()

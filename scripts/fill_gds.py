#!/usr/bin/env python3
"""Fill a level's GDS with the kit's filler."""
import argparse
import os
import re
import signal
import subprocess
import sys
import time

import klayout.db as db

FILLER = "ihp-sg13g2/libs.tech/klayout/tech/scripts/filler.py"
KLAYOUT_PATH = "ihp-sg13g2/libs.tech/klayout"

# Drawn and fill layers of the kit's density rules
LAYERS = {
    "Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50,
    "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134,
}
FRONT_END = ("Activ", "GatPoly")
DRAWN, PIN, FILL, NOFILL = 0, 2, 22, 23
EDGE_SEAL = (39, 0)
PR_BOUNDARY = (189, 4)
OUTLINE = (189, 0)
ROUTING_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"}

# The kit's filler runs its metal groups, each skipping the others. Activ
# takes own fill only: the kit's pattern leaves both levels under the minimum,
# and GatPoly needs no fill to meet its own.
GROUPS = {
    "metal": ["no_activ", "no_topmetal"],
    "top metal": ["no_activ", "no_metal"],
}
GROUP_LAYERS = {
    "front-end": ["Activ"],
    "metal": ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"],
    "top metal": ["TopMetal1", "TopMetal2"],
}

# Fill stays this far inside the outline, so that a chip wire at its minimum
# spacing to the abstract's obstruction keeps the fill's spacing to metal (um)
MARGINS = {"front-end": 1.0, "metal": 1.0, "top metal": 3.0}

# Own fill, where the kit's leaves a layer under its minimum density: shapes
# (width, height) tried in turn, fill spacing, spacing to drawn metal and to
# TRANS of the kit's fill rules (um). Metal2 and Metal4 run north-south and
# Metal3 and Metal5 east-west, so their narrow shapes are bars along their
# tracks, which fit between the wires.
METAL_SHAPES = ((5.0, 5.0), (2.0, 2.0), (1.0, 1.0))
NORTH_SOUTH_SHAPES = ((5.0, 5.0), (2.0, 5.0), (1.0, 5.0), (2.0, 2.0), (1.0, 2.0), (1.0, 1.0))
EAST_WEST_SHAPES = ((5.0, 5.0), (5.0, 2.0), (5.0, 1.0), (2.0, 2.0), (2.0, 1.0), (1.0, 1.0))
OWN_FILL = {
    "Metal1": (METAL_SHAPES, 0.42, 0.42, 1.0),
    "Metal2": (NORTH_SOUTH_SHAPES, 0.42, 0.42, 1.0), "Metal3": (EAST_WEST_SHAPES, 0.42, 0.42, 1.0),
    "Metal4": (NORTH_SOUTH_SHAPES, 0.42, 0.42, 1.0), "Metal5": (EAST_WEST_SHAPES, 0.42, 0.42, 1.0),
    "TopMetal1": (((5.0, 5.0),), 3.0, 3.0, 4.9),
    "TopMetal2": (((10.0, 10.0), (10.0, 5.0), (5.0, 5.0)), 3.0, 3.0, 4.9),
    "Activ": (((5.0, 5.0), (5.0, 2.0), (2.0, 2.0), (1.0, 2.0), (1.0, 1.0)), 1.0, 0.42, 1.0),
}
MINIMUM_DENSITY = {
    "Activ": 0.35, "GatPoly": 0.15, "Metal1": 0.35, "Metal2": 0.35, "Metal3": 0.35, "Metal4": 0.35,
    "Metal5": 0.35, "TopMetal1": 0.25, "TopMetal2": 0.25,
}
OWN_FILL_TARGET = 0.015

# Tile of own fill that goes towards a density of its own (um)
TILE = 100.0

# Squares cover at most this share of the room, which keeps an 800 um window
# under the kit's 75% coverage limit
MAXIMUM_PATTERN = 0.7
TRANS = (26, 0)

# Activ fill keeps clear of GatPoly, Cont, NWell, nBuLay and PWell:block by
# the kit's AFil rules (um); a ring is kept on both sides of a well's edges
ACTIV_CLEARANCE = (((5, 0), 1.1, False), ((6, 0), 1.1, False), ((31, 0), 1.0, True), ((32, 0), 1.0, True),
                   ((46, 21), 1.5, False))

# Spacing of TopMetal2 to a line wider than 5 um over a parallel run of more
# than 50 um, by the kit's TM2.bR rule: spacing and run (um). The top's straps
# and buses are all wider than 5 um.
WIDE_LINE = (5.0, 50.0)


def log(message):
    print(f"fill: {message}", flush=True)


def read_outline(def_file):
    """Die area of a DEF less the rectangles blocked on every routing layer."""
    text = open(def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    points = [(int(x), int(y)) for x, y in
              re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"DIEAREA(.*?);", text, re.S).group(1))]
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        points = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
    scale = 1000 / units
    outline = db.Region(db.Polygon([db.Point(round(x * scale), round(y * scale)) for x, y in points]))

    blocked = {}
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if section:
        for layer, coordinates in re.findall(r"- LAYER (\w+)[^;]*?RECT\s*((?:\(\s*-?\d+\s+-?\d+\s*\)\s*){2})", section.group(1)):
            box = tuple(round(int(value) * scale) for value in re.findall(r"-?\d+", coordinates))
            blocked.setdefault(box, set()).add(layer)
    notches = [box for box, layers in blocked.items() if ROUTING_LAYERS <= layers]
    for box in notches:
        outline -= db.Region(db.Box(*box))
    return outline, notches


def cell_outlines(layout, top):
    """prBoundary of every placed cell and macro below the top cell."""
    iterator = top.begin_shapes_rec(layout.layer(*PR_BOUNDARY))
    iterator.min_depth = 1
    return db.Region(iterator).merged()


def scratch_layout(path, blocks, macros):
    """The layout with each block replaced by drawn metal and a front-end keep-out over its outline."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()

    # Keep the fill out of each macro on the layers that it draws, so that its
    # characterized wiring sees no added neighbour
    for instance in top.each_inst():
        if instance.cell.name in macros:
            for name in ROUTING_LAYERS:
                index = layout.find_layer(LAYERS[name], DRAWN)
                if index is not None and not instance.cell.bbox_per_layer(index).empty():
                    top.shapes(layout.layer(LAYERS[name], NOFILL)).insert(instance.bbox())

    # Replace each block by drawn metal over its outline, so that the filler
    # keeps its own spacing to the block
    block_area = db.Region()
    block_cells = set()
    for instance in list(top.each_inst()):
        if instance.cell.name in blocks:
            block_area.insert(instance.bbox())
            block_cells.add(instance.cell_index)
            instance.delete()
    for index in block_cells:
        layout.prune_cell(index, -1)
    block_area.merge()
    for name in ROUTING_LAYERS:
        top.shapes(layout.layer(LAYERS[name], DRAWN)).insert(block_area)

    # Keep the front-end fill off every cell
    keep_out = cell_outlines(layout, top) + block_area
    keep_out.merge()
    for name in FRONT_END:
        top.shapes(layout.layer(LAYERS[name], NOFILL)).insert(keep_out)
    return layout, block_area, keep_out


def write_with_seal_ring(layout, inside, path):
    """A copy of the scratch layout whose seal ring has the area to fill as its hole."""
    top = layout.top_cell()
    seal = layout.layer(*EDGE_SEAL)
    top.shapes(seal).clear()
    margin = round(20 / layout.dbu)
    top.shapes(seal).insert(db.Region(inside.bbox().enlarged(margin, margin)) - inside)
    layout.write(path)
    top.shapes(seal).clear()


def start_filler(scratch_files, work):
    """The kit's filler on the scratch layouts, one process a group."""
    environment = dict(os.environ, PDK="ihp-sg13g2",
                       KLAYOUT_PATH=os.path.join(os.environ["PDK_ROOT"], KLAYOUT_PATH))
    filler = os.path.join(os.environ["PDK_ROOT"], FILLER)
    running = {}
    for group, switches in GROUPS.items():
        stem = os.path.join(work, group.replace(" ", "_"))
        command = ["klayout", "-n", "sg13g2", "-zz", "-r", filler, "-rd", f"output_file={stem}.gds"]
        for switch in switches:
            command += ["-rd", switch]
        command.append(scratch_files[group])
        log(f"{group} fill started: {' '.join(command)}")
        process = subprocess.Popen(command, stdout=open(f"{stem}.log", "w"), stderr=subprocess.STDOUT, env=environment)
        running[group] = (process, stem, time.time())
    return running


def wait_filler(running, group):
    """Output of one group of the kit's filler, once it has ended."""
    process, stem, start = running[group]
    process.wait()
    log(f"{group} fill ended with exit {process.returncode} after {time.time() - start:.0f} s")
    if process.returncode != 0 or not os.path.exists(f"{stem}.gds"):
        print(open(f"{stem}.log").read()[-2000:])
        for other, _, _ in running.values():
            if other.poll() is None:
                other.kill()
        sys.exit(f"fill: the kit's filler failed on {group}")
    return f"{stem}.gds"


def drawn_area(layout, name, blocks):
    """Area of a layer's drawn shapes and of the fill already in the blocks, each block cell counted once a copy."""
    top = layout.top_cell()
    indexes = [layout.find_layer(LAYERS[name], datatype) for datatype in (DRAWN, FILL)]
    area = 0
    copies = {}
    for instance in top.each_inst():
        if instance.cell.name in blocks:
            copies[instance.cell_index] = copies.get(instance.cell_index, 0) + 1
    for cell_index, count in copies.items():
        shapes = db.Region()
        for index in indexes:
            if index is not None:
                shapes += db.Region(layout.cell(cell_index).begin_shapes_rec(index))
        area += count * shapes.merged().area()
    shapes = db.Region()
    for index in indexes:
        if index is not None:
            iterator = top.begin_shapes_rec(index)
            if copies:
                iterator.unselect_cells(list(copies))
            shapes += db.Region(iterator)
    return area + shapes.merged().area()


def top_tracks(setup_file, outline):
    """TopMetal2 that the top draws over a partition, from the top's settings, in the partition's coordinates.

    The top's power stage centres its first bus at the partition's halo above
    the partitions' row, the second bus one bus width and spacing above it, and
    the first strap half a strap pitch above the second bus's top; the straps of
    the rails alternate from there. Everything south of the buses is kept too,
    because the supply taps rise from the die's edge to the buses.
    """
    settings = {}
    for line in open(setup_file):
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}").split()
    number = lambda name: float(settings[name][0])
    halo, bus_width, bus_spacing = number("partition_halo"), number("bus_width"), number("bus_spacing")
    strap_width, strap_pitch = number("topmetal2_width"), number("topmetal2_pitch")
    rails = len(settings["tap_rails"])

    box = outline.bbox()
    tracks = []
    bus_top = halo + 2 * bus_width + bus_spacing - bus_width / 2
    tracks.append((box.bottom / 1000 - 1.0, bus_top))
    centre = bus_top + bus_width / 2 + strap_pitch / 2
    while centre - strap_width / 2 < box.top / 1000:
        tracks.append((centre - strap_width / 2, centre + strap_width / 2))
        centre += strap_pitch / rails
    region = db.Region()
    for low, high in tracks:
        region.insert(db.Box(box.left - 1000, round(low * 1000), box.right + 1000, round(high * 1000)))
    return region.merged(), tracks


def own_room(scratch, name, inside, space_to_metal, space_to_trans):
    """Room for own fill on a layer: inside the area to fill, clear of drawn shapes, keep-outs and TRANS."""
    top = scratch.top_cell()
    to_dbu = lambda value: round(value / scratch.dbu)

    # Read only the shapes near the room, which skips the cells under a keep-out
    def shapes(layer, datatype, near=None):
        index = scratch.find_layer(layer, datatype)
        if index is None:
            return db.Region()
        if near is None:
            return db.Region(top.begin_shapes_rec(index)).merged()
        return db.Region(db.RecursiveShapeIterator(scratch, top, index, near, True)).merged()

    room = inside - shapes(LAYERS[name], NOFILL)
    reach = max([space_to_metal, space_to_trans] + [distance for _, distance, _ in ACTIV_CLEARANCE])
    near = room.sized(to_dbu(reach + 1.0))
    room -= shapes(LAYERS[name], DRAWN, near).sized(to_dbu(space_to_metal))
    room -= shapes(*TRANS, near).sized(to_dbu(space_to_trans))
    if name == "Activ":
        for layer, distance, ring in ACTIV_CLEARANCE:
            region = shapes(*layer, near)
            keep = region.sized(to_dbu(distance))
            if ring:
                keep -= region.sized(-to_dbu(distance))
            room -= keep
    return room


def place_shapes(pattern, index, cells, room, needed, shapes_um, space):
    """Shapes in turn in a room, each at the widest pitch that still gives the needed area."""
    to_dbu = lambda value: round(value / pattern.dbu)
    added = db.Region()
    for width_um, height_um in shapes_um:
        free = room - added.sized(space)
        if needed <= 0 or free.is_empty():
            break
        width, height = to_dbu(width_um), to_dbu(height_um)
        shape = cells[(width_um, height_um)]
        densest = max(1.0, (width * height / MAXIMUM_PATTERN / ((width + space) * (height + space)))) ** 0.5
        scale = max(densest, (width * height * free.area() / needed / ((width + space) * (height + space))) ** 0.5)
        while True:
            step_x = max(width + space, int((width + space) * scale) // 10 * 10)
            step_y = max(height + space, int((height + space) * scale) // 10 * 10)
            area = pattern.create_cell(f"area_{width_um:g}x{height_um:g}_{step_x}_{step_y}")
            area.fill_region(free, shape.cell_index(), db.Box(0, 0, width, height), db.Vector(step_x, 0),
                             db.Vector(0, step_y), None, None, db.Vector(), None)
            placed = db.Region(area.begin_shapes_rec(index))
            placed.flatten()
            if placed.area() >= needed or scale <= densest:
                break
            scale = max(densest, scale * 0.85)
        added += placed
        needed -= placed.area()
    return added


def own_fill(scratch, name, inside, chip_area, area_drawn, tile_target=None):
    """Rectangles in the room left by drawn shapes, each at the widest pitch that still gives the missing area.

    With tile_target, the missing area is that of each tile of TILE um on its
    own: every tile is filled towards tile_target of its area where its room
    allows, so that the density is even across the level rather than only
    right on the whole.
    """
    dbu = scratch.dbu
    to_dbu = lambda value: round(value / dbu)
    layer = LAYERS[name]
    shapes_um, space_um, space_to_metal, space_to_trans = OWN_FILL[name]

    # Keep the wide-line spacing from TopMetal2 where a fill shape is long
    # enough to run beside a wide line over the rule's length
    if name == "TopMetal2" and max(max(shape) for shape in shapes_um) > WIDE_LINE[1]:
        space_to_metal = max(space_to_metal, WIDE_LINE[0])
    room = own_room(scratch, name, inside, space_to_metal, space_to_trans)
    space = to_dbu(space_um)

    pattern = db.Layout()
    pattern.dbu = dbu
    index = pattern.layer(layer, FILL)
    cells = {}
    for width_um, height_um in shapes_um:
        cell = pattern.create_cell(f"fill_{width_um:g}x{height_um:g}")
        cell.shapes(index).insert(db.Box(0, 0, to_dbu(width_um), to_dbu(height_um)))
        cells[(width_um, height_um)] = cell

    if tile_target is None:
        needed = (MINIMUM_DENSITY[name] + OWN_FILL_TARGET) * chip_area - area_drawn
        added = place_shapes(pattern, index, cells, room, needed, shapes_um, space)
    else:
        # Tiles keep half the fill spacing inside their edges, so that shapes of
        # neighbouring tiles keep the whole spacing
        drawn_index = scratch.find_layer(layer, DRAWN)
        top = scratch.top_cell()
        box = inside.bbox()
        tile = to_dbu(TILE)
        added = db.Region()
        short = 0
        for x in range(box.left, box.right, tile):
            for y in range(box.bottom, box.top, tile):
                tile_box = db.Box(x, y, min(x + tile, box.right), min(y + tile, box.top))
                tile_inside = inside & db.Region(tile_box)
                if tile_inside.is_empty():
                    continue
                drawn = db.Region() if drawn_index is None else \
                    db.Region(db.RecursiveShapeIterator(scratch, top, drawn_index, tile_box, False))
                drawn = drawn.merged() & db.Region(tile_box)
                needed = tile_target * tile_inside.area() - drawn.area()
                tile_room = room & db.Region(tile_box.enlarged(-(space // 2), -(space // 2)))
                placed = place_shapes(pattern, index, cells, tile_room, needed, shapes_um, space)
                if placed.area() < needed:
                    short += 1
                added += placed
        log(f"{name}: tiles of {TILE:g} um filled towards {100 * tile_target:g}%, {short} of them short of it "
            f"for want of room")

    # Drop shapes that touch across the border of two polygons of the room and
    # so would merge into one wider than the kit allows
    largest = to_dbu(max(max(shape) for shape in shapes_um))
    merged = added.merged()
    joined = merged.with_bbox_max(largest + 1, None)
    if not joined.is_empty():
        added -= added.interacting(joined)
        log(f"{name}: {joined.count()} groups of own fill that touch were left out")

    # Drop both shapes of a pair that comes closer than the fill spacing from
    # two polygons of the room
    close = added.space_check(space)
    if not close.is_empty():
        pairs = added.interacting(close.polygons(1))
        added -= pairs
        log(f"{name}: {pairs.count()} shapes of own fill closer than {space_um:g} um to another left out")
    added.flatten()
    return added, (area_drawn + added.area()) / chip_area


def fill_faults(name, shapes, inside, block_area, cell_area):
    """Faults of one layer's fill: none at all, outside the area to fill, over a block, or front-end fill over a cell."""
    faults = []
    if shapes.is_empty():
        faults.append(f"{name}: no fill")
    if not (shapes - inside).is_empty():
        faults.append(f"{name}: fill outside the area to fill")
    if not (shapes & block_area).is_empty():
        faults.append(f"{name}: fill over a block")
    if name in FRONT_END and not (shapes & cell_area).is_empty():
        faults.append(f"{name}: fill over a cell")
    return faults


def block_fill_faults(layout, blocks, name, space):
    """Fill inside the blocks that comes closer than the fill's spacing to the level's own drawn shapes."""
    top = layout.top_cell()
    block_cells = [instance.cell_index for instance in top.each_inst() if instance.cell.name in blocks]
    if not block_cells:
        return []
    drawn_index = layout.find_layer(LAYERS[name], DRAWN)
    fill_index = layout.find_layer(LAYERS[name], FILL)
    if drawn_index is None or fill_index is None:
        return []
    iterator = top.begin_shapes_rec(drawn_index)
    iterator.unselect_cells(block_cells)
    drawn = db.Region(iterator).merged()
    block_fill = db.Region()
    for instance in top.each_inst():
        if instance.cell_index in block_cells:
            shapes = db.Region(instance.cell.begin_shapes_rec(fill_index))
            block_fill += shapes.transformed(instance.cplx_trans)
    near = block_fill.interacting(drawn.sized(round(space / layout.dbu) - 1))
    log(f"{name}: {block_fill.count()} shapes of the blocks' fill, {near.count()} of them within {space:g} um "
        f"of the level's own {name}")
    return [f"{name}: {near.count()} shapes of the blocks' fill within {space:g} um of the level's own {name}"] \
        if not near.is_empty() else []


def fill_layout(arguments, running, scratch, outline, inside, block_area, keep_out):
    """Copy the kit's fill, or own fill where it falls short, into the design's top cell and write it."""
    to_dbu = round(1 / scratch.dbu)

    # Copy the fill shapes into the design's top cell, with own fill instead of
    # the kit's on a layer that it leaves under its minimum density
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    chip_area = top.bbox().area()
    failed = []
    for group in ("top metal", "metal", "front-end"):
        filled = db.Layout()
        if group in running:
            filled.read(wait_filler(running, group))
        for name in GROUP_LAYERS[group]:
            if name in arguments.skip:
                log(f"{name} fill left out")
                continue
            index = filled.find_layer(LAYERS[name], FILL)
            shapes = db.Region() if index is None else db.Region(filled.top_cell().begin_shapes_rec(index))
            shapes.flatten()
            area_drawn = drawn_area(layout, name, set(arguments.blocks))
            density = (area_drawn + shapes.area()) / chip_area
            source = "the kit's fill" if group in running else "no fill"
            if group in running:
                log(f"{name}: {shapes.count()} shapes of the kit's fill, {shapes.area() / to_dbu ** 2:.0f} um2, "
                    f"density {100 * area_drawn / chip_area:.2f}% drawn, {100 * density:.2f}% with the fill")
            else:
                log(f"{name}: density {100 * area_drawn / chip_area:.2f}% drawn")
            tile_target = arguments.tile_target if name in arguments.tile_layers else None
            if name in OWN_FILL and (density < MINIMUM_DENSITY[name] or tile_target is not None):
                reason = f"under the minimum of {100 * MINIMUM_DENSITY[name]:g}% with {source}" \
                    if density < MINIMUM_DENSITY[name] else "filled by tiles"
                shapes, density = own_fill(scratch, name, inside[group], chip_area, area_drawn, tile_target)
                log(f"{name}: {reason}, so it takes {shapes.count()} shapes of own fill, "
                    f"{shapes.area() / to_dbu ** 2:.0f} um2, density {100 * density:.2f}%")
            failed += fill_faults(name, shapes, inside[group], block_area, keep_out)
            top.shapes(layout.layer(LAYERS[name], FILL)).insert(shapes)
    failed += block_fill_faults(layout, set(arguments.blocks), "TopMetal2", OWN_FILL["TopMetal2"][2])
    if failed:
        sys.exit("fill: " + "; ".join(failed))

    # Write the metal fill for extraction
    if arguments.rects:
        with open(arguments.rects, "w") as file:
            for name in sorted(ROUTING_LAYERS):
                for box in top.shapes(layout.layer(LAYERS[name], FILL)).each():
                    box = box.bbox()
                    file.write(f"{name} {box.left} {box.bottom} {box.right} {box.top}\n")

    # Draw the level's outline on prBoundary, which the kit's density rules
    # take as the chip's area in place of the bounding box
    if arguments.outline:
        top.shapes(layout.layer(*OUTLINE)).insert(outline)
        log(f"outline of {outline.area() / to_dbu ** 2:.0f} um2 drawn on prBoundary, "
            f"{100 * outline.area() / chip_area:.2f}% of the bounding box")

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(arguments.out, options)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--blocks", nargs="*", default=[])
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--skip", nargs="*", default=[], choices=sorted(LAYERS))
    parser.add_argument("--outline", action="store_true", help="draw the outline on prBoundary")
    parser.add_argument("--top-setup", help="the top's settings, whose TopMetal2 over this partition the fill keeps free")
    parser.add_argument("--tile-target", type=float,
                        help="own fill on the --tile-layers goes towards this density in every tile")
    parser.add_argument("--tile-layers", nargs="*", default=[], choices=sorted(OWN_FILL))
    parser.add_argument("--rects", help="write the metal fill as rectangles in database units, for extraction")
    arguments = parser.parse_args()
    if arguments.tile_layers and arguments.tile_target is None:
        parser.error("--tile-layers needs --tile-target")
    start = time.time()

    # Leave through the clean-up below when make is interrupted
    signal.signal(signal.SIGTERM, lambda *_: sys.exit("fill: stopped"))
    os.makedirs(arguments.work, exist_ok=True)

    # Area to fill, one seal ring a margin
    outline, notches = read_outline(arguments.def_file)
    for box in notches:
        log(f"notch {db.Box(*box).to_dtype(0.001)} left out")
    scratch, block_area, keep_out = scratch_layout(arguments.gds, set(arguments.blocks), set(arguments.macros))
    to_dbu = round(1 / scratch.dbu)

    # Draw the top's TopMetal2 over the partition into the scratch copy, so
    # that both fills keep their spacing to it
    if arguments.top_setup:
        tracks, bands = top_tracks(arguments.top_setup, outline)
        scratch.top_cell().shapes(scratch.layer(LAYERS["TopMetal2"], DRAWN)).insert(tracks & outline)
        log(f"TopMetal2 of the top kept free: {len(bands)} tracks, "
            + ", ".join(f"{low:g} to {high:g}" for low, high in bands[:3]) + " um, ...")
    inside = {}
    scratch_files = {}
    written = set()
    for group, margin in MARGINS.items():
        inside[group] = outline.sized(-margin * to_dbu)
        scratch_files[group] = os.path.join(arguments.work, f"scratch_{margin:g}.gds")
        if scratch_files[group] not in written:
            write_with_seal_ring(scratch, inside[group], scratch_files[group])
            written.add(scratch_files[group])
    log(f"scratch layouts written, {time.time() - start:.0f} s")

    # Kit's filler, the groups side by side; stop them if this script fails
    running = start_filler(scratch_files, arguments.work)
    try:
        fill_layout(arguments, running, scratch, outline, inside, block_area, keep_out)
    finally:
        for process, _, _ in running.values():
            if process.poll() is None:
                process.kill()
    log(f"wrote {arguments.out} in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Floorplan and scan check of a placed level."""
import argparse
import re
import sys
from pathlib import Path

UTILIZATION_TARGET = 0.52
UTILIZATION_TOLERANCE = 0.01
CORE_ASPECT = 2.0
ASPECT_TOLERANCE = 0.01
SRAMS_PER_PARTITION = 3
PARTITIONS = 4
CHANNEL_LIMIT_UM = 25.0
NOTCH_WIDTH_SHARE = 0.25
NOTCH_HEIGHT_SHARE = 0.20
NOTCH_TOLERANCE = 0.01
TOP_SIGNAL_LAYER = "Metal5"
CHAINS = {"dmu_stripe": 5, "dmu_top": 20}
CHAIN_SPREAD = 0.03
PASS_THROUGH_DEPTH = 64
WIRE_WORDS = {"NEW", "RECT", "VIRTUAL", "MASK", "TAPER", "TAPERRULE", "STYLE", "SHAPE", "USE"}

failures = []


def report(ok, rule, figure):
    print(f"{'PASS' if ok else 'FAIL'} {rule}: {figure}")
    if not ok:
        failures.append(rule)


def give_up(message):
    report(False, "input", message)
    print(f"check_floorplan: {len(failures)} failed")
    sys.exit(1)


# Readers

def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}").split()
    return settings


def setting(settings, name, count=1):
    if name not in settings or len(settings[name]) < count:
        give_up(f"setting {name} missing from the flow settings")
    values = settings[name]
    return values[0] if count == 1 else values[:count]


def read_lef(paths):
    macros, layers, vias = {}, [], {}
    for path in paths:
        macro = pin = via = layer = None
        for raw in Path(path).read_text().splitlines():
            words = raw.replace(";", " ").split()
            if not words:
                continue
            key = words[0].upper()
            if key == "MACRO":
                macro = {"class": "", "size": None, "pins": {}}
                macros[words[1]] = macro
            elif key == "LAYER" and macro is None and via is None and len(words) == 2:
                layer = words[1]
            elif key == "TYPE" and layer and words[1] == "ROUTING" and layer not in layers:
                layers.append(layer)
            elif key == "VIA" and macro is None:
                via = words[1]
                vias[via] = set()
            elif key == "LAYER" and via:
                vias[via].add(words[1])
            elif key == "END" and len(words) > 1 and words[1] == via:
                via = None
            elif macro is None:
                continue
            elif key == "CLASS" and pin is None:
                macro["class"] = " ".join(words[1:])
            elif key == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = {"direction": "", "use": "SIGNAL", "rects": []}
                macro["pins"][words[1]] = pin
            elif key == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif key == "USE" and pin is not None:
                pin["use"] = words[1]
            elif key == "RECT" and pin is not None:
                pin["rects"].append(tuple(float(w) for w in words[1:5]))
            elif key == "END" and pin is not None and len(words) > 1:
                if words[1] in macro["pins"] and macro["pins"][words[1]] is pin:
                    pin = None
            elif key == "END" and len(words) > 1 and words[1] in macros:
                macro = None
    return macros, layers, vias


def def_sections(path):
    text = Path(path).read_text()
    sections = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|BLOCKAGES|NETS|VIAS|SPECIALNETS)\s+\d+\s*;(.*?)^END\s+\1",
                             text, re.S | re.M):
        sections[match.group(1)] = match.group(2)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        give_up(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    origins = []
    for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                           text, re.M):
        x, y = int(row.group(2)) / scale, int(row.group(3)) / scale
        count, step = int(row.group(4)), int(row.group(6)) / scale
        origins.append((x, y, x + count * step))
    heights = sorted({y for _, y, _ in origins})
    pitch = min((b - a for a, b in zip(heights, heights[1:])), default=0.0)
    rows = [(x, y, right, y + pitch) for x, y, right in origins]
    design = {"scale": scale, "die": tuple(int(v) / scale for v in die.groups()), "rows": rows,
              "sections": sections}
    return design


def statements(section):
    return [s.strip() for s in section.split(";") if s.strip().startswith("-")]


def read_components(design):
    components = {}
    for text in statements(design["sections"].get("COMPONENTS", "")):
        words = text.split()
        match = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", text)
        placed = None
        if match:
            placed = (int(match.group(2)) / design["scale"], int(match.group(3)) / design["scale"], match.group(4))
        components[words[1]] = {"master": words[2], "placed": placed}
    return components


def read_pins(design):
    pins = {}
    for text in statements(design["sections"].get("PINS", "")):
        name = text.split()[1]
        use = re.search(r"\+\s*USE\s+(\w+)", text)
        layer = re.search(r"\+\s*LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        pins[name] = {
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "at": (int(place.group(2)) / design["scale"], int(place.group(3)) / design["scale"]) if place else None,
        }
    return pins


def read_nets(design):
    nets, layers, via_names = {}, set(), set()
    for text in statements(design["sections"].get("NETS", "")):
        name = text.split()[1]
        head = re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b", text, maxsplit=1)
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0])
        if len(head) > 1:
            wiring = head[1]
            layers.update(re.findall(r"(?:^|\bNEW)\s+(\w+)", wiring))
            via_names.update(word for word in re.findall(r"\)\s+([A-Za-z_]\w*)", wiring) if word not in WIRE_WORDS)
    return nets, layers, via_names


def read_blockages(design):
    blockages = []
    for text in statements(design["sections"].get("BLOCKAGES", "")):
        words = text.split()
        kind = words[2] if words[1] == "LAYER" else words[1]
        soft = "SOFT" in words
        for rect in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
            box = tuple(int(v) / design["scale"] for v in rect)
            blockages.append({"kind": kind, "soft": soft, "box": box})
    return blockages


# Geometry

def oriented_size(size, orient):
    width, height = size
    return (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)


def box_of(component, macros):
    x, y, orient = component["placed"]
    width, height = oriented_size(macros[component["master"]]["size"], orient)
    return (x, y, x + width, y + height)


def orient_point(point, size, orient):
    x, y = point
    width, height = size
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "E": (y, width - x), "W": (height - y, x), "FE": (height - y, width - x), "FW": (y, x),
    }[orient]


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def inside(point, box):
    return box[0] < point[0] < box[2] and box[1] < point[1] < box[3]


def expand(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def pin_side(at, die, slack=1.0):
    x, y = at
    sides = []
    if abs(y - die[3]) <= slack:
        sides.append("north")
    if abs(y - die[1]) <= slack:
        sides.append("south")
    if abs(x - die[0]) <= slack:
        sides.append("west")
    if abs(x - die[2]) <= slack:
        sides.append("east")
    return sides[0] if len(sides) == 1 else "inside"


def bus_bit(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def stripe_of(name, bus_widths, partitions):
    bus, bit = bus_bit(name)
    if bit is None:
        return None
    return bit // (bus_widths[bus] // partitions)


# Rules shared by both levels

def check_layers(settings, pins, wire_layers, via_names, lef_layers, lef_vias, design_vias):
    top = lef_layers.index(TOP_SIGNAL_LAYER)
    signal_layers = setting(settings, "signal_layers").split("-")
    highest = signal_layers[-1]
    report(highest in lef_layers and lef_layers.index(highest) <= top,
           "signal routing layers in the flow settings", f"{'-'.join(signal_layers)}, limit {TOP_SIGNAL_LAYER}")

    high_pins = sorted(name for name, pin in pins.items()
                       if pin["use"] == "SIGNAL" and pin["layer"] in lef_layers and lef_layers.index(pin["layer"]) > top)
    report(not high_pins, "signal pin layers", f"{len(high_pins)} signal pins above {TOP_SIGNAL_LAYER}"
           + (f" ({', '.join(high_pins[:5])})" if high_pins else ""))

    if not wire_layers:
        print("NOTE signal wire layers: no routed signal wires in the DEF, so only the settings and pins were read")
        return
    above = set(lef_layers[top + 1:])
    unknown = sorted(layer for layer in wire_layers if layer not in lef_layers)
    high = sorted(layer for layer in wire_layers if layer in above)
    via_layers = {**lef_vias, **design_vias}
    unread_vias = sorted(name for name in via_names if name not in via_layers)
    high_vias = sorted(name for name in via_names if name in via_layers and via_layers[name] & above)
    report(not (unknown or high or high_vias or unread_vias), "signal wire layers",
           f"wires on {', '.join(sorted(wire_layers, key=lambda l: lef_layers.index(l) if l in lef_layers else 99))}"
           + (f"; above {TOP_SIGNAL_LAYER}: {', '.join(high + high_vias)}" if high or high_vias else "")
           + (f"; unread layers or vias: {', '.join(unknown + unread_vias)}" if unknown or unread_vias else ""))


def check_keepouts(macros_placed, rows, halo, label):
    worst = None
    entered = []
    for name, box in macros_placed.items():
        for row in rows:
            if overlaps(row, expand(box, halo - 0.01)):
                entered.append(name)
                break
        clearance = min((max(row[0] - box[2], box[0] - row[2], row[1] - box[3], box[1] - row[3]) for row in rows),
                        default=None)
        if clearance is not None and (worst is None or clearance < worst):
            worst = clearance
    report(halo > 0 and not entered, f"{label} keep-outs",
           f"halo {halo:g} um in the settings, rows kept out around {len(macros_placed) - len(entered)} of "
           f"{len(macros_placed)} {label}s, nearest row {worst if worst is not None else float('nan'):.2f} um away")


def check_unplaced(pins):
    loose = sorted(name for name, pin in pins.items() if pin["use"] == "SIGNAL" and pin["at"] is None)
    report(not loose, "pins placed", f"{len(loose)} signal pins without a place"
           + (f" ({', '.join(loose[:5])})" if loose else ""))


# Scan chains

def trace_chains(components, nets, macros, partition_segments=None):
    net_of = {}
    for net, terms in nets.items():
        for instance, pin in terms:
            net_of[(instance, pin)] = net

    def master(instance):
        return macros.get(components[instance]["master"], {"pins": {}, "class": ""}) if instance in components else None

    def outputs(instance):
        return [pin for pin, info in master(instance)["pins"].items() if info["direction"] == "OUTPUT"]

    def inputs(instance):
        return [pin for pin, info in master(instance)["pins"].items()
                if info["direction"] == "INPUT" and info["use"] == "SIGNAL"]

    def is_scan_register(instance):
        pins = master(instance)["pins"] if master(instance) else {}
        return "SCD" in pins and "SCE" in pins

    def is_lockup(instance):
        return components[instance]["master"].startswith("sg13g2_dllrq")

    def is_pass_through(instance):
        cell = master(instance)
        return (cell and cell["class"].startswith("CORE") and len(inputs(instance)) == 1
                and len(outputs(instance)) == 1 and not is_lockup(instance) and not is_scan_register(instance))

    # Find what continues the chain from a net, through buffers
    def next_steps(net, depth=0):
        steps = []
        for instance, pin in nets.get(net, []):
            if instance == "PIN":
                if pin.startswith("scan_out"):
                    steps.append(("end", pin))
            elif instance not in components:
                continue
            elif is_scan_register(instance) and pin == "SCD":
                steps.append(("register", instance))
            elif is_lockup(instance) and pin == "D":
                steps.append(("lockup", instance))
            elif partition_segments is not None and components[instance]["master"] in partition_segments \
                    and pin.startswith("scan_in"):
                steps.append(("partition", (instance, pin)))
            elif depth < PASS_THROUGH_DEPTH and is_pass_through(instance) and pin in inputs(instance):
                output = net_of.get((instance, outputs(instance)[0]))
                if output:
                    steps.extend(next_steps(output, depth + 1))
        return steps

    chains = {}
    for net, terms in nets.items():
        for instance, pin in terms:
            if instance != "PIN" or not pin.startswith("scan_in"):
                continue
            length, seen, current, end = 0, set(), net, None
            while end is None:
                steps = next_steps(current)
                if len(steps) != 1:
                    end = f"{'fork' if steps else 'break'} after {length} registers"
                    break
                kind, target = steps[0]
                if kind == "end":
                    end = target
                    break
                if kind == "partition":
                    instance_name, port = target
                    master_name = components[instance_name]["master"]
                    _, bit = bus_bit(port)
                    if bit not in partition_segments[master_name]:
                        end = f"{instance_name} has no complete chain {bit}"
                        break
                    length += partition_segments[master_name][bit]
                    current = net_of.get((instance_name, port.replace("scan_in", "scan_out")))
                else:
                    if target in seen:
                        end = "loop"
                        break
                    seen.add(target)
                    length += kind == "register"
                    current = net_of.get((target, "Q"))
                if current is None:
                    end = f"break after {length} registers"
            chains[pin] = (length, end)
    return chains


def check_chains(block, chains, file_path):
    expected = CHAINS[block]
    print(f"chains: {file_path} present, tracing the chains in the DEF")

    # Compare the traced lengths with the chain file
    listed = {}
    for line in Path(file_path).read_text().splitlines():
        match = re.match(r"chain (\d+) length (\d+) from (\S+)", line)
        if match:
            listed[match.group(3)] = int(match.group(2))
    traced = {port: length for port, (length, end) in chains.items()}
    differing = [f"{port} {traced.get(port)} traced, {listed.get(port)} listed"
                 for port in sorted(set(listed) | set(traced)) if listed.get(port) != traced.get(port)]
    report(bool(listed) and not differing, "scan chains traced against the chain file",
           f"{len(listed)} chains listed, {len(differing)} differ" + (f": {'; '.join(differing[:5])}" if differing else ""))
    broken = {port: end for port, (_, end) in chains.items() if not end.startswith("scan_out")}
    crossed = {port: end for port, (_, end) in chains.items()
               if end.startswith("scan_out") and bus_bit(end)[1] != bus_bit(port)[1]}
    report(len(chains) == expected and not broken and not crossed, "scan chain count",
           f"{len(chains)} chains from scan_in, {expected} expected"
           + (f"; broken: {', '.join(f'{p} ({e})' for p, e in sorted(broken.items())[:5])}" if broken else "")
           + (f"; ending at another bit: {', '.join(f'{p}->{e}' for p, e in sorted(crossed.items())[:5])}"
              if crossed else ""))
    lengths = [length for length, end in chains.values() if end.startswith("scan_out")]
    if not lengths:
        report(False, "scan chain balance", "no complete chain")
        return
    mean = sum(lengths) / len(lengths)
    spread = max(abs(length - mean) / mean for length in lengths) if mean else 1.0
    report(mean > 0 and spread <= CHAIN_SPREAD, "scan chain balance",
           f"lengths {min(lengths)} to {max(lengths)} registers, mean {mean:.1f}, "
           f"worst {100 * spread:.2f}% off the mean, limit {100 * CHAIN_SPREAD:g}%")


def read_partition_segments(path, macros):
    design = def_sections(path)
    components = read_components(design)
    nets, _, _ = read_nets(design)
    return {bus_bit(port)[1]: length for port, (length, end) in trace_chains(components, nets, macros).items()
            if end.startswith("scan_out")}


# Partition rules

def check_partition(design, settings, macros, components, pins, wire_routed):
    die = design["die"]
    bottom, top, left, right = (float(v) for v in setting(settings, "core_margin", 4))
    core = (die[0] + left, die[1] + bottom, die[2] - right, die[3] - top)
    core_width, core_height = core[2] - core[0], core[3] - core[1]

    # Utilization
    target = float(setting(settings, "target_utilization"))
    growth = float(setting(settings, "placement_growth"))
    report(abs(target - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE + 1e-9, "utilization target in the flow settings",
           f"{100 * target:.1f}%, target {100 * UTILIZATION_TARGET:.0f} +- {100 * UTILIZATION_TOLERANCE:.0f} points")
    tie_cell = setting(settings, "tie_low_cell")
    cell_area = macro_area = tie_area = 0.0
    unknown = set()
    for component in components.values():
        cell = macros.get(component["master"])
        if cell is None or cell["size"] is None:
            unknown.add(component["master"])
            continue
        area = cell["size"][0] * cell["size"][1]
        if cell["class"].startswith("BLOCK"):
            macro_area += area
        elif not cell["class"].startswith("CORE SPACER"):
            cell_area += area
            tie_area += area if component["master"] == tie_cell else 0.0
    if unknown:
        give_up(f"no LEF size for {', '.join(sorted(unknown)[:5])}")
    core_area = core_width * core_height
    measured = (cell_area + macro_area) / core_area
    if wire_routed:
        report(abs(measured - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE, "utilization",
               f"{100 * measured:.2f}% (cells {cell_area:.0f} um2, SRAMs {macro_area:.0f} um2, core {core_area:.0f} um2)")
    else:
        # Before the tree and hold repair the cells can only grow, by at most the
        # flow's growth allowance: the final figure lies between the two values
        estimate = (cell_area * (1 + growth) + macro_area) / core_area
        within = measured <= UTILIZATION_TARGET + UTILIZATION_TOLERANCE and \
            estimate >= UTILIZATION_TARGET - UTILIZATION_TOLERANCE
        report(within, "utilization (range before routing)",
               f"{100 * measured:.2f}% as placed now (at most {100 * (UTILIZATION_TARGET + UTILIZATION_TOLERANCE):.0f}%), "
               f"{100 * estimate:.2f}% with the flow's {100 * growth:.0f}% growth on the cells "
               f"(at least {100 * (UTILIZATION_TARGET - UTILIZATION_TOLERANCE):.0f}%); cells {cell_area:.0f} um2 with "
               f"{tie_area:.0f} um2 of tie cells, SRAMs {macro_area:.0f} um2, core {core_area:.0f} um2")

    # Core aspect
    aspect = core_width / core_height
    report(abs(aspect / CORE_ASPECT - 1) <= ASPECT_TOLERANCE, "core aspect",
           f"{core_width:.2f} x {core_height:.2f} um, {aspect:.3f}:1, target {CORE_ASPECT:g}:1 +- {100 * ASPECT_TOLERANCE:g}%")

    # SRAM row
    sram_master = setting(settings, "sram_master")
    srams = {name: c for name, c in components.items() if c["master"] == sram_master}
    unplaced = [name for name, c in srams.items() if c["placed"] is None]
    if unplaced or sram_master not in macros:
        give_up(f"SRAMs without a place or a LEF: {', '.join(unplaced) or sram_master}")
    boxes = {name: box_of(c, macros) for name, c in srams.items()}
    row_height = design["rows"][0][3] - design["rows"][0][1]
    heights = sorted({round(box[1], 3) for box in boxes.values()})
    south = all(box[1] - core[1] <= row_height for box in boxes.values())
    apart = not any(overlaps(boxes[a], boxes[b]) for a in boxes for b in boxes if a < b)
    report(len(srams) == SRAMS_PER_PARTITION and len(heights) == 1 and south and apart, "SRAM row on the south edge",
           f"{len(srams)} SRAMs ({SRAMS_PER_PARTITION} expected) at y = {', '.join(f'{h:g}' for h in heights)} um, "
           f"core bottom {core[1]:g} um" + ("" if apart else ", overlapping"))

    # SRAM orientation, pins facing north
    size = macros[sram_master]["size"]
    wrong = []
    for name, component in sorted(srams.items()):
        orient = component["placed"][2]
        width, height = oriented_size(size, orient)
        centres = [orient_point(((r[0] + r[2]) / 2, (r[1] + r[3]) / 2), size, orient)
                   for pin in macros[sram_master]["pins"].values() if pin["use"] == "SIGNAL" for r in pin["rects"]]
        if orient not in ("FS", "MX") or not centres or min(c[1] for c in centres) < height / 2:
            wrong.append(f"{name} {orient}")
    report(not wrong, "SRAM orientation MX (DEF FS), pins facing north",
           f"{len(srams) - len(wrong)} of {len(srams)} as required" + (f"; wrong: {', '.join(wrong)}" if wrong else ""))

    check_keepouts(boxes, design["rows"], float(setting(settings, "sram_halo")), "SRAM")

    # Pin sides
    misplaced = []
    for name, pin in sorted(pins.items()):
        if pin["use"] != "SIGNAL" or pin["at"] is None:
            continue
        wanted = "south" if name.startswith("pix_out_") else "north"
        side = pin_side(pin["at"], die)
        if side != wanted:
            misplaced.append(f"{name} {side}")
    signal = sum(1 for pin in pins.values() if pin["use"] == "SIGNAL")
    report(not misplaced, "pin sides (pix_out_* south, others north)",
           f"{signal - len(misplaced)} of {signal} signal pins on their side"
           + (f"; wrong: {', '.join(misplaced[:8])}" if misplaced else ""))


# Top rules

def check_top(design, settings, macros, components, pins, blockages):
    die = design["die"]
    partition_master = setting(settings, "partition_master")
    if partition_master not in macros or macros[partition_master]["size"] is None:
        give_up(f"no LEF view of {partition_master}")
    partitions = {name: c for name, c in components.items() if c["master"] == partition_master}
    if any(c["placed"] is None for c in partitions.values()):
        give_up("a partition has no place")
    boxes = sorted((box_of(c, macros), name) for name, c in partitions.items())

    # Partition row and channels
    heights = {round(box[1], 3) for box, _ in boxes}
    channels = [b[0] - a[2] for (a, _), (b, _) in zip(boxes, boxes[1:])]
    report(len(boxes) == PARTITIONS and len(heights) == 1 and all(0 < c <= CHANNEL_LIMIT_UM for c in channels),
           "partition row and channels",
           f"{len(boxes)} partitions ({PARTITIONS} expected) in {len(heights)} row(s), channels "
           f"{', '.join(f'{c:.2f}' for c in channels)} um, limit {CHANNEL_LIMIT_UM:g} um")
    check_keepouts({name: box for box, name in boxes}, design["rows"], float(setting(settings, "partition_halo")),
                   "partition")

    # Notch
    corner = [b for b in blockages if b["kind"] == "PLACEMENT" and not b["soft"]
              and abs(b["box"][2] - die[2]) < 0.01 and abs(b["box"][3] - die[3]) < 0.01]
    if not corner:
        report(False, "notch blocked", "no hard placement blockage at the northeast corner")
        notch = None
    else:
        notch = corner[0]["box"]
        width_share = (notch[2] - notch[0]) / (die[2] - die[0])
        height_share = (notch[3] - notch[1]) / (die[3] - die[1])
        layers = {b["kind"] for b in blockages if b["box"] == notch}
        routing = [layer for layer in design["layers"] if layer not in layers]
        inside_rows = [row for row in design["rows"] if overlaps(row, notch)]
        # Allow one row of spread, since global placement is not legal yet
        row_height = design["rows"][0][3] - design["rows"][0][1]
        inside_cells = [name for name, c in components.items()
                        if c["placed"] and c["master"] in macros and macros[c["master"]]["size"]
                        and inside(centre(box_of(c, macros)), expand(notch, -row_height))]
        report(abs(width_share - NOTCH_WIDTH_SHARE) <= NOTCH_TOLERANCE
               and abs(height_share - NOTCH_HEIGHT_SHARE) <= NOTCH_TOLERANCE
               and not routing and not inside_rows and not inside_cells, "notch blocked",
               f"{notch[2] - notch[0]:.2f} x {notch[3] - notch[1]:.2f} um ({100 * width_share:.1f}% of the width, "
               f"{100 * height_share:.1f}% of the height), unblocked layers: {', '.join(routing) or 'none'}, "
               f"rows inside {len(inside_rows)}, cell centres over a row inside {len(inside_cells)}")

    # Pin sides
    signal = {name: pin for name, pin in pins.items() if pin["use"] == "SIGNAL" and pin["at"] is not None}
    widths = {}
    for name in signal:
        bus, bit = bus_bit(name)
        if bit is not None:
            widths[bus] = max(widths.get(bus, 0), bit + 1)
    groups = {"pix_in north, stripe 3 on the notch's inner edge": [], "pix_out south": [],
              "coef, jtag, scan and test_mode west": [], "clk and rst_n north": [], "no side rule": []}
    for name, pin in sorted(signal.items()):
        side = pin_side(pin["at"], die)
        if name.startswith("pix_in_"):
            stripe = stripe_of(name, widths, PARTITIONS)
            on_notch = notch is not None and pin["at"][0] >= notch[0] and 0 <= notch[1] - pin["at"][1] <= 1.0
            ok = on_notch if stripe == PARTITIONS - 1 else side == "north"
            groups["pix_in north, stripe 3 on the notch's inner edge"].append((name, ok, side))
        elif name.startswith("pix_out_"):
            groups["pix_out south"].append((name, side == "south", side))
        elif name.split("[")[0].startswith(("coef_", "jtag_", "scan_")) or name == "test_mode":
            groups["coef, jtag, scan and test_mode west"].append((name, side == "west", side))
        elif name in ("clk", "rst_n"):
            groups["clk and rst_n north"].append((name, side == "north", side))
        else:
            groups["no side rule"].append((name, False, side))
    for rule, members in groups.items():
        if rule == "no side rule" and not members:
            continue
        wrong = [f"{name} {side}" for name, ok, side in members if not ok]
        report(bool(members) and not wrong, f"pin sides: {rule}",
               f"{len(members) - len(wrong)} of {len(members)}" + (f"; wrong: {', '.join(wrong[:8])}" if wrong else ""))

    # Column order of the pixel outputs
    spans = {}
    for name, pin in signal.items():
        if name.startswith("pix_out_"):
            stripe = stripe_of(name, widths, PARTITIONS)
            low, high = spans.get(stripe, (pin["at"][0], pin["at"][0]))
            spans[stripe] = (min(low, pin["at"][0]), max(high, pin["at"][0]))
    order = [spans[s] for s in sorted(spans)]
    ordered = len(order) == PARTITIONS and all(a[1] < b[0] for a, b in zip(order, order[1:]))
    report(ordered, "pix_out column order, stripe 0 at the west",
           "; ".join(f"stripe {s} x {spans[s][0]:.1f} to {spans[s][1]:.1f} um" for s in sorted(spans)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--block", required=True, choices=sorted(CHAINS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--setup", help="flow settings (default flow/BLOCK/setup.tcl)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--partition-def", help="placed partition, for the chain segments inside the partitions")
    parser.add_argument("--chains", help="chain list whose presence turns the chain check on "
                                         "(default scan_chains.txt beside the DEF)")
    arguments = parser.parse_args()

    setup = Path(arguments.setup or f"flow/{arguments.block}/setup.tcl")
    for path in [arguments.def_file, setup, *arguments.lef]:
        if not Path(path).is_file():
            give_up(f"{path} missing")
    print(f"check_floorplan: {arguments.block} from {arguments.def_file} and {setup}")
    settings = read_settings(setup)
    macros, lef_layers, lef_vias = read_lef(arguments.lef)
    if TOP_SIGNAL_LAYER not in lef_layers:
        give_up(f"no routing layer {TOP_SIGNAL_LAYER} in the technology LEF")
    design = def_sections(arguments.def_file)
    for section in ("COMPONENTS", "PINS", "NETS"):
        if section not in design["sections"]:
            give_up(f"{arguments.def_file}: no {section} section")
    if not design["rows"]:
        give_up(f"{arguments.def_file}: no rows")
    design["layers"] = lef_layers
    components = read_components(design)
    pins = read_pins(design)
    nets, wire_layers, via_names = read_nets(design)
    design_vias = {}
    for text in statements(design["sections"].get("VIAS", "")):
        layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", text)
        design_vias[text.split()[1]] = set(layers.groups()) if layers else set(re.findall(r"\+\s*RECT\s+(\S+)", text))
    print(f"read {len(components)} components, {len(pins)} pins, {len(nets)} nets, {len(design['rows'])} rows")

    check_unplaced(pins)
    if arguments.block == "dmu_stripe":
        check_partition(design, settings, macros, components, pins, bool(wire_layers))
    else:
        check_top(design, settings, macros, components, pins, read_blockages(design))
    check_layers(settings, pins, wire_layers, via_names, lef_layers, lef_vias, design_vias)

    # Scan chains, once they are stitched
    chain_file = Path(arguments.chains or Path(arguments.def_file).with_name("scan_chains.txt"))
    if not chain_file.is_file():
        print(f"SKIP scan chains: {chain_file} not present, so the chains are not stitched yet")
    else:
        segments = None
        if arguments.block == "dmu_top":
            if not arguments.partition_def or not Path(arguments.partition_def).is_file():
                give_up("the top's chains need --partition-def with the placed partition")
            master = setting(settings, "partition_master")
            segments = {master: read_partition_segments(arguments.partition_def, macros)}
            print(f"chains: partition segments of {arguments.partition_def}: "
                  + ", ".join(f"{bit}: {length}" for bit, length in sorted(segments[master].items())))
        check_chains(arguments.block, trace_chains(components, nets, macros, segments), chain_file)

    print(f"check_floorplan: {len(failures)} failed" + (f" ({', '.join(failures)})" if failures else ""))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Current of each supply tap, and of the TopVia2 cuts under the top layer,
from sign-off's current report, against the kit's DC current limits.

Sign-off's ir check writes the current of every resistor of a supply net's
grid (ir/NET.current.csv, in amperes). A tap's current is the current that
crosses the edge of its pin. A TopVia2 array's current is the sum over the
resistors that join its TopMetal1 and TopMetal2 nodes, shared evenly by its
cuts. Both are scaled from the workload's power to the power that the limit
is stated at, and held to the technology LEF's DCCURRENTDENSITY: per um of
width on TopMetal2, per cut on TopVia2.

Exit 0 on a pass, 1 on a failed check, 2 where an input can't be read.
"""
import argparse
import csv
import re
import sys
from pathlib import Path


class CannotRun(Exception):
    pass


def lef_limits(path, layers):
    """DCCURRENTDENSITY AVERAGE of each named layer, in mA."""
    text = Path(path).read_text()
    limits = {}
    for layer in layers:
        body = re.search(rf"^LAYER {layer}\s*$(.*?)^END {layer}\s*$", text, re.M | re.S)
        value = body and re.search(r"DCCURRENTDENSITY\s+AVERAGE\s+([\d.]+)\s*;", body.group(1))
        if not value:
            raise CannotRun(f"{path}: no DC current limit for {layer}")
        limits[layer] = float(value.group(1))
    return limits


def def_supply(path, nets, layer):
    """Pin boxes of each supply net on the layer, and every TopVia2 array
    (net, box, cuts) of the special nets, in um."""
    text = Path(path).read_text()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    pins = []
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split("\n    - ")[1:]:
        name = entry.split()[0]
        if name not in nets:
            continue
        for port in re.finditer(rf"\+ LAYER {layer} \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+"
                                r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N", entry):
            x0, y0, x1, y1, x, y = (int(value) / units for value in port.groups())
            pins.append((name, (x + x0, y + y0, x + x1, y + y1)))
    shapes = {}
    vias = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S).group(1)
    for match in re.finditer(r"^\s+- (\S+) .*?\+ LAYERS TopMetal1 TopVia2 TopMetal2.*?(?:\+ ROWCOL (\d+) (\d+))?\s+;",
                             vias, re.M):
        name, rows, columns = match.groups()
        size = re.match(r"via6_7_(\d+)_(\d+)_", name)
        if not size:
            raise CannotRun(f"{path}: cannot read the size of via {name}")
        shapes[name] = (int(size.group(1)) / units, int(size.group(2)) / units,
                        int(rows or 1) * int(columns or 1))
    arrays = []
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S).group(1)
    for entry in special.split("\n    - ")[1:]:
        net = entry.split()[0]
        if net not in nets:
            continue
        for x, y, name in re.findall(r"\( (-?\d+) (-?\d+) \) (via6_7_\S+)", entry):
            width, height, cuts = shapes[name]
            cx, cy = int(x) / units, int(y) / units
            arrays.append((net, (cx - width / 2, cy - height / 2, cx + width / 2, cy + height / 2), cuts))
    return pins, arrays


def nearest_array(arrays, net, x, y, reach):
    """Index of the net's array nearest to a point, within reach um, or None."""
    best, best_distance = None, reach
    for index, (array_net, box, _) in enumerate(arrays):
        if array_net != net:
            continue
        distance = max(box[0] - x, x - box[2], 0.0) + max(box[1] - y, y - box[3], 0.0)
        if distance <= best_distance:
            best, best_distance = index, distance
    return best


def inside(box, x, y, slack=1e-3):
    return box[0] - slack <= x <= box[2] + slack and box[1] - slack <= y <= box[3] + slack


def main():
    try:
        return run()
    except (CannotRun, OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        print(f"FAIL tap-currents: cannot run: {type(error).__name__}: {error}")
        return 2


def run():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--ir-dir", required=True, help="sign-off's ir folder of the level")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--layer", default="TopMetal2")
    parser.add_argument("--cut-layer", default="TopVia2")
    parser.add_argument("--taps-per-rail", type=int, default=5)
    parser.add_argument("--reach", type=float, default=5.0,
                        help="how far from a TopVia2 array the solver's via nodes may stand, um")
    parser.add_argument("--scale", type=float, default=1.25, help="power of the limit over the workload's")
    parser.add_argument("--out", help="table of the taps, as CSV")
    args = parser.parse_args()

    limits = lef_limits(args.tech_lef, [args.layer, args.cut_layer])
    pins, arrays = def_supply(args.def_file, set(args.nets), args.layer)
    if len(pins) == 0:
        raise CannotRun(f"{args.def_file}: no supply pin on {args.layer}")
    rows = []
    failures = []
    worst_cut = None
    for net in args.nets:
        path = Path(args.ir_dir) / f"{net}.current.csv"
        if not path.exists():
            raise CannotRun(f"{path}: missing")
        crossing = {index: 0.0 for index, pin in enumerate(pins) if pin[0] == net}
        through = [0.0] * len(arrays)
        stray = 0.0
        resistors = 0
        with open(path) as file:
            for row in csv.DictReader(file):
                resistors += 1
                layers = (row["Node0 Layer"], row["Node1 Layer"])
                x0, y0 = float(row["Node0 X location"]), float(row["Node0 Y location"])
                x1, y1 = float(row["Node1 X location"]), float(row["Node1 Y location"])
                current = abs(float(row["Current"]))
                if layers == (args.layer, args.layer):
                    for index in crossing:
                        if inside(pins[index][1], x0, y0) != inside(pins[index][1], x1, y1):
                            crossing[index] += current
                elif set(layers) == {"TopMetal1", args.layer}:
                    # The solver's nodes of a via may stand a little outside its
                    # array, so take the nearest array of the net
                    index = nearest_array(arrays, net, (x0 + x1) / 2, (y0 + y1) / 2, args.reach)
                    if index is None:
                        stray += current
                    else:
                        through[index] += current
        if resistors == 0:
            raise CannotRun(f"{path}: no resistor")
        if len(crossing) != args.taps_per_rail:
            failures.append(f"{net} has {len(crossing)} taps on {args.layer}, expected {args.taps_per_rail}")
        if stray > 0.0:
            failures.append(f"{stray * 1e3:.3f} mA of {net} passes between TopMetal1 and {args.layer} "
                            f"outside every {args.cut_layer} array of the DEF")
        for index, current in crossing.items():
            name, box = pins[index]
            width = box[2] - box[0]
            scaled = current * 1e3 * args.scale
            density = scaled / width
            rows.append((box[0], name, box, current * 1e3, scaled, density))
            if current == 0.0:
                failures.append(f"{name} tap at x {box[0]:.2f} um carries no current in {path.name}")
            if density > limits[args.layer]:
                failures.append(f"{name} tap at x {box[0]:.2f} um: {density:.2f} mA/um over {limits[args.layer]}")
        for index, current in enumerate(through):
            array_net, box, cuts = arrays[index]
            if array_net != net:
                continue
            per_cut = current * 1e3 * args.scale / cuts
            if worst_cut is None or per_cut > worst_cut[0]:
                worst_cut = (per_cut, net, box, cuts, current * 1e3 * args.scale)
    rows.sort()

    print(f"{'rail':4} {'tap x, um':>18} {'workload mA':>12} {f'x{args.scale} mA':>10} {'mA/um':>7}")
    for x, name, box, current, scaled, density in rows:
        print(f"{name:4} {box[0]:8.2f} to {box[2]:7.2f} {current:12.2f} {scaled:10.2f} {density:7.3f}")
    for net in args.nets:
        total = sum(row[3] for row in rows if row[1] == net)
        print(f"{net} total {total:.2f} mA at the workload")
    print(f"limits: {args.layer} {limits[args.layer]} mA/um, {args.cut_layer} {limits[args.cut_layer]} mA a cut")
    if worst_cut is None:
        raise CannotRun(f"no {args.cut_layer} array found in the current reports")
    per_cut, net, box, cuts, array = worst_cut
    print(f"worst {args.cut_layer} array: {net} at ({box[0]:.2f}, {box[1]:.2f}), {cuts} cuts, "
          f"{array:.2f} mA at x{args.scale}, {per_cut:.3f} mA a cut")
    if per_cut > limits[args.cut_layer]:
        failures.append(f"{args.cut_layer} array of {net} at ({box[0]:.2f}, {box[1]:.2f}): {per_cut:.3f} mA a cut")
    if args.out:
        with open(args.out, "w", newline="") as file:
            writer = csv.writer(file)
            writer.writerow(["rail", "x0_um", "x1_um", "workload_ma", "scaled_ma", "ma_per_um"])
            for x, name, box, current, scaled, density in rows:
                writer.writerow([name, f"{box[0]:.2f}", f"{box[2]:.2f}", f"{current:.3f}", f"{scaled:.3f}",
                                 f"{density:.4f}"])
    for line in failures:
        print(f"  {line}")
    if failures:
        print(f"FAIL tap-currents: {len(failures)} faults")
        return 1
    print(f"PASS tap-currents: {len(rows)} taps and every {args.cut_layer} array within the kit's limits "
          f"at {args.scale} times the workload's power")
    return 0


if __name__ == "__main__":
    sys.exit(main())

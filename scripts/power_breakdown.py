"""Power breakdown of one level from sign-off's power report.

Reads the per-instance table that sign-off's power check writes
(power/instances.tsv: internal, switching and leakage power of each instance,
in watts) and the activity that it was computed with (activity/activity.tcl:
toggles per second and duty of each pin), and splits the level's power

  * by kind: clock tree (the tree builder's buffers and the clock gates),
    clock pins of registers, other sequential power, combinational logic,
    SRAMs, and leakage (of every kind together);
  * by unit of the specification, from each instance's hierarchical name;

and lists the registers that are clocked on most cycles while their value
does not change: clock pin toggling at 90% or more of the clock's rate, and
Q changing on fewer than 1% of the clock edges.

Synthesis flattens the design, so combinational cells keep no unit's name.
With the level's netlist (--netlist), each is given to the units of the
registers, SRAMs and partitions whose input cone holds it, its power split
evenly among them.

The clock-pin share of a register is an estimate: each cell type's energy
per clock edge is taken from the registers of that type whose D and Q never
toggle in the run (all of their internal power is then the clock pin's), and
multiplied by each register's own clock-pin toggle rate.

Exit 0 with the tables printed; exit 2 when an input cannot be read or a
figure cannot be formed.
"""
import argparse
import csv
import json
import re
import statistics
import sys
from collections import defaultdict
from pathlib import Path

# Hierarchical instance prefixes and the units of the specification that
# they implement
UNITS = {
    "dmu_stripe": [
        (r"^g_channel\[\d+\]\.u_interp\.", "plane interpolator"),
        (r"^g_channel\[\d+\]\.u_blend\.", "gray-level blend"),
        (r"^g_channel\[\d+\]\.u_xtalk\.", "crosstalk mix"),
        (r"^g_channel\[\d+\]\.", "channel pipeline, other"),
        (r"^u_ctrl\.", "stripe control and input buffer"),
        (r"^u_prefetch\.", "node prefetch"),
        (r"^u_loader\.", "coefficient loader"),
        (r"^u_bank\d\.", "node-row SRAM banks"),
        (r"^u_mbist\.", "MBIST engine"),
        (r"^u_cfg\.", "stripe configuration"),
        (r"^u_reset_sync\.", "reset synchronizer"),
    ],
    "dmu_top": [
        (r"^u_shadow_regs\.", "shadow registers"),
        (r"^u_coef_cdc\.", "coefficient FIFO"),
        (r"^u_mbist_seq\.", "MBIST sequencer"),
        (r"^u_line_seq\.", "line sequencer"),
        (r"^u_coef_dist\.", "coefficient distributor"),
        (r"^u_packet_parser\.", "packet parser"),
        (r"^u_jtag_tap\.", "JTAG TAP"),
        (r"^u_\w+_reset_sync\.", "reset synchronizers"),
        (r"^scan_lockup_", "scan lockup latches"),
        (r"^u_stripe\d$", "partitions"),
    ],
}

SEQUENTIAL = re.compile(r"sg13g2_(s?dfr|dfrbp|sdfrbp|dllr|dlh|dll|sdfbb|dfrbpq)")
CLOCK_GATE = re.compile(r"sg13g2_slgcp|sg13g2_lgcp")
CLOCK_TREE_NAME = re.compile(r"^(clkbuf_|clkload|clkinv_)")
SRAM = re.compile(r"^RM_IHPSG13")
PARTITION = "dmu_stripe"

KINDS = ["clock tree", "clock pins of registers", "other sequential", "combinational", "SRAMs", "partitions"]


def read_activity(path):
    """Pin name -> (toggles per second, duty) from sign-off's activity script."""
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        if line.startswith("foreach {objects setter}"):
            break  # the loop that applies the table follows it
        match = pattern.match(line)
        if not match:
            raise ValueError(f"{path}:{number}: unparsed line: {line[:80]}")
        name = match.group(1).replace("\\", "")
        activity[name] = (float(match.group(2)), float(match.group(3)))
    return activity


def read_instances(path):
    rows = []
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            rows.append({
                "name": row["instance"],
                "cell": row["cell"],
                "internal": float(row["internal_w"]),
                "switching": float(row["switching_w"]),
                "leakage": float(row["leakage_w"]),
                "total": float(row["total_w"]),
            })
    if not rows:
        raise ValueError(f"{path}: no instances")
    return rows


def unit_of(level, name):
    for pattern, unit in UNITS[level]:
        if re.match(pattern, name):
            return unit
    if CLOCK_TREE_NAME.match(name):
        return "clock tree"
    return "paths to output ports, tie cells"


OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def read_netlist(path):
    """Instance name -> (cell, {pin: net}) from a flat gate-level netlist."""
    text = Path(path).read_text()
    body = text[text.index(");", text.index("module ")) + 2:]
    instances = {}
    for match in INSTANCE.finditer(body):
        cell, name, pins = match.groups()
        if cell in ("wire", "input", "output", "assign", "inout"):
            continue
        connections = {pin: net.strip().lstrip("\\") for pin, net in CONNECTION.findall(pins)}
        instances[name.strip().lstrip("\\")] = (cell, connections)
    if not instances:
        raise ValueError(f"{path}: no instances")
    return instances


def cone_units(level, instances):
    """Combinational instance -> units whose registers, SRAMs or partitions it feeds."""
    driver = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or pin.startswith("A_DOUT"):
                driver[net] = name
    owners = defaultdict(set)

    def walk(net, unit):
        stack = [net]
        while stack:
            name = driver.get(stack.pop())
            if name is None or unit in owners[name]:
                continue
            cell, pins = instances[name]
            if SEQUENTIAL.search(cell) or SRAM.match(cell) or CLOCK_GATE.search(cell) or CLOCK_TREE_NAME.match(name):
                continue
            owners[name].add(unit)
            stack.extend(net for pin, net in pins.items() if pin not in OUTPUT_PINS)

    for name, (cell, pins) in instances.items():
        if SEQUENTIAL.search(cell) or SRAM.match(cell) or CLOCK_GATE.search(cell) or cell == PARTITION:
            unit = "paths into the partitions" if cell == PARTITION else unit_of(level, name)
            for pin, net in pins.items():
                if pin not in OUTPUT_PINS and not pin.startswith("A_DOUT") and pin not in ("CLK", "A_CLK", "GATE_N"):
                    walk(net, unit)
    return owners


def register_group(name):
    """A register's name without its bit index and synthesis suffix."""
    name = re.sub(r"\$_\w+_$", "", name)
    return re.sub(r"\[\d+\]$", "", name)


def breakdown(level, rows, activity, clock_rate, owners=None):
    kinds = defaultdict(float)
    units = defaultdict(lambda: defaultdict(float))
    leakage = 0.0
    # Energy per clock edge of each register type, from registers that never toggle
    quiet = defaultdict(list)
    for row in rows:
        if SEQUENTIAL.search(row["cell"]):
            clk = activity.get(row["name"] + ".CLK", activity.get(row["name"] + ".GATE_N"))
            q = activity.get(row["name"] + ".Q")
            d = activity.get(row["name"] + ".D")
            if clk and clk[0] > 0 and q is not None and q[0] == 0 and (d is None or d[0] == 0):
                quiet[row["cell"]].append(row["internal"] / clk[0])
    energy = {cell: statistics.median(values) for cell, values in quiet.items()}
    fallback = statistics.median([e for values in quiet.values() for e in values]) if quiet else None
    idle_groups = defaultdict(lambda: [0, 0.0])
    registers = 0
    for row in rows:
        cell, name = row["cell"], row["name"]
        dynamic = row["internal"] + row["switching"]
        leakage += row["leakage"]
        unit = unit_of(level, name)
        if cell == PARTITION:
            kind = "partitions"
        elif SRAM.match(cell):
            kind = "SRAMs"
        elif CLOCK_GATE.search(cell) or CLOCK_TREE_NAME.match(name):
            kind = "clock tree"
        elif SEQUENTIAL.search(cell):
            registers += 1
            clk = activity.get(name + ".CLK", activity.get(name + ".GATE_N"))
            if clk is None:
                raise ValueError(f"no activity for the clock pin of {name}")
            per_edge = energy.get(cell, fallback)
            if per_edge is None:
                raise ValueError("no register in the run is quiet, so the clock-pin energy can't be estimated")
            clock_part = min(per_edge * clk[0], row["internal"])
            kinds["clock pins of registers"] += clock_part
            units[unit]["clock pins of registers"] += clock_part
            kinds["other sequential"] += dynamic - clock_part
            units[unit]["other sequential"] += dynamic - clock_part
            units[unit]["leakage"] += row["leakage"]
            q = activity.get(name + ".Q", (0.0, 0.0))
            if clk[0] >= 0.9 * clock_rate and q[0] < 0.01 * clk[0] / 2:
                group = idle_groups[register_group(name)]
                group[0] += 1
                group[1] += clock_part
            continue
        else:
            kind = "combinational"
            if owners is not None and owners.get(name):
                share = 1.0 / len(owners[name])
                kinds[kind] += dynamic
                for owner in owners[name]:
                    units[owner][kind] += dynamic * share
                    units[owner]["leakage"] += row["leakage"] * share
                continue
        kinds[kind] += dynamic
        units[unit][kind] += dynamic
        units[unit]["leakage"] += row["leakage"]
    kinds["leakage"] = leakage
    return kinds, units, idle_groups, energy, registers


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True, choices=sorted(UNITS))
    parser.add_argument("--report", required=True, help="sign-off's output folder of the level (holds power/ and activity/)")
    parser.add_argument("--clock", default="clk", help="the main clock port")
    parser.add_argument("--netlist", help="the level's final netlist, to give combinational cells to units")
    parser.add_argument("--json", help="write the figures here")
    parser.add_argument("--idle-top", type=int, default=25, help="register groups to list")
    args = parser.parse_args()
    try:
        folder = Path(args.report)
        report = json.loads((folder / "report.json").read_text())
        figures = report.get("figures", {})
        if "power_mw" not in figures:
            raise KeyError(f"{folder}/report.json has no power_mw")
        rows = read_instances(folder / "power" / "instances.tsv")
        activity = read_activity(folder / "activity" / "activity.tcl")
        if args.clock not in activity:
            raise KeyError(f"no activity for the clock port {args.clock}")
        clock_rate = activity[args.clock][0]
        owners = cone_units(args.level, read_netlist(args.netlist)) if args.netlist else None
        kinds, units, idle_groups, energy, registers = breakdown(args.level, rows, activity, clock_rate, owners)
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"power_breakdown: cannot run: {error}", file=sys.stderr)
        sys.exit(2)

    own = sum(r["total"] for r in rows if r["cell"] != PARTITION) * 1e3
    total = figures["power_mw"]
    partitions = total - own
    if partitions > 1e-6:
        kinds["partitions"] = partitions * 1e-3
    print(f"{args.level}: {total:.2f} mW on the run's activity ({registers} registers, clock {clock_rate / 2e6:.1f} MHz)")
    print(f"  own cells {own:.2f} mW" + (f", partitions {partitions:.2f} mW" if partitions > 1e-6 else ""))
    print("\nBy kind (leakage of every kind on its own line)")
    print(f"  {'kind':34s} {'mW':>8s} {'share':>7s}")
    for kind in KINDS + ["leakage"]:
        if kind in kinds:
            print(f"  {kind:34s} {kinds[kind] * 1e3:8.3f} {100 * kinds[kind] * 1e3 / total:6.1f}%")
    print(f"\nBy unit (mW; leakage included)")
    header = ["clock tree", "clock pins of registers", "other sequential", "combinational", "SRAMs", "leakage"]
    short = ["tree", "reg clk", "reg other", "comb", "SRAM", "leak"]
    print(f"  {'unit':42s} " + " ".join(f"{h:>9s}" for h in short) + f" {'total':>9s} {'share':>7s}")
    ordered = sorted(units.items(), key=lambda item: -sum(item[1].values()))
    for unit, parts in ordered:
        if unit == "partitions":
            continue
        unit_total = sum(parts.values()) * 1e3
        print(f"  {unit:42s} " + " ".join(f"{parts.get(h, 0) * 1e3:9.3f}" for h in header)
              + f" {unit_total:9.3f} {100 * unit_total / total:6.1f}%")
    print("\nEnergy per clock edge (estimate, from registers that never toggle)")
    for cell, value in sorted(energy.items()):
        print(f"  {cell:24s} {value * 1e15:7.1f} fJ")
    print(f"\nRegisters clocked on 90% or more of the cycles whose Q changes on under 1% of them")
    groups = sorted(idle_groups.items(), key=lambda item: -item[1][1])
    idle_bits = sum(g[0] for _, g in groups)
    idle_power = sum(g[1] for _, g in groups) * 1e3
    print(f"  {idle_bits} registers, {idle_power:.3f} mW of clock-pin power (estimate)")
    for name, (count, power) in groups[:args.idle_top]:
        print(f"  {name:60s} {count:5d} bits {power * 1e3:7.3f} mW")
    if args.json:
        Path(args.json).write_text(json.dumps({
            "level": args.level,
            "power_mw": total,
            "kinds_mw": {k: v * 1e3 for k, v in kinds.items()},
            "units_mw": {u: {k: v * 1e3 for k, v in p.items()} for u, p in units.items()},
            "idle_registers": idle_bits,
            "idle_register_clock_mw": idle_power,
            "idle_groups": {n: {"bits": g[0], "clock_mw": g[1] * 1e3} for n, g in groups},
        }, indent=1) + "\n")


if __name__ == "__main__":
    main()

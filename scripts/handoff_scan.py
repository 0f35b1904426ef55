#!/usr/bin/env python3
"""Scan chain order of one level for the hand-off, checked on its final netlist."""
import argparse
import csv
import re
import sys
from collections import defaultdict

# Cells that pass the scan data on, with their input and output pins
PASSING = {"buf": ("A", "X", False), "dlygate": ("A", "X", False), "inv": ("A", "Y", True)}
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "L_HI", "L_LO", "GCLK"}
SCAN_INPUT = {"register": "SCD", "lockup": "D"}


def read_chains(path):
    """Chains of a scan_chains.txt file, each with its header fields and cells."""
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            if line.startswith("chain "):
                match = re.match(r"chain (\d+) length (\d+) from (\S+) to (\S+)"
                                 r"(?: segment (\d+) partition (\d+))?$", line.strip())
                if not match:
                    raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
                index, length, source, target, segment, partition = match.groups()
                chains.append({"index": int(index), "length": int(length), "from": source, "to": target,
                               "segment": None if segment is None else int(segment),
                               "partition": None if partition is None else int(partition), "cells": []})
                continue
            fields = line.split()
            if not chains or len(fields) not in (2, 3) or (len(fields) == 3 and fields[1] != "lockup"):
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
            kind = "lockup" if len(fields) == 3 else "register"
            chains[-1]["cells"].append({"name": fields[0].replace("\\", ""), "kind": kind, "clock": fields[-1]})
    if not chains:
        raise ValueError(f"{path} has no chains")
    for chain in chains:
        registers = sum(cell["kind"] == "register" for cell in chain["cells"])
        expected = chain["length"] if chain["segment"] is None else chain["segment"]
        if registers != expected:
            raise ValueError(f"{path}: chain {chain['index']} lists {registers} registers, its header {expected}")
    return chains


def split_connections(text):
    """Pin connections of an instance as (pin, [net, ...]), bus elements from the top bit down."""
    connections = []
    for match in re.finditer(r"\.(\w+)\s*\(", text):
        depth, position, start = 1, match.end(), match.end()
        while depth:
            char = text[position]
            if char == "\\":
                while not text[position].isspace():
                    position += 1
            elif char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
            position += 1
        value = text[start:position - 1].strip()
        if value.startswith("{"):
            nets = [net.strip() for net in value.strip("{}").split(",")]
        else:
            nets = [value] if value else []
        connections.append((match.group(1), [net.replace("\\", "").strip() for net in nets]))
    return connections


def read_netlist(path, top):
    """Ports, instances and net connections of the top module of a flat netlist."""
    with open(path) as handle:
        text = handle.read()
    module = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise ValueError(f"{path} has no module {top}")
    ports = {}
    instances = {}
    loads = defaultdict(list)
    statements = re.split(r";\s*\n", module.group(1))
    for statement in statements:
        statement = statement.strip()
        declaration = re.match(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
        if declaration:
            direction, high, low, name = declaration.groups()
            bits = [name] if high is None else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
            for bit in bits:
                ports[bit] = direction
            continue
        if re.match(r"(wire|assign|\()", statement) or not statement:
            continue
        instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            raise ValueError(f"{path}: cannot read '{statement[:80]}'")
        cell, name, body = instance.groups()
        name = name.replace("\\", "")
        pins = {}
        for pin, nets in split_connections(body):
            width = len(nets)
            for offset, net in enumerate(nets):
                key = pin if width == 1 else f"{pin}[{width - 1 - offset}]"
                pins[key] = net
        instances[name] = {"cell": cell, "pins": pins}
    return ports, instances, loads


def connect(instances, loads, output_pins):
    """Fill the load map from the instances' input pins."""
    for name, instance in instances.items():
        outputs = output_pins.get(instance["cell"], OUTPUT_PINS)
        for pin, net in instance["pins"].items():
            if pin not in outputs and pin.split("[")[0] not in outputs:
                loads[net].append((name, pin))


def passing(cell):
    for prefix, pins in PASSING.items():
        if re.match(rf"sg13g2_{prefix}\w*_\d+$", cell):
            return pins
    return None


def follow(net, target, instances, loads, ports):
    """Number of inverters on the scan path from a net to a target (instance, pin) or output port."""
    seen = set()
    waiting = [(net, 0)]
    while waiting:
        net, inversions = waiting.pop()
        if net in seen:
            continue
        seen.add(net)
        if target == ("port", net) and ports.get(net) == "output":
            return inversions
        for name, pin in loads.get(net, []):
            if (name, pin) == target:
                return inversions
            pins = passing(instances[name]["cell"])
            if pins and pin == pins[0]:
                waiting.append((instances[name]["pins"][pins[1]], inversions + pins[2]))
    return None


def scan_target(name, kind, instances):
    """The (instance, pin) where a chain element takes its scan data."""
    if kind == "port":
        return ("port", name)
    if kind == "partition_in":
        instance, pin = name.split("/", 1)
        return (instance, pin)
    cell = instances[name]["cell"]
    pin = SCAN_INPUT[kind]
    if pin not in instances[name]["pins"]:
        raise ValueError(f"{name} ({cell}) has no pin {pin}")
    return (name, pin)


def scan_source(name, kind, instances, ports):
    """The net that carries a chain element's scan data on."""
    if kind == "port":
        return name
    if kind == "partition_out":
        instance, pin = name.split("/", 1)
        return instances[instance]["pins"][pin]
    return instances[name]["pins"]["Q"]


def check_path(level, chain, elements, netlist):
    """Check that each step of a chain passes buffers alone on the netlist."""
    ports, instances, loads = netlist
    for (name, kind), (next_name, next_kind) in zip(elements, elements[1:]):
        source = scan_source(name, kind, instances, ports)
        inversions = follow(source, scan_target(next_name, next_kind, instances), instances, loads, ports)
        if inversions is None:
            raise ValueError(f"{level} chain {chain}: no scan path from {name} to {next_name}")
        if inversions % 2:
            raise ValueError(f"{level} chain {chain}: the scan path from {name} to {next_name} inverts")


def find_output(instance, pin, netlist):
    """The output port that a partition's scan output reaches through buffers."""
    ports, instances, loads = netlist
    for port, direction in sorted(ports.items()):
        if direction == "output" and port.startswith("scan_out"):
            if follow(instances[instance]["pins"][pin], ("port", port), instances, loads, ports) is not None:
                return port
    raise ValueError(f"{instance}/{pin} reaches no scan output port")


def partition_pins(partition_netlist):
    """Output pins of the partition, which the level sees as one cell."""
    ports = partition_netlist[0]
    return {port.split("[")[0] for port, direction in ports.items() if direction == "output"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--chains", required=True, help="scan_chains.txt of the level")
    parser.add_argument("--netlist", required=True, help="final netlist of the level")
    parser.add_argument("--partition", help="module name of the partition")
    parser.add_argument("--partition-chains", help="scan_chains.txt of the partition")
    parser.add_argument("--partition-netlist", help="final netlist of the partition")
    parser.add_argument("--csv", required=True, help="chain order, one row a cell")
    parser.add_argument("--summary", required=True, help="chains by segment")
    args = parser.parse_args()

    print(f"handoff_scan: reading {args.chains} and {args.netlist}")
    chains = read_chains(args.chains)
    netlist = read_netlist(args.netlist, args.level)
    output_pins = {}
    partition_chains = {}
    partition_cells = {}
    if args.partition:
        partition_netlist = read_netlist(args.partition_netlist, args.partition)
        connect(*partition_netlist[1:], {})
        output_pins[args.partition] = partition_pins(partition_netlist)
        partition_chains = {chain["index"]: chain for chain in read_chains(args.partition_chains)}
        partition_cells = {name: instance["cell"] for name, instance in partition_netlist[1].items()}
        for chain in partition_chains.values():
            elements = [(chain["from"], "port")] + [(cell["name"], cell["kind"]) for cell in chain["cells"]] \
                + [(chain["to"], "port")]
            check_path(args.partition, chain["index"], elements, partition_netlist)
    connect(*netlist[1:], output_pins)
    instances = netlist[1]

    rows = []
    summary = []
    for chain in chains:
        elements = [(chain["from"], "port")] + [(cell["name"], cell["kind"]) for cell in chain["cells"]]
        segments = [f"{args.level} {chain['segment'] if chain['segment'] is not None else chain['length']}"]
        lockups = [f"{cell['name']} ({cell['clock']})" for cell in chain["cells"] if cell["kind"] == "lockup"]
        inner = None
        if chain["partition"] is not None:
            instance, pin = chain["to"].split("/", 1)
            index = int(re.fullmatch(r"scan_in\[(\d+)\]", pin).group(1))
            inner = partition_chains.get(index)
            if inner is None or inner["length"] != chain["partition"]:
                raise ValueError(f"chain {chain['index']}: partition chain {index} is missing or not "
                                 f"{chain['partition']} registers long")
            out_pin = f"scan_out[{index}]"
            scan_out = find_output(instance, out_pin, netlist)
            elements += [(chain["to"], "partition_in")]
            check_path(args.level, chain["index"], elements, netlist)
            check_path(args.level, chain["index"], [(f"{instance}/{out_pin}", "partition_out"),
                                                    (scan_out, "port")], netlist)
            segments.append(f"{instance} chain {index} {inner['length']}")
        else:
            scan_out = chain["to"]
            elements += [(scan_out, "port")]
            check_path(args.level, chain["index"], elements, netlist)

        # List the cells in shift order from the scan input
        position = 0
        bit = 0
        rows.append([chain["index"], position, "", args.level, chain["from"], "", "scan_in", ""])
        for cell in chain["cells"]:
            position += 1
            bit += cell["kind"] == "register"
            rows.append([chain["index"], position, bit if cell["kind"] == "register" else "", args.level,
                         cell["name"], instances[cell["name"]]["cell"], cell["kind"], cell["clock"]])
        if inner is not None:
            position += 1
            rows.append([chain["index"], position, "", instance, chain["to"], args.partition, "partition_in", ""])
            for cell in inner["cells"]:
                position += 1
                bit += cell["kind"] == "register"
                rows.append([chain["index"], position, bit if cell["kind"] == "register" else "", instance,
                             f"{instance}/{cell['name']}", partition_cells[cell["name"]], cell["kind"],
                             cell["clock"]])
            position += 1
            rows.append([chain["index"], position, "", instance, f"{instance}/{out_pin}", args.partition,
                         "partition_out", ""])
        position += 1
        rows.append([chain["index"], position, "", args.level, scan_out, "", "scan_out", ""])
        if bit != chain["length"]:
            raise ValueError(f"chain {chain['index']} has {bit} registers, its header {chain['length']}")
        summary.append((chain["index"], chain["from"], scan_out, bit, ", ".join(segments), ", ".join(lockups)))

    # Write the order and the summary
    with open(args.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["chain", "position", "bit", "segment", "instance", "cell", "kind", "clock"])
        writer.writerows(rows)
    with open(args.summary, "w") as handle:
        handle.write(f"# {args.level} scan chains in shift order, written by scripts/handoff_scan.py\n"
                     f"# from {args.chains} and checked on {args.netlist}. Bit 1 is next to the scan input,\n"
                     f"# so the highest bit reaches the scan output first after capture.\n\n")
        handle.write(f"{'chain':>5}  {'scan input':<12} {'scan output':<12} {'bits':>5}  segments; lockup latches\n")
        for index, source, target, bits, segments, lockups in summary:
            handle.write(f"{index:>5}  {source:<12} {target:<12} {bits:>5}  {segments}"
                         f"{'; ' + lockups if lockups else ''}\n")
    lengths = [entry[3] for entry in summary]
    print(f"handoff_scan: {args.level}, {len(chains)} chains of {min(lengths)} to {max(lengths)} bits, "
          f"{len(rows)} rows in {args.csv}")


if __name__ == "__main__":
    try:
        main()
    except (ValueError, KeyError, OSError) as error:
        print(f"handoff_scan: {error}", file=sys.stderr)
        sys.exit(1)

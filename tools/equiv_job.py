#!/usr/bin/env python3
"""Job file and inputs of an eqcheck run."""
import argparse
import os
import re
import shutil
import sys
from pathlib import Path

# Findings of gatesyn ref that leave values of the reference open
OPEN_VALUES = ("x", "undriven", "full_case", "parallel_case")


def drop_ports(text, ports):
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("equiv_job: no module header in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
    for port in ports:
        text, count = re.subn(rf"^(\s*)output(\s*\[\d+:\d+\])?\s+{re.escape(port)};",
                              rf"\1wire\2 {port};", text, count=1, flags=re.M)
        if count != 1 or port not in names:
            sys.exit(f"equiv_job: no output {port} in the netlist")
    return text


def connection_span(text, start):
    depth = 0
    for index in range(start, len(text)):
        depth += {"(": 1, ")": -1}.get(text[index], 0)
        if depth == 0:
            return index + 1
    sys.exit("equiv_job: unbalanced connection in the netlist")


def box_connections(reference, boxes, pins):
    connections = {}
    for match in re.finditer(r"^\s*(\S+)\s+(\\\S+ |\S+)\s*\((.*?)\);", reference, re.M | re.S):
        if match.group(1) not in boxes:
            continue
        for pin in pins:
            found = re.search(rf"\.{pin}\((.*?)\),?\s*$", match.group(3), re.M)
            if found:
                connections[(match.group(2).strip(), pin)] = found.group(1)
    return connections


def rewire_box_pins(text, connections):
    for (instance, pin), driver in connections.items():
        head = re.search(rf"^\s*\S+\s+{re.escape(instance)}\s*\(", text, re.M)
        if not head:
            sys.exit(f"equiv_job: no instance {instance} in the netlist")
        pin_at = text.find(f".{pin}(", head.end())
        if pin_at < 0:
            sys.exit(f"equiv_job: no pin {pin} on {instance} in the netlist")
        end = connection_span(text, pin_at + len(pin) + 1)
        text = text[:pin_at] + f".{pin}({driver})" + text[end:]
        print(f"equiv_job: {instance}.{pin} driven as in the RTL ({driver})")
    return text


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--constant", nargs="*", default=[], help="NAME=VALUE")
    parser.add_argument("--remove-port", nargs="*", default=[])
    parser.add_argument("--box-input", nargs="*", default=[], help="box pins driven as in the reference")
    parser.add_argument("--wall", type=int, required=True)
    parser.add_argument("--threads", type=int, required=True)
    arguments = parser.parse_args()

    # Work in the real folder, since eqcheck refuses a path through a link
    work = Path(os.path.realpath(arguments.work))
    inputs = work / "in"
    findings = inputs / "ref.findings"
    for path in (inputs / "ref.v", inputs / "ref.v.boxes", findings, Path(arguments.netlist),
                 Path(arguments.stages) / "hints.lec", *map(Path, arguments.liberty)):
        if not path.is_file():
            sys.exit(f"equiv_job: {path} missing")

    # Copy the netlist without the ports that the reference lacks. Give the
    # boxes' scan inputs their drivers of the RTL, since in the netlist the
    # chains reach them through lockup latches, and with the scan enable held
    # low the boxes do not read them.
    netlist = drop_ports(Path(arguments.netlist).read_text(), arguments.remove_port)
    boxes = set(re.findall(r"^module\s+(\w+)", (inputs / "ref.v.boxes").read_text(), re.M))
    connections = box_connections((inputs / "ref.v").read_text(), boxes, arguments.box_input)
    netlist = rewire_box_pins(netlist, connections)
    (inputs / "net.v").write_text(netlist)
    shutil.copytree(arguments.stages, inputs / "stages", dirs_exist_ok=True)
    print(f"equiv_job: netlist {arguments.netlist} without {', '.join(arguments.remove_port) or 'no port'}")

    # An x in the reference lets the netlist take any value there
    open_values = [line.strip() for line in findings.read_text().splitlines() if line.split()[:1]
                   and line.split()[0] in OPEN_VALUES]
    golden_x = "dont_care" if open_values else "free"
    for line in open_values:
        print(f"equiv_job: reference leaves a value open ({line}), so golden_x is dont_care")

    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        f"liberty_files: {quoted(os.path.realpath(path) for path in arguments.liberty)}",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: {quoted(arguments.clocks)}",
        "hints: ['in/stages']",
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.wall}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    if arguments.constant:
        pairs = ", ".join(f"{name}: {value}" for name, value in (c.split("=") for c in arguments.constant))
        lines.append(f"constants: {{{pairs}}}")
    # Turn the control rule off for several clocks, and for registers that
    # synthesis stores inverted (a reset value of 1 where the kit has no set
    # flip-flop), since such a register has no partner of its own in the
    # reference. Glitches on clocks and resets then go unchecked.
    ladder = Path(arguments.stages) / "ladder.txt"
    inverted = [line.split("\t")[0] for line in ladder.read_text().splitlines()
                if len(line.split("\t")) > 4 and line.split("\t")[4] == "inverted"] if ladder.is_file() else []
    reasons = []
    if len(arguments.clocks) > 1:
        reasons.append(f"{len(arguments.clocks)} clocks")
    if inverted:
        reasons.append(f"{len(inverted)} registers stored inverted ({', '.join(inverted[:3])} ...)")
    if reasons:
        lines.append("control_rule: off")
        print(f"equiv_job: control_rule off for {' and '.join(reasons)}, so glitches on clocks and resets "
              "and crossings are not checked")
    (work / "job.yaml").write_text("\n".join(lines) + "\n")
    print(f"equiv_job: wrote {work / 'job.yaml'}")


if __name__ == "__main__":
    main()

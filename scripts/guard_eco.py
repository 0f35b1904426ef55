#!/usr/bin/env python3
"""Cell edits of the black-level guard ECO."""
import argparse
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

FANOUT_LIMIT = 8
FILLERS = {"sg13g2_fill_8": 8, "sg13g2_fill_4": 4, "sg13g2_fill_2": 2, "sg13g2_fill_1": 1}
FILLER_PENALTY_UM = 10.0
SEARCH_ROWS = 40
SCAN_FLOP = "sg13g2_sdfrbpq_1"
CHAIN_SLACK = 4
CLOCK_REACH_UM = 25.0
CLOCK_GATE = "sg13g2_slgcp_1"
ORIENTS = {"N": "R0", "FS": "MX", "FN": "MY", "S": "R180"}


def fail(message):
    print(f"guard_eco: FAIL {message}")
    sys.exit(1)


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def plain(name):
    return name.replace("\\[", "[").replace("\\]", "]").replace("\\.", ".")


# Readers

def read_sizes(paths):
    sizes, site = {}, None
    for path in paths:
        macro = None
        for raw in Path(path).read_text().splitlines():
            words = raw.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SITE" and macro is None and len(words) == 2:
                site = words[1]
            elif words[0] == "SIZE" and macro is not None:
                sizes[macro] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes


def read_layout(path):
    text = Path(path).read_text()
    if "UNITS DISTANCE MICRONS 1000 ;" not in text:
        fail(f"{path}: the DEF is not in units of 1/1000 um")
    rows = []
    for match in re.finditer(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\w+)\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+0",
                             text, re.M):
        rows.append({"name": match.group(1), "x": int(match.group(3)), "y": int(match.group(4)),
                     "orient": match.group(5), "count": int(match.group(6)), "step": int(match.group(7))})
    components = {}
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        placed = re.search(r"\+\s*(PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        components[plain(words[1])] = {
            "master": words[2],
            "at": (int(placed.group(2)), int(placed.group(3))) if placed else None,
            "orient": placed.group(4) if placed else None,
        }
    nets = {}
    pins_of = defaultdict(dict)
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    for statement in section.group(1).split(";\n"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        head = re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD|USE)\b", statement, maxsplit=1)[0]
        name = plain(head.split()[1])
        terms = [(plain(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        nets[name] = terms
        for inst, pin in terms:
            pins_of[inst][pin] = name
    return {"rows": rows, "components": components, "nets": nets, "pins_of": pins_of}


def read_patch(path, module):
    text = Path(path).read_text()
    body = re.search(r"module\s+" + re.escape(module) + r"\s*\((.*?)endmodule", text, re.S)
    if not body:
        fail(f"{path}: no module {module}")
    body = body.group(1)
    if re.search(r"^\s*assign\b", body, re.M):
        fail(f"{path}: the patch netlist has assign statements, which the edit does not take")
    widths = {}
    for kind, msb, lsb, names in re.findall(r"^\s*(input|output|wire)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", body, re.M):
        for name in names.split(","):
            widths[name.strip()] = (kind, int(msb) if msb else None, int(lsb) if lsb else None)
    cells = []
    for master, name, pins in re.findall(r"^\s*(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", body, re.S | re.M):
        connections = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^)]*)\)", pins)}
        cells.append({"master": master, "name": name, "pins": connections})
    ports = {name: spec for name, spec in widths.items() if spec[0] in ("input", "output")}
    return cells, ports


def read_chains(path):
    chains, current = [], None
    for line in Path(path).read_text().splitlines():
        if line.startswith("chain "):
            current = {"header": line, "members": []}
            chains.append(current)
        elif line.startswith("  ") and current is not None:
            words = line.split()
            lockup = len(words) > 2 and words[1] == "lockup"
            current["members"].append({"name": plain(words[0]), "lockup": lockup, "clock": words[-1]})
    if not chains:
        fail(f"{path}: no chains")
    return chains


# Placement in filler sites

class Rows:
    def __init__(self, layout, sizes):
        self.sizes = sizes
        self.rows = sorted(layout["rows"], key=lambda row: (row["y"], row["x"]))
        self.by_y = defaultdict(list)
        for row in self.rows:
            self.by_y[row["y"]].append(row)
        self.height = min(b - a for a, b in zip(sorted(self.by_y), sorted(self.by_y)[1:]))
        self.step = self.rows[0]["step"]
        self.slots = {}
        for name, component in layout["components"].items():
            if component["at"] is None:
                continue
            master = component["master"]
            if master not in sizes:
                continue
            width, height = sizes[master]
            if height != self.height:
                continue
            x, y = component["at"]
            filler = FILLERS.get(master)
            self.slots.setdefault(y, []).append([x, x + width, name if filler else None, filler])
        for y in self.slots:
            self.slots[y].sort()
        self.removed = []
        self.added_fillers = []
        self.filler_count = 0
        self.filler_prefix = "guard_fill_"

    def row_at(self, x, y):
        for row in self.by_y.get(y, []):
            if row["x"] <= x < row["x"] + row["count"] * row["step"]:
                return row
        return None

    def runs(self, y):
        """Runs of adjacent filler slots in one row, as lists of slots."""
        runs, current = [], []
        for slot in self.slots.get(y, []):
            if slot[2] is not None and current and current[-1][1] == slot[0]:
                current.append(slot)
            elif slot[2] is not None:
                if current:
                    runs.append(current)
                current = [slot]
            else:
                if current:
                    runs.append(current)
                current = []
        if current:
            runs.append(current)
        return runs

    def place(self, master, target):
        width = self.sizes[master][0]
        tx, ty = target
        best = None
        ys = sorted(self.by_y, key=lambda y: abs(y - ty))[:SEARCH_ROWS]
        for y in ys:
            if best and abs(y - ty) / 1000.0 > best[0]:
                continue
            for run in self.runs(y):
                for first in range(len(run)):
                    start = run[first][0]
                    end = start + width
                    last = first
                    while last < len(run) and run[last][0] < end:
                        last += 1
                    if run[last - 1][1] < end:
                        continue
                    leftover = (run[last - 1][1] - end) // self.step
                    if self.row_at(start, y) is None or self.row_at(end - 1, y) is None:
                        continue
                    extra = bin(leftover).count("1") if leftover < 8 else leftover // 8 + bin(leftover % 8).count("1")
                    distance = math.hypot((start + width / 2 - tx) / 1000.0, (y + self.height / 2 - ty) / 1000.0)
                    cost = distance + FILLER_PENALTY_UM * extra
                    if best is None or cost < best[0]:
                        best = (cost, y, run[first:last], start, leftover)
        if best is None:
            fail(f"no filler sites for {master} near {target}")
        _, y, slots, start, leftover = best
        row = self.row_at(start, y)
        for slot in slots:
            self.slots[y].remove(slot)
            own = [filler for filler in self.added_fillers if filler[0] == slot[2]]
            if own:
                self.added_fillers.remove(own[0])
            else:
                self.removed.append(slot[2])
        self.slots[y].append([start, start + width, None, None])
        position = start + width
        for size in (8, 4, 2, 1):
            while leftover >= size:
                name = f"{self.filler_prefix}{self.filler_count}"
                self.filler_count += 1
                slot = [position, position + size * self.step, name, size]
                self.slots[y].append(slot)
                self.added_fillers.append((name, f"sg13g2_fill_{size}", position, y, ORIENTS[row["orient"]]))
                position += size * self.step
                leftover -= size
        self.slots[y].sort()
        return (start, y, ORIENTS[row["orient"]])


# Edit plan

class Plan:
    title = "Cell edits of the black-level guard ECO, written by scripts/guard_eco.py"

    def __init__(self, layout, sizes):
        self.layout = layout
        self.sizes = sizes
        self.rows = Rows(layout, sizes)
        self.cells = {}
        self.connections = []
        self.disconnects = []
        self.new_nets = set()
        self.anchors = []
        self.ties = []
        self.q_nets = {}
        self.new_leaves = {}
        self.clock_buffers = {}
        self.scan_clock = "clk"
        self.loads = defaultdict(int)
        for net, terms in layout["nets"].items():
            self.loads[net] = sum(1 for inst, pin in terms if inst != "PIN") - 1

    def component(self, name):
        if name not in self.layout["components"]:
            fail(f"no instance {name} in the layout")
        return self.layout["components"][name]

    def net_of(self, inst, pin):
        net = self.layout["pins_of"].get(inst, {}).get(pin)
        if net is None:
            fail(f"{inst}/{pin} is on no net in the layout")
        return net

    def at(self, name):
        if name in self.cells:
            return self.cells[name].get("at")
        component = self.component(name)
        width, height = self.sizes[component["master"]]
        return (component["at"][0] + width / 2, component["at"][1] + height / 2)

    def add_cell(self, name, master):
        if name in self.layout["components"] or name in self.cells:
            fail(f"instance {name} exists already")
        self.cells[name] = {"master": master, "at": None, "guess": None}

    def connect(self, inst, pin, net, new_net=False, load=True, attract=True):
        self.connections.append((inst, pin, net, attract))
        if new_net:
            self.new_nets.add(net)
        if load:
            self.loads[net] += 1
            if net not in self.new_nets and self.loads[net] > FANOUT_LIMIT:
                fail(f"net {net} would drive {self.loads[net]} loads")

    def reconnect(self, inst, pin, net, attract=True):
        old = self.net_of(inst, pin)
        self.disconnects.append((inst, pin))
        self.loads[old] -= 1
        self.connect(inst, pin, net, attract=attract)
        if attract:
            self.anchors.append((net, inst))
        return old

    def copies(self, net):
        """A net and the nets behind its buffers, which carry the same value."""
        found, queue = [], [net]
        while queue:
            current = queue.pop()
            found.append(current)
            for inst, pin in self.layout["nets"].get(current, []):
                if inst != "PIN" and pin == "A" and re.match(r"sg13g2_buf_", self.component(inst)["master"]):
                    queue.append(self.net_of(inst, "X"))
        return found

    def tie(self, inst, pin, nets):
        """Connect a clock, reset or scan-enable pin to the nearest net of a group with a spare load."""
        self.ties.append((inst, pin, nets))

    def spare_net(self, nets, near, extra=1, what="a pin"):
        """The nearest net of a group whose loads leave room for more."""
        best = None
        for net in nets:
            if self.loads[net] + extra > FANOUT_LIMIT:
                continue
            if net not in self.layout["nets"]:
                best = best or (0.0, net)
                continue
            terms = [self.at(inst) for inst, _ in self.layout["nets"][net] if inst != "PIN"]
            x = sum(t[0] for t in terms) / len(terms)
            y = sum(t[1] for t in terms) / len(terms)
            distance = math.hypot(x - near[0], y - near[1])
            if best is None or distance < best[0]:
                best = (distance, net)
        if best is None:
            fail(f"no net with a spare load for {what} among {len(nets)}: "
                 + ", ".join(f"{net} {self.loads[net]}" for net in nets[:12]))
        return best[1]

    def tree(self, gate):
        """Leaf nets behind a clock gate's output, and the nets that drive their buffers."""
        root = self.net_of(gate, "GCLK")
        leaves, parents, queue, seen = [], {}, [(root, None)], set()
        while queue:
            net, feeder = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            registers = False
            for inst, pin in self.layout["nets"][net]:
                if inst == "PIN":
                    continue
                master = self.component(inst)["master"]
                if re.match(r"sg13g2_buf_", master) and pin == "A":
                    queue.append((self.net_of(inst, "X"), (net, master)))
                elif pin == "CLK":
                    registers = True
            if registers:
                leaves.append(net)
                # A clock gate's own output drives its tree's first buffer
                # alone: a new buffer there would load the gate
                if feeder and feeder[0] != root:
                    parents[feeder[0]] = feeder[1]
        if not leaves:
            fail(f"no register behind {gate}")
        return {"gate": gate, "leaves": leaves, "parents": parents}

    def centre(self, net):
        terms = [self.at(inst) for inst, _ in self.layout["nets"][net] if inst != "PIN"]
        return self.mean(terms)

    def tie_clock(self, inst, tree):
        """A leaf of a clock tree with a spare load near the register, else a
        new leaf buffer among the new registers, fed from the nearest net that
        drives the tree's leaf buffers"""
        near = self.cells[inst]["guess"]
        best = None
        for net in tree["leaves"]:
            if self.loads[net] >= FANOUT_LIMIT:
                continue
            x, y = self.centre(net)
            distance = math.hypot(x - near[0], y - near[1]) / 1000.0
            if distance <= CLOCK_REACH_UM and (best is None or distance < best[0]):
                best = (distance, net)
        for buffer in self.new_leaves.setdefault(tree["gate"], []):
            net = self.clock_buffers[buffer]
            x, y = self.cells[buffer]["guess"]
            distance = math.hypot(x - near[0], y - near[1]) / 1000.0
            if self.loads[net] < FANOUT_LIMIT and distance <= CLOCK_REACH_UM and (best is None or distance < best[0]):
                best = (distance, net)
        spare_parents = [net for net in tree["parents"] if self.loads[net] < FANOUT_LIMIT]
        if best is None and not spare_parents:
            # A small tree with no buffer level to take a new leaf: its leaf
            # with a spare load, however far
            for net in tree["leaves"]:
                if self.loads[net] < FANOUT_LIMIT:
                    x, y = self.centre(net)
                    distance = math.hypot(x - near[0], y - near[1]) / 1000.0
                    if best is None or distance < best[0]:
                        best = (distance, net)
            # Draw the register to that leaf's registers, so that the clock
            # wire stays short and the data wire takes the distance
            if best is not None:
                group = f"{inst}/near_clock"
                self.anchors.append((group, inst))
                for sink, pin in self.layout["nets"][best[1]]:
                    if pin == "CLK":
                        self.anchors.append((group, sink))
        if best is None:
            parent = self.spare_net(sorted(tree["parents"]), near, what=f"a new leaf buffer for {inst}")
            buffer = f"guard_clock_{len(self.clock_buffers)}"
            self.add_cell(buffer, tree["parents"][parent])
            self.cells[buffer]["guess"] = near
            self.connect(buffer, "A", parent, attract=False)
            net = f"{buffer}_net"
            self.connect(buffer, "X", net, new_net=True, load=False)
            self.clock_buffers[buffer] = net
            self.new_leaves[tree["gate"]].append(buffer)
            print(f"guard_eco: new leaf buffer {buffer} on {parent} for the tree of {tree['gate']}")
            best = (0.0, net)
        print(f"guard_eco: {inst} clocked from {best[1]}, {best[0]:.1f} um away")
        self.connect(inst, "CLK", best[1], attract=False)

    def pin_nets(self, pattern, pin):
        """Nets on a pin of the registers whose names match a pattern."""
        regex = re.compile(pattern)
        return sorted({self.net_of(name, pin) for name, component in self.layout["components"].items()
                       if component["master"].startswith("sg13g2_sdf") and regex.match(name)})

    def neighbours(self):
        """Placed instances and new cells that share a data net with each new cell."""
        on_net = defaultdict(set)
        for inst, pin, net, attract in self.connections:
            if attract:
                on_net[net].add(inst)
        for net in on_net:
            for inst, pin in self.layout["nets"].get(net, []):
                if inst != "PIN" and self.layout["pins_of"][inst].get(pin) == net and self.is_driver(inst, pin):
                    on_net[net].add(inst)
        for net, inst in self.anchors:
            on_net[net].add(inst)
        near = defaultdict(set)
        for net, insts in on_net.items():
            for inst in insts:
                if inst in self.cells:
                    near[inst].update(insts - {inst})
        return near

    def is_driver(self, inst, pin):
        return pin in ("Y", "X", "Q", "GCLK", "Q_N", "L_HI", "L_LO")

    def guess_places(self):
        """Spread the new cells between their neighbours before legalizing."""
        near = self.neighbours()
        for name, cell in self.cells.items():
            fixed = [self.at(other) for other in near[name] if other not in self.cells]
            cell["guess"] = self.mean(fixed) if fixed else None
        for _ in range(30):
            for name, cell in self.cells.items():
                points = [self.at(other) if other not in self.cells else self.cells[other]["guess"]
                          for other in near[name]]
                points = [point for point in points if point is not None]
                if points:
                    cell["guess"] = self.mean(points)

    @staticmethod
    def mean(points):
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    def place_all(self):
        self.guess_places()
        for name, cell in self.cells.items():
            if cell["guess"] is None and name not in self.clock_buffers:
                fail(f"no placed neighbour for {name}")
        for inst, pin, nets in self.ties:
            if isinstance(nets, dict):
                self.tie_clock(inst, nets)
            else:
                self.connect(inst, pin, self.spare_net(nets, self.cells[inst]["guess"], what=f"{inst}/{pin}"),
                             attract=False)
        # Place again with the registers that a clock leaf draws, then put each
        # new leaf buffer among the registers that it clocks
        self.guess_places()
        for buffer, net in self.clock_buffers.items():
            sinks = [self.cells[inst]["guess"] for inst, pin, other, _ in self.connections if other == net and pin == "CLK"]
            self.cells[buffer]["guess"] = self.mean(sinks)
        for name, cell in self.cells.items():
            if cell["guess"] is None:
                fail(f"no placed neighbour for {name}")
        order = sorted(self.cells, key=lambda name: (-self.sizes[self.cells[name]["master"]][0], name))
        for name in order:
            cell = self.cells[name]
            x, y, orient = self.rows.place(cell["master"], cell["guess"])
            cell["location"] = (x, y, orient)
            width, height = self.sizes[cell["master"]]
            cell["at"] = (x + width / 2, y + height / 2)

    def write_tcl(self, path):
        lines = [f"# {self.title}",
                 "set guard_block [ord::get_db_block]",
                 "proc guard_inst {name} {",
                 "  set inst [$::guard_block findInst $name]",
                 "  if {$inst eq \"NULL\"} { error \"guard edit: no instance $name\" }",
                 "  return $inst",
                 "}",
                 "proc guard_net {name} {",
                 "  set net [$::guard_block findNet $name]",
                 "  if {$net eq \"NULL\"} { error \"guard edit: no net $name\" }",
                 "  return $net",
                 "}",
                 "proc guard_pin {inst pin} {",
                 "  set iterm [[guard_inst $inst] findITerm $pin]",
                 "  if {$iterm eq \"NULL\"} { error \"guard edit: no pin $inst/$pin\" }",
                 "  return $iterm",
                 "}",
                 "",
                 "# Remove the filler cells where new cells land"]
        for name in self.rows.removed:
            lines.append(f"odb::dbInst_destroy [guard_inst {{{escape(name)}}}]")
        lines.append("")
        lines.append("# Add the cells at their places")
        for name, cell in sorted(self.cells.items()):
            x, y, orient = cell["location"]
            lines.append(f"set inst [odb::dbInst_create $guard_block [[ord::get_db] findMaster {cell['master']}] {{{escape(name)}}}]")
            lines.append(f"$inst setOrient {orient}; $inst setLocation {x} {y}; $inst setPlacementStatus PLACED")
        for name, master, x, y, orient in self.rows.added_fillers:
            lines.append(f"set inst [odb::dbInst_create $guard_block [[ord::get_db] findMaster {master}] {name}]")
            lines.append(f"$inst setOrient {orient}; $inst setLocation {x} {y}; $inst setPlacementStatus PLACED")
        lines.append("")
        lines.append("# Make the new nets")
        for net in sorted(self.new_nets):
            lines.append(f"odb::dbNet_create $guard_block {{{escape(net)}}}")
        lines.append("")
        lines.append("# Take the moved pins off their nets, then connect every pin of the edit")
        for inst, pin in self.disconnects:
            lines.append(f"[guard_pin {{{escape(inst)}}} {pin}] disconnect")
        for inst, pin, net, _ in self.connections:
            lines.append(f"odb::dbITerm_connect [guard_pin {{{escape(inst)}}} {pin}] [guard_net {{{escape(net)}}}]")
        Path(path).write_text("\n".join(lines) + "\n")


# Patch netlist into the plan

def add_patch(plan, cells, ports, inputs, outputs, prefix, source_first=False):
    """Add the patch's cells, with its input bits on layout or new nets; returns each output bit's net.
    With source_first, an input takes its own net before any copy behind a buffer."""
    port_net = {}
    for port, (kind, msb, lsb) in ports.items():
        bits = [port] if msb is None else [f"{port}[{i}]" for i in range(min(msb, lsb), max(msb, lsb) + 1)]
        for bit in bits:
            if kind == "input":
                if bit not in inputs:
                    fail(f"patch input {bit} is not bound")
                port_net[bit] = inputs[bit]
            else:
                if bit not in outputs:
                    fail(f"patch output {bit} is not bound")
                port_net[bit] = f"{prefix}{bit}"
                plan.new_nets.add(port_net[bit])
    # An input whose layout net has too few spare loads takes a copy of it
    # behind a buffer of the layout, or else a buffer of its own
    uses = defaultdict(int)
    for cell in cells:
        for pin, expression in cell["pins"].items():
            if not plan.is_driver(cell["name"], pin):
                uses[expression.strip()] += 1
    for bit, net in list(port_net.items()):
        if bit not in inputs or net in plan.new_nets:
            continue
        copies = sorted(plan.copies(net), key=lambda copy: (source_first and copy != net, plan.loads[copy], copy))
        if plan.loads[copies[0]] + uses[bit] <= FANOUT_LIMIT:
            port_net[bit] = copies[0]
            continue
        buffer = f"{prefix}input_{len(plan.cells)}"
        plan.add_cell(buffer, "sg13g2_buf_1")
        plan.connect(buffer, "A", copies[0])
        port_net[bit] = f"{buffer}_net"
        plan.connect(buffer, "X", port_net[bit], new_net=True, load=False)
        print(f"guard_eco: input {bit} through a buffer of its own")
    for cell in cells:
        name = f"{prefix}{cell['name'].strip(chr(92))}"
        plan.add_cell(name, cell["master"])
        for pin, expression in cell["pins"].items():
            expression = expression.strip()
            net = port_net.get(expression)
            if net is None:
                net = f"{prefix}{expression.strip(chr(92))}"
                plan.new_nets.add(net)
            driver = plan.is_driver(name, pin)
            plan.connect(name, pin, net, load=not driver)
    return port_net


# Scan chains

def insert_in_chains(plan, chains, registers, quotas):
    """Put each new register after a chain register near it; the nearest pairs are taken first."""
    links = []
    for index, chain in enumerate(chains):
        members = chain["members"]
        for position in range(len(members) - 1):
            candidate, follower = members[position], members[position + 1]
            if candidate["lockup"] or follower["lockup"] or candidate["name"] not in plan.layout["components"]:
                continue
            if candidate["clock"] != plan.scan_clock or follower["clock"] != plan.scan_clock:
                continue
            links.append((index, candidate["name"], follower["name"]))
    pairs = []
    for name in registers:
        here = plan.at(name)
        nearest = {}
        for index, candidate, follower in links:
            x, y = plan.at(candidate)
            distance = math.hypot(x - here[0], y - here[1])
            key = (name, index)
            nearest.setdefault(key, [])
            nearest[key].append((distance, candidate, follower))
        for (name_, index), options in nearest.items():
            for distance, candidate, follower in sorted(options)[:len(registers) * 2]:
                pairs.append((distance, name_, index, candidate, follower))
    pairs.sort()
    added = defaultdict(int)
    placed, taken = set(), set()
    for distance, name, index, candidate, follower in pairs:
        if name in placed or added[index] >= quotas[index] or candidate in taken or follower in taken:
            continue
        link = plan.net_of(follower, "SCD")
        if plan.loads[link] + 1 > FANOUT_LIMIT:
            continue
        plan.connect(name, "SCD", link, attract=False)
        plan.reconnect(follower, "SCD", plan.q_nets[name], attract=False)
        taken.update({candidate, follower})
        placed.add(name)
        added[index] += 1
        print(f"guard_eco: {name} on chain {index} after {candidate}, {distance / 1000:.1f} um away")
    missing = [name for name in registers if name not in placed]
    if missing:
        fail(f"no chain place for {', '.join(missing)}")
    return dict(added)


def chain_quotas(lengths, count, slack=CHAIN_SLACK):
    """Most new registers that each chain may take: an even share of the new
    total, evened out with the old lengths, and a few more where they lie nearer"""
    quotas = [0] * len(lengths)
    for _ in range(count):
        index = min(range(len(lengths)), key=lambda i: (lengths[i] + quotas[i], i))
        quotas[index] += 1
    return [quota + slack for quota in quotas]


# Levels

def new_register(plan, name, d_net, clock_nets, reset_nets, enable_nets, q_net):
    plan.add_cell(name, SCAN_FLOP)
    plan.connect(name, "D", d_net)
    plan.tie(name, "CLK", clock_nets)
    plan.tie(name, "RESET_B", reset_nets)
    plan.tie(name, "SCE", enable_nets)
    plan.connect(name, "Q", q_net, new_net=True, load=False)
    plan.q_nets[name] = q_net


def stripe_plan(plan, patch_cells, patch_ports, arguments):
    prefix = "guard_"
    black_level = [f"u_cfg.black_level[{i}]$_DFF_PP0_" for i in range(10)]
    guard = [f"u_ctrl.guard_pipe[{n}]$_DFF_PP0_" for n in range(24)]
    gate = "u_cfg.u_black_level_gate.u_cell"
    mix = [[f"g_channel[{c}].u_xtalk.mix_s9[{b}]$_DFF_PP0_" for b in range(12, 24)] for c in range(3)]
    cfg_resets = plan.pin_nets(r"u_cfg\.", "RESET_B")
    cfg_enables = plan.pin_nets(r"u_cfg\.", "SCE")
    ctrl_resets = plan.pin_nets(r"u_ctrl\.", "RESET_B")
    ctrl_enables = plan.pin_nets(r"u_ctrl\.", "SCE")

    # Bind the patch to the head of the input buffer, the configuration pin
    # registers, the new registers and the inputs of the mix registers
    inputs = {}
    for i in range(30):
        inputs[f"entry0[{i}]"] = plan.net_of(f"u_ctrl.u_buffer.entry0[{i}]$_DFF_PP0_", "Q")
        inputs[f"entry1[{i}]"] = plan.net_of(f"u_ctrl.u_buffer.entry1[{i}]$_DFF_PP0_", "Q")
    inputs["read_pointer"] = plan.net_of("u_ctrl.u_buffer.read_pointer$_DFF_PP0_", "Q")
    inputs["valid_q"] = plan.net_of("u_cfg.valid_q$_DFF_PP0_", "Q")
    for i in range(7):
        inputs[f"addr_q[{i}]"] = plan.net_of(f"u_cfg.addr_q[{i}]$_DFF_PP0_", "Q")
    inputs["reset_n"] = plan.spare_net(cfg_resets, plan.at("u_cfg.valid_q$_DFF_PP0_"))
    for i in range(10):
        inputs[f"black_level[{i}]"] = f"u_cfg.black_level[{i}]"
    for c in range(3):
        inputs[f"guard_s8[{c}]"] = f"u_ctrl.guard_pipe[{21 + c}]"
        for b in range(12):
            inputs[f"mix_sum[{12 * c + b}]"] = plan.net_of(mix[c][b], "D")
    outputs = {f"mix_next[{i}]" for i in range(36)} | {f"guard_s1[{c}]" for c in range(3)} | {"black_level_enable"}
    port_net = add_patch(plan, patch_cells, patch_ports, inputs, outputs, prefix)

    # Load X of a guarded subpixel as 0
    for c in range(3):
        for b in range(12):
            plan.reconnect(mix[c][b], "D", port_net[f"mix_next[{12 * c + b}]"])

    # BLACK_LEVEL behind its own clock gate on the core clock, with two clock
    # buffers of five registers each, since the kit allows a fanout of eight
    plan.add_cell(gate, CLOCK_GATE)
    plan.tie(gate, "CLK", plan.tree("u_core_gate.u_cell"))
    plan.connect(gate, "GATE", port_net["black_level_enable"])
    plan.tie(gate, "SCE", cfg_enables)
    plan.connect(gate, "GCLK", "u_cfg.black_level_clock", new_net=True, load=False)
    for half in range(2):
        buffer = f"guard_black_level_clock_{half}"
        plan.add_cell(buffer, arguments.clock_buffer)
        plan.connect(buffer, "A", "u_cfg.black_level_clock")
        plan.connect(buffer, "X", f"u_cfg.black_level_clock_{half}", new_net=True, load=False)
    for i, name in enumerate(black_level):
        new_register(plan, name, plan.net_of(f"u_cfg.data_q[{i}]$_DFF_PP0_", "Q"),
                     [f"u_cfg.black_level_clock_{i // 5}"], cfg_resets, cfg_enables, f"u_cfg.black_level[{i}]")

    # Guard flags of stage k on the clock of stage k - 1
    for n, name in enumerate(guard):
        stage = n // 3
        d_net = port_net[f"guard_s1[{n}]"] if stage == 0 else f"u_ctrl.guard_pipe[{n - 3}]"
        tree = plan.tree(f"u_ctrl.g_stage_gate[{stage}].u_gate.u_cell")
        new_register(plan, name, d_net, tree, ctrl_resets, ctrl_enables, f"u_ctrl.guard_pipe[{n}]")
    return black_level + guard


def top_plan(plan, patch_cells, patch_ports, arguments):
    prefix = "guard_"
    black_level = [f"u_shadow_regs.black_level[{i}]$_DFFE_PP0P_" for i in range(10)]
    shadow = "u_shadow_regs."
    parser = "u_packet_parser."
    resets = plan.pin_nets(r"u_shadow_regs\.", "RESET_B")
    enables = plan.pin_nets(r"u_shadow_regs\.", "SCE")

    # Bind the patch to the parser's write registers, the copy's state
    # registers and the inputs of the registers whose next state changes
    inputs = {"config_write": plan.net_of(f"{parser}config_write$_DFF_PP0_", "Q"),
              "copy_busy": plan.net_of(f"{shadow}copy_busy$_DFFE_PP0P_", "Q"),
              "copy_issue": plan.net_of(f"{shadow}copy_issue$_DFFE_PP0P_", "Q"),
              "copy_issue_old": plan.net_of(f"{shadow}copy_issue$_DFFE_PP0P_", "D")}
    for i in range(9):
        inputs[f"config_address[{i}]"] = plan.net_of(f"{parser}config_address[{i}]$_DFF_PP0_", "Q")
    for i in range(10):
        inputs[f"config_data[{i}]"] = plan.net_of(f"{parser}config_data[{i}]$_DFF_PP0_", "Q")
        inputs[f"cfg_data_old[{i}]"] = plan.net_of(f"{shadow}cfg_data[{i}]$_DFF_PP0_", "D")
        inputs[f"black_level[{i}]"] = f"{shadow}black_level[{i}]"
    for i in range(7):
        inputs[f"copy_address[{i}]"] = plan.net_of(f"{shadow}copy_address[{i}]$_DFFE_PP0P_", "Q")
    for i in range(3):
        inputs[f"settle[{i}]"] = plan.net_of(f"{shadow}settle[{i}]$_DFFE_PP0P_", "Q")
        inputs[f"settle_old[{i}]"] = plan.net_of(f"{shadow}settle[{i}]$_DFFE_PP0P_", "D")
    outputs = {f"black_level_next[{i}]" for i in range(10)} | {f"cfg_data_next[{i}]" for i in range(10)}
    outputs |= {f"settle_next[{i}]" for i in range(3)} | {"copy_issue_next"}
    port_net = add_patch(plan, patch_cells, patch_ports, inputs, outputs, prefix)

    # Next states of the copy and of its data word
    plan.reconnect(f"{shadow}copy_issue$_DFFE_PP0P_", "D", port_net["copy_issue_next"])
    for i in range(3):
        plan.reconnect(f"{shadow}settle[{i}]$_DFFE_PP0P_", "D", port_net[f"settle_next[{i}]"])
    for i in range(10):
        plan.reconnect(f"{shadow}cfg_data[{i}]$_DFF_PP0_", "D", port_net[f"cfg_data_next[{i}]"])

    # BLACK_LEVEL on the register map's gated clock
    tree = plan.tree(f"{shadow}u_write_gate.u_cell")
    for i, name in enumerate(black_level):
        new_register(plan, name, port_net[f"black_level_next[{i}]"], tree, resets, enables,
                     f"{shadow}black_level[{i}]")
    return black_level


def hold_plan(plan, path, master, prefix="guard"):
    """A delay cell ahead of each pin that the edit left under the hold margin."""
    count = 0
    for line in Path(path).read_text().splitlines():
        if not line.strip():
            continue
        inst, pin, slack = line.split()
        inst = plain(inst)
        buffer = f"{prefix}_hold_{count}"
        count += 1
        plan.add_cell(buffer, master)
        plan.new_nets.add(f"{buffer}_net")
        old = plan.reconnect(inst, pin, f"{buffer}_net")
        plan.connect(buffer, "A", old, attract=False)
        plan.connect(buffer, "X", f"{buffer}_net", load=False)
        print(f"{prefix}_eco: {master} ahead of {inst}/{pin}, hold slack {slack} ns")
    return count


def hold_round(plan, arguments, prefix):
    """Write the second edit of an ECO: a delay cell ahead of each listed pin."""
    plan.rows.filler_prefix = f"{prefix}_hold_fill_"
    count = hold_plan(plan, arguments.hold_pins, arguments.delay_cell, prefix)
    plan.place_all()
    plan.write_tcl(arguments.tcl)
    summary = {"cells": len(plan.cells), "fillers_added": len(plan.rows.added_fillers),
               "fillers_removed": sorted(plan.rows.removed)}
    Path(arguments.summary).write_text(json.dumps(summary, indent=1) + "\n")
    print(f"{prefix}_eco: {count} delay cells and {len(plan.rows.added_fillers)} fill cells added, "
          f"{len(plan.rows.removed)} fill cells removed")


LEVELS = {"dmu_stripe": stripe_plan, "dmu_top": top_plan}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--patch")
    parser.add_argument("--module")
    parser.add_argument("--chains")
    parser.add_argument("--partition-chains")
    parser.add_argument("--reference", help="synthesized netlist of the patched RTL")
    parser.add_argument("--pins", help="file to list the data and scan pins that the edit connects")
    parser.add_argument("--hold-pins", help="pins under the hold margin after the edit, for a delay cell each")
    parser.add_argument("--delay-cell", default="sg13g2_dlygate4sd3_1")
    parser.add_argument("--clock-buffer", default="sg13g2_buf_8")
    parser.add_argument("--chain-slack", type=int, default=CHAIN_SLACK,
                        help="registers that a chain may take beyond an even share")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    arguments = parser.parse_args()

    print(f"guard_eco: reading {arguments.def_file}")
    sizes = read_sizes(arguments.lef)
    layout = read_layout(arguments.def_file)
    plan = Plan(layout, sizes)

    # Second round: delay cells where hold is short
    if arguments.hold_pins:
        hold_round(plan, arguments, "guard")
        return

    for option in ("patch", "module", "chains", "reference", "pins"):
        if getattr(arguments, option) is None:
            fail(f"--{option} is needed for the edit")
    patch_cells, patch_ports = read_patch(arguments.patch, arguments.module)
    chains = read_chains(arguments.chains)
    reference = Path(arguments.reference).read_text()
    registers = LEVELS[arguments.level](plan, patch_cells, patch_ports, arguments)

    # The new registers carry the names that synthesis gives them
    for name in registers:
        if escape(name) not in reference and name not in reference:
            fail(f"register {name} is not in the synthesized netlist")

    print(f"guard_eco: placing {len(plan.cells)} cells")
    plan.place_all()
    lengths = [len([m for m in chain["members"] if not m["lockup"]]) for chain in chains]
    if arguments.partition_chains:
        # A top chain goes on through one segment of a partition, as the chain
        # file's header names it; the segments are the changed partition's
        segments = {}
        for chain in read_chains(arguments.partition_chains):
            match = re.match(r"chain (\d+) length (\d+)", chain["header"])
            segments[int(match.group(1))] = int(match.group(2))
        for index, chain in enumerate(chains):
            match = re.search(r"to \S+/scan_in\[(\d+)\]", chain["header"])
            if not match:
                fail(f"top chain {index} does not end in a partition: {chain['header']}")
            lengths[index] += segments[int(match.group(1))]
    quotas = chain_quotas(lengths, len(registers), arguments.chain_slack)
    added = insert_in_chains(plan, chains, registers, quotas)
    plan.write_tcl(arguments.tcl)

    # Data and scan pins of registers that the edit connected, for the hold check
    pins = sorted({(inst, pin) for inst, pin, net, _ in plan.connections if pin in ("D", "SCD")})
    Path(arguments.pins).write_text("".join(f"{escape(inst)} {pin}\n" for inst, pin in pins))

    summary = {
        "cells": len(plan.cells),
        "fillers_added": len(plan.rows.added_fillers),
        "fillers_removed": sorted(plan.rows.removed),
        "registers": registers,
        "chain_additions": added,
    }
    Path(arguments.summary).write_text(json.dumps(summary, indent=1) + "\n")
    print(f"guard_eco: {len(plan.cells)} cells and {len(plan.rows.added_fillers)} fill cells added, "
          f"{len(plan.rows.removed)} fill cells removed, chain additions {added}")


if __name__ == "__main__":
    main()

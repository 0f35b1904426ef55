#!/usr/bin/env python3
"""Cell edits of the release 1.5 repair ECO."""
import argparse
import json
import re
from pathlib import Path

import guard_eco as eco
from guard_eco import escape, fail

TIE_LOADS = 8
REGISTER = re.compile(r"sg13g2_(s?dfr|dl)")


class RepairPlan(eco.Plan):
    title = "Cell edits of the release 1.5 repair ECO, written by scripts/repair_eco.py"

    def is_register(self, inst):
        return bool(REGISTER.match(self.component(inst)["master"]))

    def loads_of(self, net):
        return [(inst, pin) for inst, pin in self.layout["nets"].get(net, [])
                if inst != "PIN" and not self.is_driver(inst, pin)]

    def driver_of(self, net):
        drivers = [(inst, pin) for inst, pin in self.layout["nets"].get(net, [])
                   if inst != "PIN" and self.is_driver(inst, pin)]
        return drivers[0] if len(drivers) == 1 else None

    def register(self, pattern):
        names = [name for name in self.layout["components"] if re.fullmatch(pattern, name)]
        if len(names) != 1:
            fail(f"{len(names)} instances match {pattern}")
        return names[0]

    def fanin_cone(self, inst, pin):
        """Gates between registers and a pin."""
        cone, queue = set(), [self.net_of(inst, pin)]
        while queue:
            driver = self.driver_of(queue.pop())
            if driver is None or driver[0] in cone or self.is_register(driver[0]):
                continue
            cone.add(driver[0])
            queue.extend(net for other, net in self.layout["pins_of"][driver[0]].items()
                         if not self.is_driver(driver[0], other))
        return cone

    def fanout_pins(self, nets):
        """Register and clock gate pins that some nets reach through gates."""
        pins, seen, queue = set(), set(), list(nets)
        while queue:
            net = queue.pop()
            for inst, pin in self.loads_of(net):
                if self.is_register(inst) or self.component(inst)["master"].startswith("sg13g2_slgcp"):
                    pins.add((inst, pin))
                elif inst not in seen:
                    seen.add(inst)
                    queue.extend(other_net for other, other_net in self.layout["pins_of"][inst].items()
                                 if self.is_driver(inst, other))
        return pins

    def tie_high(self, pins, prefix):
        """Tie pins high from new tie cells, each beside the pins it drives."""
        def split(group):
            if len(group) <= TIE_LOADS:
                return [group]
            points = [self.at(inst) for inst, _ in group]
            axis = 0 if max(p[0] for p in points) - min(p[0] for p in points) >= \
                max(p[1] for p in points) - min(p[1] for p in points) else 1
            ordered = sorted(group, key=lambda term: (self.at(term[0])[axis], term))
            half = len(ordered) // 2
            return split(ordered[:half]) + split(ordered[half:])

        groups = split(sorted(pins))
        for index, group in enumerate(groups):
            tie = f"{prefix}tie_{index}"
            self.add_cell(tie, "sg13g2_tiehi")
            self.connect(tie, "L_HI", f"{tie}_net", new_net=True, load=False)
            for inst, pin in group:
                self.reconnect(inst, pin, f"{tie}_net")
        return len(groups)


def complement_bits(path):
    match = re.search(r"COMPLEMENT\s*=\s*9'b([01_]+)", Path(path).read_text())
    if not match:
        fail(f"{path}: no COMPLEMENT constant")
    bits = match.group(1).replace("_", "")
    return [bits[8 - i] == "1" for i in range(9)]


def stripe_plan(plan, patch_cells, patch_ports, arguments):
    prefix = "repair_"
    complement = complement_bits(arguments.patch_source)
    gate = "u_loader.u_last_row_gate.u_cell"

    # The last_row registers, whose reset value of 1 makes synthesis keep
    # the complement
    registers = []
    for i in range(9):
        name = plan.register(rf"u_loader\.last_row\[{i}\]\$_DFF_PP[01]_")
        if name.endswith("PP1_") != complement[i]:
            fail(f"{name} does not hold the polarity that the patch takes")
        registers.append(name)

    # A gate on last_row that reaches the last_row gate's enable is the
    # enable's compare, and keeps the register's value; every other gate on
    # last_row is the row comparator's. No gate may reach both.
    enable_cone = plan.fanin_cone(gate, "GATE")
    moved = {}
    for i, name in enumerate(registers):
        net = plan.net_of(name, "Q")
        moved[i] = []
        for inst, pin in plan.loads_of(net):
            if pin == "SCD":
                continue
            if re.match(r"sg13g2_buf_", plan.component(inst)["master"]):
                fail(f"last_row[{i}] is buffered by {inst}")
            reached = plan.fanout_pins(net for other, net in plan.layout["pins_of"][inst].items()
                                       if plan.is_driver(inst, other))
            if inst in enable_cone:
                if reached != {(gate, "GATE")}:
                    fail(f"{inst} reaches the last_row enable and also {sorted(reached - {(gate, 'GATE')})[:4]}")
                continue
            if (gate, "GATE") in reached:
                fail(f"{inst} is outside the enable's cone but reaches it")
            moved[i].append((inst, pin))
        if not moved[i]:
            fail(f"last_row[{i}] reaches no comparator gate")

    # Bind the patch to the frame flag, the correction enable and last_row
    inputs = {"in_frame": plan.net_of(plan.register(r"u_ctrl\.in_frame\$_DFF\w*"), "Q"),
              "correction_enable": plan.net_of(plan.register(r"u_cfg\.correction_enable\$_DFF\w*"), "Q")}
    for i, name in enumerate(registers):
        inputs[f"last_row_q[{i}]"] = plan.net_of(name, "Q")
    outputs = {f"last_row_seen[{i}]" for i in range(9)}
    port_net = eco.add_patch(plan, patch_cells, patch_ports, inputs, outputs, prefix, source_first=True)

    # The gates sit ahead of the row comparator, on a path that ends at the
    # loader's registers within a cycle: take them at twice the drive
    for name, cell in plan.cells.items():
        if name.startswith(prefix) and cell["master"].endswith("_1"):
            stronger = cell["master"][:-2] + "_2"
            if stronger not in plan.sizes:
                fail(f"no {stronger} for {name}")
            cell["master"] = stronger

    # Give the comparator the gated last row
    comparator = set()
    for i in range(9):
        for inst, pin in moved[i]:
            plan.reconnect(inst, pin, port_net[f"last_row_seen[{i}]"])
            comparator.add(inst)
            print(f"repair_eco: {inst}/{pin} takes last_row_seen[{i}]")

    # The pins that the comparator's result reaches, for the hold round
    nets = [net for inst in comparator for pin, net in plan.layout["pins_of"][inst].items()
            if plan.is_driver(inst, pin)]
    return plan.fanout_pins(nets)


def top_plan(plan, patch_cells, patch_ports, arguments):
    prefix = "repair_"
    gate = "u_mbist_seq.u_result_gate.u_cell"

    # Registers that rst_n no longer clears: the BIST results, and the
    # requests' synchronizer and acknowledges
    kept = [name for name in plan.layout["components"]
            if re.fullmatch(r"u_mbist_seq\.(bist_result\[\d+\]|u_request_sync\.\w+\[\d\]"
                            r"|bist_acknowledge|status_acknowledge)\$_DFF\w*", name)]
    if len(kept) != 108 + 4 + 2:
        fail(f"{len(kept)} registers to take off rst_n, expected 114")
    released = {(name, "RESET_B") for name in kept}

    # A reset net whose every load is such a pin, or a buffer of such nets,
    # serves them alone: tie the input of its buffer high and keep the
    # buffer. Elsewhere tie the pins themselves.
    dedicated = {}

    def serves_only_released(net):
        if net not in dedicated:
            loads = plan.loads_of(net)
            dedicated[net] = bool(loads) and all(
                (inst, pin) in released
                or (pin == "A" and re.match(r"sg13g2_buf_", plan.component(inst)["master"])
                    and serves_only_released(plan.net_of(inst, "X")))
                for inst, pin in loads)
        return dedicated[net]

    ties = set()
    for name in kept:
        net = plan.net_of(name, "RESET_B")
        if not serves_only_released(net):
            ties.add((name, "RESET_B"))
            continue
        # Climb to the highest net that serves released pins alone
        while True:
            driver = plan.driver_of(net)
            if driver is None or not re.match(r"sg13g2_buf_", plan.component(driver[0])["master"]):
                fail(f"reset net {net} of {name} has no buffer to tie")
            above = plan.net_of(driver[0], "A")
            if not serves_only_released(above):
                ties.add((driver[0], "A"))
                break
            net = above
    buffers = sorted(inst for inst, pin in ties if pin == "A")
    print(f"repair_eco: {len(kept)} registers off rst_n, through {len(buffers)} reset buffers tied high "
          f"and {len(ties) - len(buffers)} pins tied high")
    tie_cells = plan.tie_high(ties, prefix)
    print(f"repair_eco: {tie_cells} tie cells")

    # Load the results only out of reset
    resets = [net for net in plan.pin_nets(r"u_mbist_seq\.", "RESET_B") if not dedicated.get(net)]
    inputs = {"result_enable": plan.net_of(gate, "GATE"),
              "reset_n": plan.spare_net(resets, plan.at(gate), what="the result gate's reset")}
    port_net = eco.add_patch(plan, patch_cells, patch_ports, inputs, {"result_gate_enable"}, prefix)
    plan.reconnect(gate, "GATE", port_net["result_gate_enable"])
    return {(gate, "GATE")}


LEVELS = {"dmu_stripe": stripe_plan, "dmu_top": top_plan}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--patch", help="synthesized patch netlist")
    parser.add_argument("--module")
    parser.add_argument("--patch-source", help="the patch's RTL, for the constants that it assumes")
    parser.add_argument("--pins", help="file to list the pins whose timing the edit changed")
    parser.add_argument("--hold-pins", help="pins under the hold margin after the edit, for a delay cell each")
    parser.add_argument("--delay-cell", default="sg13g2_dlygate4sd3_1")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    arguments = parser.parse_args()

    print(f"repair_eco: reading {arguments.def_file}")
    plan = RepairPlan(eco.read_layout(arguments.def_file), eco.read_sizes(arguments.lef))
    plan.rows.filler_prefix = "repair_fill_"

    # Second round: delay cells where hold is short
    if arguments.hold_pins:
        eco.hold_round(plan, arguments, "repair")
        return

    for option in ("patch", "module", "pins"):
        if getattr(arguments, option) is None:
            fail(f"--{option} is needed for the edit")
    patch_cells, patch_ports = eco.read_patch(arguments.patch, arguments.module)
    pins = LEVELS[arguments.level](plan, patch_cells, patch_ports, arguments)

    print(f"repair_eco: placing {len(plan.cells)} cells")
    plan.place_all()
    plan.write_tcl(arguments.tcl)
    Path(arguments.pins).write_text("".join(f"{escape(inst)} {pin}\n" for inst, pin in sorted(pins)))
    summary = {
        "cells": len(plan.cells),
        "fillers_added": len(plan.rows.added_fillers),
        "fillers_removed": sorted(plan.rows.removed),
        "reconnected": sorted(f"{inst}/{pin}" for inst, pin in plan.disconnects),
    }
    Path(arguments.summary).write_text(json.dumps(summary, indent=1) + "\n")
    print(f"repair_eco: {len(plan.cells)} cells and {len(plan.rows.added_fillers)} fill cells added, "
          f"{len(plan.rows.removed)} fill cells removed, {len(plan.disconnects)} pins reconnected")


if __name__ == "__main__":
    main()

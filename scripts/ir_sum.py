#!/usr/bin/env python3
"""Static IR drop of both levels added up, for each partition and rail."""
import argparse
import csv
import hashlib
import json
import re
from pathlib import Path

from figures import Check, read_layout


def read_report(check, folder, def_file):
    """The sign-off report of a level, which must have judged this layout."""
    path = Path(folder) / "report.json"
    if not path.is_file():
        raise ValueError(f"no sign-off report {path}")
    report = json.loads(path.read_text())
    digest = hashlib.sha256(Path(def_file).read_bytes()).hexdigest()
    if digest not in report.get("inputs", {}).values():
        raise ValueError(f"{folder}/report.json was made from another {def_file}")
    ir = report["checks"]["ir"]
    drops = {item["name"].split("/", 1)[1]: item for item in ir.get("items", []) if item["name"].startswith("drop/")}
    if not drops:
        raise ValueError(f"{folder}/report.json has no drop in its ir check ({ir['status']}: "
                         + "; ".join(item.get("text", "") for item in ir.get("items", [])) + ")")
    check.progress(f"{folder}: sign-off report of {report['name']} on this layout, ir {ir['status']}")
    return drops


def supply_voltage(folder, rail):
    text = (Path(folder) / "ir" / f"{rail}.log").read_text()
    match = re.search(r"^Supply voltage\s*:\s*(\S+)\s*V", text, re.M)
    if not match:
        raise ValueError(f"{folder}/ir/{rail}.log has no supply voltage")
    return float(match.group(1))


def terminal_voltages(folder, rail, reference):
    """Worst voltage at each instance's terminals on a rail, as the sign-off run's solver wrote it."""
    path = Path(folder) / "ir" / f"{rail}.voltage.csv"
    voltages = {}
    with path.open(newline="") as file:
        for row in csv.DictReader(file):
            voltage = float(row["Voltage"])
            instance = row["Instance"]
            if instance not in voltages or abs(voltage - reference) > abs(voltages[instance] - reference):
                voltages[instance] = voltage
    if not voltages:
        raise ValueError(f"{path} has no terminal")
    return voltages


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition-report", required=True, help="sign-off output folder of the partition")
    parser.add_argument("--top-report", required=True, help="sign-off output folder of the top")
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partition-master", default="dmu_stripe")
    parser.add_argument("--power-rail", default="VDD")
    parser.add_argument("--ground-rail", default="VSS")
    parser.add_argument("--limit-pct", type=float, default=1.6, help="static drop of both levels at workload power")
    parser.add_argument("--figures", default="build/figures")
    args = parser.parse_args()

    def body(check):
        partition_drops = read_report(check, args.partition_report, args.partition_def)
        read_report(check, args.top_report, args.top_def)
        _, top = read_layout(args.top_def)
        partitions = sorted(name for name, component in top.items() if component["master"] == args.partition_master)
        if not partitions:
            raise ValueError(f"{args.top_def} has no instance of {args.partition_master}")
        supply = supply_voltage(args.partition_report, args.power_rail)
        if abs(supply_voltage(args.top_report, args.power_rail) - supply) > 1e-6:
            raise ValueError("the two levels were solved at different supply voltages")

        # Drop below the supply on the power rail, and rise above 0 V on the ground rail
        rails = {}
        for rail, reference in ((args.power_rail, supply), (args.ground_rail, 0.0)):
            inside = terminal_voltages(args.partition_report, rail, reference)
            worst_instance = max(inside, key=lambda name: abs(inside[name] - reference))
            partition_pct = 100 * abs(inside[worst_instance] - reference) / supply
            reported = re.match(r"\s*([0-9.]+)\s*%", partition_drops.get(rail, {}).get("text", ""))
            at_pins = terminal_voltages(args.top_report, rail, reference)
            missing = [name for name in partitions if name not in at_pins]
            if missing:
                raise ValueError(f"{args.top_report}/ir/{rail}.voltage.csv has no voltage at {', '.join(missing)}")
            sums = {}
            for name in partitions:
                top_pct = 100 * abs(at_pins[name] - reference) / supply
                sums[name] = {"top_at_pins_pct": round(top_pct, 4), "sum_pct": round(partition_pct + top_pct, 4)}
            worst = max(sums, key=lambda name: sums[name]["sum_pct"])
            rails[rail] = {"sum_pct": sums[worst]["sum_pct"], "worst_partition": worst,
                           "partition_pct": round(partition_pct, 4), "partition_worst_instance": worst_instance,
                           "partition_reported_pct": float(reported.group(1)) if reported else None,
                           "partitions": sums}
            check.progress(f"{rail}: partition {partition_pct:.3f}% at {worst_instance}, top at the partition pins "
                           + ", ".join(f"{name} {sums[name]['top_at_pins_pct']:.3f}%" for name in partitions)
                           + f"; sum {sums[worst]['sum_pct']:.3f}% at {worst}")

        worst_rail = max(rails, key=lambda rail: rails[rail]["sum_pct"])
        passed = all(rail["sum_pct"] <= args.limit_pct for rail in rails.values())
        summary = ", ".join(f"{rail} {figures['sum_pct']:.3f}% ({figures['worst_partition']})"
                            for rail, figures in rails.items())
        check.finish(passed, f"IR drop of both levels {summary}, limit {args.limit_pct:g}% per rail",
                     {"sum_pct": rails[worst_rail]["sum_pct"], "worst_rail": worst_rail, "limit_pct": args.limit_pct,
                      "supply_v": supply, "rails": rails})

    Check("ir_sum", args.figures).run(body)


if __name__ == "__main__":
    main()

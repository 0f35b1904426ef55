#!/usr/bin/env python3
"""Stage figures from a place-and-route log."""
import argparse
import json
import re
import sys

PATTERNS = {
    "placement_overflow": re.compile(r"\[INFO GPL-1019\] Final overflow: ([0-9.]+)"),
    "first_route_overflow_tracks": re.compile(r"\[INFO GRT-9038\] Overflow of the first routes: (\d+) tracks"),
}
# Total row of the final congestion table: resource, demand, usage, then H / V / total overflow
TOTAL = re.compile(r"^Total\s+(\d+)\s+(\d+)\s+([0-9.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    parser.add_argument("report")
    arguments = parser.parse_args()

    figures = {}
    in_final_table = False
    with open(arguments.log) as log:
        for line in log:
            for name, pattern in PATTERNS.items():
                match = pattern.search(line)
                if match:
                    figures[name] = float(match.group(1))
            if "[INFO GRT-0096] Final congestion report" in line:
                in_final_table = True
            match = TOTAL.match(line)
            if in_final_table and match:
                figures["route_usage_pct"] = float(match.group(3))
                figures["route_overflow"] = int(match.group(6))
                in_final_table = False
    if "route_overflow" not in figures:
        sys.exit(f"{arguments.log}: no final congestion report")

    with open(arguments.report) as file:
        report = json.load(file)
    report.update(figures)
    with open(arguments.report, "w") as file:
        json.dump(report, file, indent=2)
    for name, value in figures.items():
        print(f"{name:24} {value}")


if __name__ == "__main__":
    main()

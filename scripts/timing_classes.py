#!/usr/bin/env python3
"""Failing endpoints of a sign-off timing run, by class"""

import argparse
import csv
import fnmatch
import pathlib
import sys

# Classes by start and end point, first match wins
CLASSES = [
    ("reset in the scan modes", "rst_n", "*", {"shift", "capture"}),
    ("reset", "*reset_sync*", "*", None),
    ("reset", "rst_n", "*", None),
    ("SRAM read", "u_bank*.u_macro*", "*", None),
    ("SRAM inputs", "*", "u_bank*.u_macro/*", None),
    ("BIST compare", "*", "*u_mbist*", None),
    ("coefficient distribution to partition 3", "u_coef_dist*", "u_stripe3/*", None),
    ("coefficient distribution", "u_coef_dist*", "u_stripe*/*", None),
    ("shadow registers to a partition", "u_shadow_regs*", "u_stripe*/*", None),
    ("sequencer to a partition", "u_line_seq*", "u_stripe*/*", None),
    ("top to a partition", "*", "u_stripe*/*", None),
    ("partition to top", "u_stripe*/*", "*", None),
    ("pixel pipeline", "g_channel*", "g_channel*", None),
    ("pixel pipeline", "*u_interp*", "*", None),
    ("node cache to pipeline", "u_prefetch*", "g_channel*", None),
    ("clock gate enables", "*", "*/GATE", None),
]


def port_class(start, end, ports):
    if start in ports:
        return "input port"
    if end in ports:
        return "output port"
    return None


def classify(mode, start, end, ports):
    for name, start_pattern, end_pattern, modes in CLASSES:
        if modes is not None and mode not in modes:
            continue
        if fnmatch.fnmatchcase(start, start_pattern) and fnmatch.fnmatchcase(end, end_pattern):
            return name
    return port_class(start, end, ports) or "other"


def read_run(folder, every=False):
    timing = pathlib.Path(folder) / "timing"
    if not timing.is_dir():
        sys.exit(f"no timing folder in {folder}")
    rows = []
    for facts in sorted(timing.glob("*/*/sta.tsv")):
        mode, corner = facts.parts[-3], facts.parts[-2]
        ports = set()
        slacks = []
        with open(facts, newline="") as file:
            for fields in csv.reader(file, delimiter="\t"):
                if fields[0] == "port" and len(fields) > 1:
                    ports.add(fields[1])
                elif fields[0] == "slack":
                    if len(fields) < 7:
                        sys.exit(f"{facts}: slack line with {len(fields)} fields")
                    slacks.append(fields)
        if not slacks:
            sys.exit(f"{facts}: no slack lines")
        for fields in slacks:
            side, check, slack, end, start = fields[1], fields[2], float(fields[4]), fields[5], fields[6]
            if slack >= 0 and not every:
                continue
            rows.append(dict(mode=mode, corner=corner, side=side, check=check, slack=slack, end=end,
                             start=start, cls=classify(mode, start, end, ports)))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="sign-off output folders with timing/MODE/CORNER/sta.tsv")
    parser.add_argument("--every", action="store_true",
                        help="class every setup and recovery check at the slow corner, not only the failing ones")
    args = parser.parse_args()
    for folder in args.runs:
        rows = read_run(folder, args.every)
        if args.every:
            rows = [row for row in rows if row["side"] == "max" and row["corner"].startswith("slow")]
            print(f"{folder}: {len(rows)} setup and recovery checks at the slow corner")
        else:
            print(f"{folder}: {len(rows)} failing checks")
        summary = {}
        for row in rows:
            key = (row["cls"], row["mode"], row["corner"], row["check"])
            entry = summary.setdefault(key, {"count": 0, "worst": row})
            entry["count"] += 1
            if row["slack"] < entry["worst"]["slack"]:
                entry["worst"] = row
        print(f"  {'class':42} {'mode':8} {'corner':16} {'check':9} {'ends':>5} {'worst':>8}  worst path")
        for key in sorted(summary, key=lambda k: (summary[k]["worst"]["slack"], k)):
            entry = summary[key]
            worst = entry["worst"]
            print(f"  {key[0]:42} {key[1]:8} {key[2]:16} {key[3]:9} {entry['count']:5d} {worst['slack']:8.3f}"
                  f"  {worst['start']} -> {worst['end']}")


if __name__ == "__main__":
    main()

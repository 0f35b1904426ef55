#!/usr/bin/env python3
"""Worst slack of the hand-off views against the sign-off run of the same layout."""
import argparse
import csv
import json
import os
import sys

from file_digest import file_digest


def read_slacks(paths):
    """{(mode, corner): (setup, hold)} in ns from the readback tables."""
    slacks = {}
    for path in paths:
        with open(path) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                slacks[(row["mode"], row["corner"])] = (float(row["setup_ns"]), float(row["hold_ns"]))
    if not slacks:
        raise ValueError(f"no slack in {' '.join(paths)}")
    return slacks


def signoff_slacks(report, modes, corners):
    """The same figures from the sign-off report, whose corner names begin with ours."""
    figures = report.get("figures", {})
    slacks = {}
    for mode in modes:
        for corner in corners:
            found = {}
            for side in ("setup", "hold"):
                prefix = f"{side}_slack_{mode}_{corner}_"
                keys = [key for key in figures if key.startswith(prefix) and key.endswith("_ns")]
                if len(keys) != 1:
                    raise ValueError(f"the sign-off report has {len(keys)} figures {prefix}*_ns, expected one")
                found[side] = float(figures[keys[0]])
            slacks[(mode, corner)] = (found["setup"], found["hold"])
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--block", required=True)
    parser.add_argument("--report", required=True, help="report.json of the sign-off run")
    parser.add_argument("--layout", required=True, help="final DEF that sign-off must have read")
    parser.add_argument("--handoff", nargs="+", required=True, help="readback tables with the hand-off parasitics")
    parser.add_argument("--signoff-parasitics", nargs="*", default=[],
                        help="readback tables with sign-off's own parasitics")
    parser.add_argument("--limit-ps", type=float, default=10.0)
    parser.add_argument("--out", help="table to write")
    args = parser.parse_args()

    # Take the sign-off figures only from a run on this layout
    if not os.path.isfile(args.report):
        raise ValueError(f"no sign-off report {args.report}: run the sign-off of {args.block} first")
    with open(args.report) as handle:
        report = json.load(handle)
    inputs = report.get("inputs", {})
    signed = next((digest for path, digest in inputs.items()
                   if os.path.realpath(path) == os.path.realpath(args.layout)), None)
    if signed is None:
        raise ValueError(f"{args.report} names no input {args.layout}")
    if signed != file_digest(args.layout):
        raise ValueError(f"{args.report} is of another {args.layout}: run the sign-off of {args.block} again")

    handoff = read_slacks(args.handoff)
    own = read_slacks(args.signoff_parasitics) if args.signoff_parasitics else {}
    modes = list(dict.fromkeys(mode for mode, _ in handoff))
    corners = list(dict.fromkeys(corner for _, corner in handoff))
    signoff = signoff_slacks(report, modes, corners)
    limit = args.limit_ps / 1000.0

    # Compare every mode, corner and side
    lines = [f"{args.block}: worst slack in ns of the hand-off views against sign-off, limit "
             f"{args.limit_ps:g} ps",
             f"{'mode':<8}{'corner':<7}{'side':<6}{'sign-off':>9}{'hand-off':>10}{'delta':>9}"
             + (f"{'sign-off SPEF':>14}{'delta':>9}" if own else "")]
    misses = []
    largest = {"hand-off": 0.0, "sign-off": 0.0}
    for mode in modes:
        for corner in corners:
            if (mode, corner) not in handoff or (own and (mode, corner) not in own):
                raise ValueError(f"no readback of mode {mode} at corner {corner}")
            for index, side in enumerate(("setup", "hold")):
                reference = signoff[(mode, corner)][index]
                columns = [("hand-off", handoff[(mode, corner)][index])]
                if own:
                    columns.append(("sign-off", own[(mode, corner)][index]))
                line = f"{mode:<8}{corner:<7}{side:<6}{reference:>9.3f}"
                over = False
                for source, value in columns:
                    width = 10 if source == "hand-off" else 14
                    line += f"{value:>{width}.3f}{value - reference:>+9.3f}"
                    largest[source] = max(largest[source], abs(value - reference))
                    if abs(value - reference) > limit:
                        misses.append(f"{mode} {corner} {side} with the {source} parasitics")
                        over = True
                lines.append(line + ("  over" if over else ""))
    lines.append(f"largest difference {1000 * largest['hand-off']:.1f} ps with the hand-off parasitics"
                 + (f", {1000 * largest['sign-off']:.1f} ps with sign-off's own" if own else ""))
    text = "\n".join(lines)
    print(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text + "\n")
    if misses:
        print(f"FAIL handoff_slack {args.block}: {len(misses)} figures differ from sign-off by more than "
              f"{args.limit_ps:g} ps, first {misses[0]}")
        sys.exit(1)
    print(f"PASS handoff_slack {args.block}: every figure within {args.limit_ps:g} ps of sign-off")


if __name__ == "__main__":
    try:
        main()
    except (ValueError, OSError, KeyError) as error:
        print(f"FAIL handoff_slack: {error}")
        sys.exit(1)

#!/usr/bin/env python3
"""Constraint warnings in the logs of the stage check."""
import re
import sys

# laypnr's timer warns of an object that a constraint names and the design
# lacks, and of a command that an empty list leaves without effect
UNMATCHED = re.compile(r"\[WARNING STA-\d+\] .*(not found|does nothing)")
TIMER = re.compile(r"\[(WARNING|ERROR) STA-\d+\]")


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: stage_check_log.py LOG...")
    unmatched = 0
    for path in sys.argv[1:]:
        try:
            with open(path) as log:
                lines = log.read().splitlines()
        except OSError as error:
            print(f"FAIL constraints matching the design: {path} unreadable ({error})")
            sys.exit(1)
        found = [line for line in lines if UNMATCHED.search(line)]
        others = [line for line in lines if TIMER.search(line) and not UNMATCHED.search(line)]
        unmatched += len(found)
        status = "PASS" if not found else "FAIL"
        print(f"{status} constraints matching the design: {len(found)} unmatched in {path}")
        for line in found[:20] + [f"note: {line}" for line in others[:10]]:
            print(f"  {line}")
    sys.exit(1 if unmatched else 0)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Summary of a make signoff run."""
import argparse
import re
import subprocess
import sys
from pathlib import Path

VERDICT = re.compile(r"^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)\b.*")
CHECK_LINE = re.compile(r"^(PASS|FAIL|OPEN|N/A)\s+(\S+)")
STEP_LINE = re.compile(r"^\s*(?:(PASS|FAIL) (\S+): (.*)|([\w-]+): (PASS|FAIL)\b(.*))$")
# Lines of the simulations that carry their figures
FIGURE_LINE = re.compile(r"^\s*(SCAN PASS: .*|after all resets: .*|SRAM .*: fail, .*|pixels checked: .*)$")


def commit_line(root):
    """The commit that the run built, and whether the work tree differed from it."""
    try:
        head = subprocess.run(["git", "rev-parse", "HEAD"], cwd=root, capture_output=True, text=True,
                              check=True).stdout.strip()
        dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], cwd=root,
                               capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        return f"commit unknown ({error})", False
    return f"commit {head}" + (" with uncommitted changes" if dirty else ""), not dirty


def level_result(log):
    """The verdict line and the check counts of one level's sign-off log."""
    if not log.is_file():
        return False, f"no log {log}"
    text = log.read_text(errors="replace").splitlines()
    verdicts = [line for line in text if VERDICT.match(line)]
    counts = {}
    for line in text:
        match = CHECK_LINE.match(line)
        if match:
            counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    if not verdicts:
        return False, "no verdict line"
    verdict = verdicts[-1]
    tally = ", ".join(f"{counts[key]} {key}" for key in ("PASS", "FAIL", "OPEN", "N/A") if key in counts)
    return verdict.startswith("SIGNOFF PASS"), f"{verdict} ({tally or 'no check lines'})"


def step_result(log, status_file):
    """A step passes on exit 0 with a PASS line and no FAIL line; its PASS lines carry the figures."""
    if not log.is_file() or not status_file.is_file():
        return False, ["did not run"]
    status = status_file.read_text().strip()
    lines, passes, fails = [], 0, 0
    for line in log.read_text(errors="replace").splitlines():
        figure = FIGURE_LINE.match(line)
        if figure:
            lines.append(figure.group(1))
            continue
        match = STEP_LINE.match(line)
        if not match:
            continue
        if match.group(1):
            outcome, name, rest = match.group(1), match.group(2), match.group(3)
        else:
            outcome, name, rest = match.group(5), match.group(4), match.group(6).strip(" ,")
        passes += outcome == "PASS"
        fails += outcome == "FAIL"
        lines.append(f"{outcome} {name}: {rest}".rstrip(": "))
    passed = status == "0" and passes > 0 and fails == 0
    if status != "0":
        lines.append(f"exit {status}")
    if passes == 0 and fails == 0:
        lines.append("no verdict line")
    return passed, lines


def main():
    parser = argparse.ArgumentParser(description="Summarize a make signoff run.")
    parser.add_argument("--logs", required=True, type=Path)
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--steps", nargs="+", required=True)
    parser.add_argument("--root", default=".", type=Path)
    args = parser.parse_args()

    failed = []
    print("Sign-off summary")
    for level in args.levels:
        passed, text = level_result(args.logs / f"{level}.log")
        print(f"  {level:<22} {text}")
        if not passed:
            failed.append(level)
    for step in args.steps:
        passed, lines = step_result(args.logs / f"{step}.log", args.logs / f"{step}.status")
        print(f"  {step:<22} {'passed' if passed else 'FAILED'}")
        for line in lines:
            print(f"  {'':<22} {line}")
        if not passed:
            failed.append(step)
    commit, clean = commit_line(args.root)
    print(f"  {commit}")
    if failed:
        print(f"make signoff: FAIL ({', '.join(failed)})")
        return 1
    print("make signoff: PASS" + ("" if clean else ", but the work tree differs from the commit"))
    return 0


if __name__ == "__main__":
    sys.exit(main())

"""Idle power against the workload's power.

Reads the top's sign-off report at the workload and the report of its idle
run, and requires the idle power to be at most a share of the workload's
(a quarter by default). Exit 0 when it is, 1 when it is not, and 2 when a
report or figure cannot be read.
"""
import argparse
import json
import sys
from pathlib import Path


def power_of(path):
    report = json.loads(Path(path).read_text())
    power = report.get("figures", {}).get("power_mw")
    if not isinstance(power, (int, float)) or power <= 0:
        raise ValueError(f"{path} gives no power_mw")
    return float(power)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--workload", required=True, help="report.json of the workload run")
    parser.add_argument("--idle", required=True, help="report.json of the idle run")
    parser.add_argument("--share", type=float, default=0.25, help="largest idle power as a share of the workload's")
    args = parser.parse_args()
    try:
        workload = power_of(args.workload)
        idle = power_of(args.idle)
    except (OSError, ValueError, json.JSONDecodeError) as error:
        print(f"FAIL idle-power: cannot run: {error}")
        sys.exit(2)
    limit = args.share * workload
    passed = idle <= limit
    print(f"{'PASS' if passed else 'FAIL'} idle-power: {idle:.2f} mW idle, {workload:.2f} mW at the workload, "
          f"{100 * idle / workload:.1f}% against {100 * args.share:.0f}% (at most {limit:.2f} mW)")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()

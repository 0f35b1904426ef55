# Idle power check

import json
import subprocess
import sys
from pathlib import Path

import pytest

SCRIPT = Path(__file__).resolve().parents[1] / "scripts" / "idle_power.py"


def report(folder, name, power):
    path = folder / f"{name}.json"
    figures = {} if power is None else {"power_mw": power}
    path.write_text(json.dumps({"verdict": "PASS", "figures": figures}))
    return path


def run(workload, idle):
    return subprocess.run([sys.executable, str(SCRIPT), "--workload", str(workload), "--idle", str(idle)],
                          capture_output=True, text=True)


@pytest.mark.parametrize("idle, status", [(20.0, 0), (30.0, 0), (30.1, 1), (100.0, 1)])
def test_share(tmp_path, idle, status):
    result = run(report(tmp_path, "workload", 120.0), report(tmp_path, "idle", idle))
    assert result.returncode == status, result.stdout
    assert ("PASS" if status == 0 else "FAIL") in result.stdout


def test_missing_figure_cannot_run(tmp_path):
    result = run(report(tmp_path, "workload", 120.0), report(tmp_path, "idle", None))
    assert result.returncode == 2


def test_missing_report_cannot_run(tmp_path):
    result = run(report(tmp_path, "workload", 120.0), tmp_path / "absent.json")
    assert result.returncode == 2

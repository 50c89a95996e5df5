"""The placed-flow check passes a clean report and fails each kind of fault on its own input."""

import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "check_flow"
SCRIPT = ROOT / "scripts" / "check_flow.py"


def run(report, *logs):
    command = [sys.executable, str(SCRIPT), str(CASES / report)] + [part for log in logs for part in ("--log", str(CASES / log))]
    done = subprocess.run(command, capture_output=True, text=True)
    failed = {line.split()[1].rstrip(":") for line in done.stdout.splitlines() if line.startswith("FAIL ")}
    return done.returncode, failed, done.stdout


def test_clean():
    code, failed, text = run("clean.rpt", "clean_flow.log")
    assert code == 0 and not failed, text


@pytest.mark.parametrize("report, logs, check", [
    ("unconstrained.rpt", [], "unconstrained"),
    ("unmatched.rpt", [], "unmatched"),
    ("clean.rpt", ["unmatched_flow.log"], "unmatched"),
    ("macro.rpt", [], "macro"),
    ("supply.rpt", [], "supply"),
    ("grid.rpt", [], "supply"),
    ("incomplete.rpt", [], "report"),
    ("absent.rpt", [], "report"),
])
def test_fault(report, logs, check):
    code, failed, text = run(report, *logs)
    assert code == 1 and failed == {check}, text

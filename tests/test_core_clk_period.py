"""The design descriptions agree with core_clk's period file, and a difference or a malformed file fails."""

import json
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "core_clk_period.py"
DESIGNS = ["ldpc_core.json", "seashore_ldpc.json"]


def run(*arguments):
    done = subprocess.run([sys.executable, str(SCRIPT), *map(str, arguments)], capture_output=True, text=True)
    return done.returncode, done.stdout + done.stderr


def period_file(folder, text):
    path = folder / "core_clk_period.tcl"
    path.write_text(text)
    return path


def design_copies(folder, period=None):
    """Copies of the real design descriptions, with core_clk set to period where one is given."""
    paths = []
    for name in DESIGNS:
        design = json.loads((ROOT / "designs" / name).read_text())
        if period is not None:
            for clock in design["clocks"]:
                if clock["port"] == "core_clk":
                    clock["period_ns"] = clock["target_ns"] = period
        path = folder / name
        path.write_text(json.dumps(design, indent=2) + "\n")
        paths.append(path)
    return paths


def test_agree(tmp_path):
    period = period_file(tmp_path, "set core_clk_period 10.0\n")
    code, text = run("--check", "--period-tcl", period, *design_copies(tmp_path, 10.0))
    assert code == 0 and "CORE_CLK PERIOD PASS" in text, text


def test_differ(tmp_path):
    period = period_file(tmp_path, "set core_clk_period 10.0\n")
    good, other = design_copies(tmp_path, 10.0)
    design = json.loads(other.read_text())
    next(clock for clock in design["clocks"] if clock["port"] == "core_clk")["period_ns"] = 11.36
    other.write_text(json.dumps(design, indent=2) + "\n")
    code, text = run("--check", "--period-tcl", period, good, other)
    assert code == 1 and "DIFFER" in text and "CORE_CLK PERIOD FAIL" in text, text


@pytest.mark.parametrize("text", ["# no period here\n", "set core_clk_period 10.0\nset core_clk_period 11.36\n"])
def test_period_file_malformed(tmp_path, text):
    period = period_file(tmp_path, text)
    code, output = run("--check", "--period-tcl", period, *design_copies(tmp_path, 10.0))
    assert code != 0 and "CORE_CLK PERIOD PASS" not in output, output


def test_write_then_check(tmp_path):
    period = period_file(tmp_path, "set core_clk_period 9.5\n")
    designs = design_copies(tmp_path, 11.36)
    code, text = run("--check", "--period-tcl", period, *designs)
    assert code == 1 and "DIFFER" in text, text
    code, text = run("--write", "--period-tcl", period, *designs)
    assert code == 0, text
    code, text = run("--check", "--period-tcl", period, *designs)
    assert code == 0 and "CORE_CLK PERIOD PASS" in text, text
    for path in designs:
        clock = next(clock for clock in json.loads(path.read_text())["clocks"] if clock["port"] == "core_clk")
        assert clock["period_ns"] == clock["target_ns"] == 9.5

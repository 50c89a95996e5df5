"""The spare report passes the good layout and fails each bad one on its own check."""

import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "check_spares"
SCRIPT = ROOT / "scripts" / "check_spares.py"


def run(layout, *count, lef=CASES / "cells.lef"):
    command = [sys.executable, str(SCRIPT), "--level", "ldpc_core", "--def", str(CASES / layout), "--lef", str(lef)]
    done = subprocess.run(command + list(count or ("--cells", "400")), capture_output=True, text=True)
    failed = {line.split()[1].rstrip(":") for line in done.stdout.splitlines() if line.startswith("FAIL ")}
    return done.returncode, failed, done.stdout


def test_good_layout():
    code, failed, text = run("good.def")
    assert code == 0 and not failed, text
    assert "2 clusters, 4 gates (2 inv, 2 nand2), 4 flops, 4 tie cells" in text, text
    assert "PASS  chains: 4 in scan_in[0]" in text, text
    assert "u_logic_1" in text, text  # fill and tie cells are not measured
    assert text.splitlines()[-1] == "SPARES PASS ldpc_core", text


@pytest.mark.parametrize("layout, check", [
    ("input_logic.def", "inputs"),
    ("input_open.def", "inputs"),
    ("output_connected.def", "outputs"),
    ("far.def", "reach"),
    ("flop_ties.def", "flops"),
    ("not_fixed.def", "placement"),
    ("off_chain.def", "chains"),
])
def test_bad_layout(layout, check):
    code, failed, text = run(layout)
    assert code == 1, text
    assert failed == {check}, text
    assert text.splitlines()[-1] == "SPARES FAIL ldpc_core", text


def test_too_few_spares():
    code, failed, text = run("good.def", "--cells", "401")
    assert code == 1 and failed == {"count"}, text


def test_count_from_synthesis_log(tmp_path):
    log = tmp_path / "synth.log"
    log.write_text("registers 12\ncells 400\narea 1234.5\n")
    code, failed, text = run("good.def", "--synth-log", str(log))
    assert code == 0 and not failed, text
    log.write_text("registers 12\narea 1234.5\n")
    code, failed, text = run("good.def", "--synth-log", str(log))
    assert code == 1 and failed == {"inputs"}, text


@pytest.mark.parametrize("layout, lef", [
    ("absent.def", CASES / "cells.lef"),
    ("good.def", CASES / "absent.lef"),
    ("good.def", ROOT / "tests" / "cases" / "check_floorplan" / "cells.lef"),
])
def test_cannot_run(layout, lef):
    code, failed, text = run(layout, lef=lef)
    assert code == 1 and failed == {"inputs"}, text

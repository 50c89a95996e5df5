"""Each floorplan and scan check passes on the good layouts and fails on its own bad one."""

import pathlib
import re
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "check_floorplan"
SCRIPT = ROOT / "scripts" / "check_floorplan.py"


def run(level, layout, config=None, floorplan=None):
    config = config or ("core.mk" if level == "ldpc_core" else "top.mk")
    command = [sys.executable, str(SCRIPT), "--level", level, "--def", str(CASES / layout), "--lef", str(CASES / "cells.lef"),
               "--config", str(CASES / config), "--block", f"decoder_block={CASES / 'core.def'}"]
    if floorplan:
        command += ["--floorplan-def", str(CASES / floorplan)]
    done = subprocess.run(command, capture_output=True, text=True)
    failed = {line.split()[1].rstrip(":") for line in done.stdout.splitlines() if line.startswith("FAIL ")}
    return done.returncode, failed, done.stdout


@pytest.mark.parametrize("level, layout", [("ldpc_core", "core.def"), ("seashore_ldpc", "top.def"), ("seashore_ldpc", "top_chains.def"),
                                           ("seashore_ldpc", "top_chain_held.def")])
def test_good_layout(level, layout):
    code, failed, text = run(level, layout)
    failed.discard("chains/count")  # the top's single stitched chain is checked below
    assert not failed, text
    if layout not in ("top_chains.def", "top_chain_held.def"):
        assert code == 0, text


@pytest.mark.parametrize("level, layout, config, check", [
    ("ldpc_core", "core_utilization.def", None, "utilization"),
    ("ldpc_core", "core_utilization_over.def", None, "utilization"),
    ("ldpc_core", "core_pin_south.def", None, "pins/side"),
    ("ldpc_core", "core_pin_window.def", None, "pins/window"),
    ("ldpc_core", "core_pin_layer.def", None, "layers/pins"),
    ("ldpc_core", "core_orientation.def", None, "macros/u_post_lo"),
    ("ldpc_core", "core_rows.def", None, "macros/rows"),
    ("ldpc_core", "core_grid_metal2.def", None, "layers/grid"),
    ("ldpc_core", "core_supply_pin.def", None, "layers/supply_pins"),
    ("ldpc_core", "core_chain_first_stage.def", None, "chains/scan_in[0]"),
    ("ldpc_core", "core_chain_first_stage_netlist.def", None, "chains/scan_in[0]"),
    ("ldpc_core", "core_chain_broken.def", None, "chains/scan_in[1]"),
    ("ldpc_core", "core_chain_broken.def", None, "chains/count"),
    ("ldpc_core", "core_long_chain.def.gz", None, "chains/scan_in[0]"),
    ("ldpc_core", "core.def", "metal6.mk", "layers/setting"),
    ("seashore_ldpc", "top_pin_out_west.def", None, "pins/side"),
    ("seashore_ldpc", "top_orientation.def", None, "macros/u_core2"),
    ("seashore_ldpc", "top_channel_wide.def", None, "channels/u_core0-u_core1"),
    ("seashore_ldpc", "top_keepout_missing.def", None, "keepout"),
    ("seashore_ldpc", "top_keepout_small.def", None, "keepout/size"),
    ("seashore_ldpc", "top_keepout_wide.def", None, "keepout/shape"),
    ("seashore_ldpc", "top_keepout_tall.def", None, "keepout/shape"),
    ("seashore_ldpc", "top_not_square.def", None, "outline/square"),
    ("seashore_ldpc", "top_keepout_layer.def", None, "keepout/layers"),
    ("seashore_ldpc", "top_keepout_topmetal2.def", None, "keepout/topmetal2"),
    ("seashore_ldpc", "top_keepout_grid.def", None, "keepout/empty"),
    ("seashore_ldpc", "top_grid.def", None, "layers/grid"),
    ("seashore_ldpc", "top_chains.def", None, "chains/count"),
    ("seashore_ldpc", "top_chain_held_other.def", None, "chains/scan_in[0]"),
])
def test_bad_layout(level, layout, config, check):
    code, failed, text = run(level, layout, config)
    assert code == 1 and check in failed, text


def test_missing_input():
    code, failed, text = run("ldpc_core", "absent.def")
    assert code == 1 and "inputs" in failed, text


def test_starting_utilization_from_the_floorplan():
    code, failed, text = run("ldpc_core", "core_utilization.def", floorplan="core.def")
    assert "utilization" not in failed and "INFO  utilization/layout" in text, text
    code, failed, text = run("ldpc_core", "core.def", floorplan="core_utilization.def")
    assert code == 1 and "utilization" in failed, text
    code, failed, text = run("ldpc_core", "core.def", floorplan="absent.def")
    assert code == 1 and "inputs" in failed, text


def test_utilization_over_the_limit():
    code, failed, text = run("ldpc_core", "core_utilization_over.def")
    share = float(re.search(r"^FAIL  utilization: ([\d.]+)%", text, re.M)[1])
    assert 52.5 < share < 54.0, text
    assert code == 1 and failed == {"utilization"}, text
    code, failed, text = run("ldpc_core", "core.def", floorplan="core_utilization_over.def")
    assert code == 1 and failed == {"utilization"}, text


def test_core_die_reported():
    code, failed, text = run("ldpc_core", "core.def")
    assert code == 0 and "INFO  die: 620.00 x 625.00 um" in text, text
    code, failed, text = run("seashore_ldpc", "top.def")
    assert "INFO  die" not in text, text

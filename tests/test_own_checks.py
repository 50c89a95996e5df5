"""Each own sign-off check passes its good case and fails on its bad one, through the make targets that run them."""

import atexit
import os
import pathlib
import shutil
import subprocess
import sys
import tempfile

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = "tests/cases/own_checks"
TECH_LEF = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef"
CELL_LEF = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"
MAKE_TECH_LEF = "$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef"
WORK = tempfile.mkdtemp(prefix="own_checks_")
atexit.register(shutil.rmtree, WORK, ignore_errors=True)
STUBS = f"{WORK}/stubs"
subprocess.run([sys.executable, f"{CASES}/stub_netlists.py", STUBS], cwd=ROOT, check=True)


def make(target, **settings):
    command = ["make", "--no-print-directory", target, f"OWN_DIR={WORK}/{target}"]
    command += [f"{name}={value}" for name, value in settings.items()]
    done = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=600)
    return done.returncode, done.stdout + done.stderr


def script(name, *arguments):
    done = subprocess.run([sys.executable, f"scripts/{name}", *arguments], cwd=ROOT, capture_output=True, text=True,
                          env=os.environ | {"FLOW_HOME": os.environ.get("FLOW_HOME", "/opt/orfs/flow")})
    return done.returncode, done.stdout


# CURRENT DENSITY AND DROP
@pytest.mark.parametrize("case, passes, check", [
    ("good", True, None),
    ("strap", False, "density/ldpc_core/VDD/Metal5"),
    ("via", False, "density/ldpc_core/VDD/TopVia1"),
    ("drop", False, "drop/ldpc_core/VDD"),
    ("unparsed", False, "density/ldpc_core/VDD"),
    ("absent", False, "inputs"),
])
def test_current_density(case, passes, check):
    code, text = script("check_current_density.py", "--level", f"ldpc_core={CASES}/current/{case}={CASES}/current/grid.def",
                        "--lef", TECH_LEF)
    failed = {line.split()[1].rstrip(":") for line in text.splitlines() if line.startswith("FAIL ")}
    assert (code == 0) == passes, text
    assert passes or check in failed, text
    assert text.splitlines()[-1] == f"CURRENT DENSITY {'PASS' if passes else 'FAIL'}", text


@pytest.mark.parametrize("case, passes, check", [
    ("rails_good", True, None),
    ("rails_pin", False, "density/ldpc_core/VDD/Metal1"),
    ("rails_stray", False, "density/ldpc_core/VDD/unresolved"),
])
def test_current_density_in_cells(case, passes, check):
    code, text = script("check_current_density.py", "--level", f"ldpc_core={CASES}/current/{case}={CASES}/current/rails.def",
                        "--lef", TECH_LEF, "--lef", CELL_LEF)
    failed = {line.split()[1].rstrip(":") for line in text.splitlines() if line.startswith("FAIL ")}
    assert (code == 0) == passes, text
    assert passes or check in failed, text
    assert "2 on one wire or pin, 3 slanted in a pin, 1 across two overlapping shapes, 1 through vias" in text, text


def test_current_density_needs_every_rail():
    code, text = script("check_current_density.py", "--level",
                        f"ldpc_core={CASES}/current/good={CASES}/current/grid_two_rails.def", "--lef", TECH_LEF)
    assert code != 0, text
    assert "FAIL  ldpc_core/VSS/inputs: no VSS.current.csv" in text, text


# SCAN CHAIN MAP
def test_chain_map_adds_partition_chains():
    out = f"{WORK}/lengths.args"
    code, text = script("scan_chain_map.py", "--level", "seashore_ldpc", "--core-log", f"{STUBS}/stub_core_stitch.log",
                        "--top-log", f"{STUBS}/stub_top_stitch.log", "--out", out)
    assert code == 0, text
    assert "+length_0=5" in pathlib.Path(out).read_text() and "+length_9=2" in pathlib.Path(out).read_text()


@pytest.mark.parametrize("top_log", [f"{STUBS}/stub_core_stitch.log", f"{STUBS}/absent.log"])
def test_chain_map_needs_every_top_chain(top_log):
    code, text = script("scan_chain_map.py", "--level", "seashore_ldpc", "--core-log", f"{STUBS}/stub_core_stitch.log",
                        "--top-log", top_log, "--out", f"{WORK}/unused.args")
    assert code == 1 and "SCAN CHAIN MAP FAIL" in text, text


# SCAN SHIFT
@pytest.mark.parametrize("netlist, passes", [("stub_core.v", True), ("stub_core_broken.v", False)])
def test_scan_shift_partition(netlist, passes):
    code, text = make("own-scan-shift-core", OWN_SIM_CORE=f"{STUBS}/{netlist}", OWN_CORE_STITCH_LOG=f"{STUBS}/stub_core_stitch.log")
    assert (code == 0) == passes, text
    assert ("SCAN SHIFT PASS" if passes else "chain 1: ") in text, text


@pytest.mark.parametrize("netlist, top, passes", [
    ("stub_core.v", "stub_top.v", True),
    ("stub_core.v", "stub_top_tap_reset.v", True),
    ("stub_core_broken.v", "stub_top.v", False),
    ("stub_core_broken.v", "stub_top_tap_reset.v", False),
])
def test_scan_shift_top(netlist, top, passes):
    code, text = make("own-scan-shift", OWN_SIM_CORE=f"{STUBS}/{netlist}", OWN_SIM_TOP=f"{STUBS}/{top}",
                      OWN_CORE_STITCH_LOG=f"{STUBS}/stub_core_stitch.log", OWN_TOP_STITCH_LOG=f"{STUBS}/stub_top_stitch.log")
    assert (code == 0) == passes, text
    assert ("SCAN SHIFT PASS: 10 chains" in text) if passes else ("SCAN SHIFT FAIL: 4 of 10 chains" in text), text


# RESET OUTPUTS
@pytest.mark.parametrize("netlist, passes", [("stub_top.v", True), ("stub_top_unknown_output.v", False)])
def test_reset_outputs(netlist, passes):
    code, text = make("own-reset-outputs", OWN_SIM_CORE=f"{STUBS}/stub_core.v", OWN_SIM_TOP=f"{STUBS}/{netlist}")
    assert (code == 0) == passes, text
    assert passes or "out_abort" in text, text


# FLAT TIMING
@pytest.mark.parametrize("netlist, core_run, says", [
    ("stub_top.v", "core", "FLAT TIMING PASS"),
    ("stub_top_late_partitions.v", "core", "u_core3 mean latency"),
    ("stub_top.v", "absent", "no parasitics of u_core0"),
])
def test_flat_timing(netlist, core_run, says):
    code, text = make("own-flat-timing", OWN_TOP_NETLIST=f"{STUBS}/{netlist}", OWN_CORE_NETLIST=f"{STUBS}/stub_core.v",
                      SIGNOFF_TOP_RUN=f"{STUBS}/top", SIGNOFF_CORE_RUN=f"{STUBS}/{core_run}")
    assert (code == 0) == (says == "FLAT TIMING PASS"), text
    assert says in text, text


# TOPMETAL2 SPACING
@pytest.mark.parametrize("layout, passes", [("clear.def", True), ("close.def", False), ("absent.def", False)])
def test_topmetal2_spacing(layout, passes):
    code, text = make("own-tm2", OWN_TOP_DEF=f"{CASES}/tm2/{layout}", OWN_TOP_LEFS=MAKE_TECH_LEF)
    assert (code == 0) == passes, text
    assert f"TM2 SPACING {'PASS' if passes else 'FAIL'}" in text, text


# CLOCK-PIN SLEW
@pytest.mark.parametrize("constraints, passes, says", [
    ("loose", True, "CLOCK SLEW PASS ldpc_core func slow"),
    ("tight", False, "CLOCK SLEW FAIL ldpc_core func slow"),
    ("none", True, "no limit applies"),
])
def test_clock_slew(constraints, passes, says):
    code, text = make("own-clock-slew", OWN_SDC_DIR=f"{CASES}/clock_slew/{constraints}", OWN_SLEW_LEVELS="ldpc_core",
                      OWN_MODES="func", OWN_CORNERS="slow", OWN_CORE_NETLIST=f"{STUBS}/stub_core.v",
                      SIGNOFF_CORE_RUN=f"{STUBS}/core")
    assert (code == 0) == passes, text
    assert says in text, text


# OFFSET RUN ON THE FINAL NETLISTS
def test_offset_run_needs_both_netlists():
    code, text = make("own-offset-run", OFFSET_CORE_NETLIST=f"{WORK}/absent.v", OFFSET_TOP_NETLIST=f"{STUBS}/stub_top.v")
    assert code != 0, text
    assert "OFFSET RUN FAIL" in text and "no final netlist" in text, text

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


def test_chain_map_adds_eco_inserts():
    out = f"{WORK}/eco_lengths.args"
    code, text = script("scan_chain_map.py", "--level", "ldpc_core", "--core-log", f"{STUBS}/stub_core_stitch.log",
                        "--core-eco-log", f"{CASES}/scan_eco/core_eco.log", "--out", out)
    assert code == 0, text
    plain = subprocess.run([sys.executable, "scripts/scan_chain_map.py", "--level", "ldpc_core", "--core-log",
                            f"{STUBS}/stub_core_stitch.log", "--out", f"{WORK}/plain.args"], cwd=ROOT, capture_output=True,
                           text=True)
    before = dict(item.lstrip("+").split("=") for item in pathlib.Path(f"{WORK}/plain.args").read_text().split())
    after = dict(item.lstrip("+").split("=") for item in pathlib.Path(out).read_text().split())
    assert plain.returncode == 0 and int(after["length_0"]) == int(before["length_0"]) + 2, (before, after)
    assert int(after["length_1"]) == int(before["length_1"]) + 1, (before, after)


@pytest.mark.parametrize("eco_log", ["bad_chain.log", "no_report.log", "absent.log"])
def test_chain_map_refuses_bad_eco_reports(eco_log):
    code, text = script("scan_chain_map.py", "--level", "ldpc_core", "--core-log", f"{STUBS}/stub_core_stitch.log",
                        "--core-eco-log", f"{CASES}/scan_eco/{eco_log}", "--out", f"{WORK}/unused.args")
    assert code == 1 and "SCAN CHAIN MAP FAIL" in text, text


# SCAN SHIFT
@pytest.mark.parametrize("netlist, passes", [("stub_core.v", True), ("stub_core_broken.v", False)])
def test_scan_shift_partition(netlist, passes):
    code, text = make("own-scan-shift-core", OWN_SIM_CORE=f"{STUBS}/{netlist}", OWN_CORE_STITCH_LOG=f"{STUBS}/stub_core_stitch.log",
                      OWN_CORE_ECO_LOG="")
    assert (code == 0) == passes, text
    assert ("SCAN SHIFT PASS" if passes else "chain 1: ") in text, text


@pytest.mark.parametrize("netlist, top, passes", [
    ("stub_core.v", "stub_top.v", True),
    ("stub_core.v", "stub_top_tap_reset.v", True),
    ("stub_core_broken.v", "stub_top.v", False),
    ("stub_core_broken.v", "stub_top_tap_reset.v", False),
])
def test_scan_shift_top(netlist, top, passes):
    code, text = make("own-scan-shift", OWN_CORE_ECO_LOG="", OWN_TOP_ECO_LOG="", OWN_SIM_CORE=f"{STUBS}/{netlist}", OWN_SIM_TOP=f"{STUBS}/{top}",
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


# NETS THAT AN ECO'S ROUTER MOVED
def test_moved_nets_counts_untouched_nets_only():
    code, text = script("eco_moved_nets.py", "--start", f"{CASES}/moved_nets/start.def", "--final",
                        f"{CASES}/moved_nets/final.def", "--touched", f"{CASES}/moved_nets/touched.txt")
    assert code == 0 and "untouched nets moved by the router: 1 of 2, 1 of them clock nets" in text, text


def test_moved_nets_needs_a_nets_section():
    code, text = script("eco_moved_nets.py", "--start", f"{CASES}/moved_nets/touched.txt", "--final",
                        f"{CASES}/moved_nets/final.def", "--touched", f"{CASES}/moved_nets/touched.txt")
    assert code == 1 and "no NETS section" in text, text


# ECO CLOCK ARRIVALS AND TIMING
def test_eco_compare_new_registers():
    final = f"{WORK}/final_added.txt"
    added = f"{WORK}/cells_added.txt"
    text = pathlib.Path(f"{CASES}/eco/final_close.txt").read_text()
    pathlib.Path(final).write_text(text + "func u_new[0]/CLK 1.005 1.110\n")
    pathlib.Path(added).write_text("u_new\\[0\\] sg13g2_sdfrbpq_1\n")
    arguments = ["--start", f"{CASES}/eco/start.txt", "--final", final, "--log", f"{CASES}/eco/check_clean.log"]
    code, text = script("eco_compare.py", *arguments)
    assert code == 1 and "a register clock pin that the start layout lacks" in text, text
    code, text = script("eco_compare.py", *arguments, "--added", added)
    assert code == 0 and "1 clock pins of registers that the ECO added" in text, text


@pytest.mark.parametrize("final, log, says", [
    ("final_close.txt", "check_clean.log", "ECO CHECK PASS"),
    ("final_moved.txt", "check_clean.log", "late arrival moved +20.00 ps"),
    ("final_missing.txt", "check_clean.log", "no clock arrival in the ECO layout"),
    ("final_close.txt", "check_hold.log", "FAIL hold -0.0100 ns"),
    ("final_close.txt", "check_cut.log", "no complete eco_check report"),
])
def test_eco_compare(final, log, says):
    code, text = script("eco_compare.py", "--start", f"{CASES}/eco/start.txt", "--final", f"{CASES}/eco/{final}",
                        "--log", f"{CASES}/eco/{log}")
    assert (code == 0) == (says == "ECO CHECK PASS"), text
    assert says in text, text

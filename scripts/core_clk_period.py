#!/usr/bin/env python3
"""Writes core_clk's period into the design descriptions, or checks them.

The period is set once, in constraints/core_clk_period.tcl. The design
descriptions (designs/*.json) are JSON and cannot read it, so this script
writes the core_clk entry of each from that file (--write) and CI checks that
they agree (--check). Exit 1 on a mismatch or an unreadable file.
"""
import argparse
import json
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
PERIOD_TCL = ROOT / "constraints" / "core_clk_period.tcl"
DESIGNS = sorted((ROOT / "designs").glob("*.json"))


def period(path=PERIOD_TCL):
    found = re.findall(r"^set core_clk_period ([0-9]+(?:\.[0-9]+)?)\s*$", path.read_text(), re.M)
    if len(found) != 1:
        raise SystemExit(f"{path}: expected one 'set core_clk_period N' line, found {len(found)}")
    return float(found[0])


def core_clk(design):
    entries = [clock for clock in design.get("clocks", []) if clock.get("port") == "core_clk"]
    if len(entries) != 1:
        raise SystemExit(f"expected one core_clk entry under clocks, found {len(entries)}")
    return entries[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--write", action="store_true")
    action.add_argument("--check", action="store_true")
    parser.add_argument("--period-tcl", type=pathlib.Path, default=PERIOD_TCL)
    parser.add_argument("designs", nargs="*", type=pathlib.Path, default=DESIGNS)
    args = parser.parse_args()
    wanted = period(args.period_tcl)
    if not args.designs:
        raise SystemExit("no design description found")
    failed = False
    for path in args.designs:
        design = json.loads(path.read_text())
        clock = core_clk(design)
        if args.write:
            clock["period_ns"] = wanted
            clock["target_ns"] = wanted
            path.write_text(json.dumps(design, indent=2) + "\n")
            print(f"{path.name}: core_clk {wanted:g} ns written")
        else:
            stated = (clock.get("period_ns"), clock.get("target_ns"))
            ok = all(isinstance(value, (int, float)) and abs(value - wanted) < 1e-9 for value in stated)
            print(f"{path.name}: core_clk period_ns {stated[0]}, target_ns {stated[1]}, period file {wanted:g}: "
                  + ("agree" if ok else "DIFFER"))
            failed |= not ok
    if args.check:
        print("CORE_CLK PERIOD " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

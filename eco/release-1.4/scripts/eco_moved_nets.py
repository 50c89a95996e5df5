#!/usr/bin/env python3
"""Counts the nets that an ECO's router moved although their pins did not change, from the start and final DEFs."""

import argparse
import re
import sys

NET = re.compile(r"^\s*-\s+(\S+)(.*?);\s*$", re.S | re.M)


def routes(path):
    """{net: its wiring text} from the NETS section of a DEF."""
    with open(path, errors="replace") as handle:
        text = handle.read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        raise ValueError(f"{path}: no NETS section")
    wiring = {}
    for match in NET.finditer(text[start:end]):
        body = match[2]
        cut = body.find("+ ROUTED")
        wiring[match[1]] = " ".join(body[cut:].split()) if cut >= 0 else ""
    if not wiring:
        raise ValueError(f"{path}: no net in the NETS section")
    return wiring


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the start layout")
    parser.add_argument("--final", required=True, help="DEF of the ECO layout")
    parser.add_argument("--touched", required=True, help="nets whose pins the ECO changed, one a line")
    parser.add_argument("--list", help="file for the names of the moved nets")
    arguments = parser.parse_args()

    try:
        start = routes(arguments.start)
        final = routes(arguments.final)
        with open(arguments.touched) as handle:
            touched = {line.strip().replace("\\", "") for line in handle if line.strip()}
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    untouched = [name for name in start if name in final and name.replace("\\", "") not in touched]
    moved = sorted(name for name in untouched if start[name] != final[name])
    clocks = [name for name in moved if name.startswith("clknet") or "clock" in name]
    print(f"nets the ECO rewired: {len(touched)}")
    print(f"untouched nets moved by the router: {len(moved)} of {len(untouched)}, {len(clocks)} of them clock nets")
    if arguments.list:
        with open(arguments.list, "w") as handle:
            handle.write("".join(f"{name}\n" for name in moved))
    return 0


if __name__ == "__main__":
    sys.exit(main())

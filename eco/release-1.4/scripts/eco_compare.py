#!/usr/bin/env python3
"""Compare the clock arrivals of an ECO layout with those of its start."""
import argparse
import os
import re
import sys


def stop(text):
    print(f"FAIL {text}")
    print("ECO CHECK FAIL")
    sys.exit(1)


def read_arrivals(path):
    arrivals = {}
    if not os.path.isfile(path):
        stop(f"{path}: missing")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 4:
                stop(f"{path}:{number}: unreadable line: {line.strip()}")
            mode, pin, early, late = words
            arrivals[(mode, pin)] = (float(early), float(late))
    if not arrivals:
        stop(f"{path}: no clock arrival")
    return arrivals


def read_slack(path):
    if not os.path.isfile(path):
        stop(f"{path}: missing")
    with open(path) as handle:
        text = handle.read()
    found = re.findall(r"^eco_check: hold (\S+) ns, setup (\S+) ns$", text, re.M)
    if len(found) != 1 or "eco_check: done" not in text:
        stop(f"{path}: no complete eco_check report")
    return float(found[0][0]), float(found[0][1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="arrivals of the start layout")
    parser.add_argument("--final", required=True, help="arrivals of the ECO layout")
    parser.add_argument("--log", required=True, help="eco_check log of the ECO layout")
    parser.add_argument("--bound", type=float, default=0.010, help="largest change of a clock arrival, ns")
    parser.add_argument("--added", help="cells that the ECO added, a name first on each line")
    args = parser.parse_args()

    start = read_arrivals(args.start)
    final = read_arrivals(args.final)
    hold, setup = read_slack(args.log)
    failed = []

    missing = sorted(set(start) - set(final))
    added = sorted(set(final) - set(start))
    for mode, pin in missing:
        failed.append(f"{mode} {pin}: no clock arrival in the ECO layout")
    added_cells = set()
    if args.added:
        if not os.path.isfile(args.added):
            stop(f"{args.added}: missing")
        with open(args.added) as handle:
            # The layout's names escape brackets; timing reports do not.
            added_cells = {line.split()[0].replace("\\", "") for line in handle if line.strip()}
    new_registers = 0
    for mode, pin in added:
        if pin.rsplit("/", 1)[0] in added_cells:
            new_registers += 1
        else:
            failed.append(f"{mode} {pin}: a register clock pin that the start layout lacks")
    if new_registers:
        print(f"{new_registers} clock pins of registers that the ECO added")

    for mode in sorted({key[0] for key in start}):
        keys = [key for key in start if key[0] == mode and key in final]
        changes = []
        for key in keys:
            for edge, before, after in zip(("early", "late"), start[key], final[key]):
                changes.append((after - before, edge, key[1]))
        low = min(changes)
        high = max(changes)
        print(f"clock {mode}: {len(keys)} register clock pins, arrival change {low[0] * 1000:+.2f} ps "
              f"({low[1]}, {low[2]}) to {high[0] * 1000:+.2f} ps ({high[1]}, {high[2]})")
        for change, edge, pin in changes:
            if abs(change) > args.bound:
                failed.append(f"{mode} {pin}: {edge} arrival moved {change * 1000:+.2f} ps, "
                              f"bound {args.bound * 1000:.1f} ps")

    print(f"timing of the ECO layout: hold {hold:+.4f} ns, setup {setup:+.4f} ns")
    if hold < 0:
        failed.append(f"hold {hold:+.4f} ns")
    if setup < 0:
        failed.append(f"setup {setup:+.4f} ns")

    for line in failed[:20]:
        print(f"FAIL {line}")
    if len(failed) > 20:
        print(f"FAIL and {len(failed) - 20} more")
    print("ECO CHECK " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

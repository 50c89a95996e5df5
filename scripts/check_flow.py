#!/usr/bin/env python3
"""Fails a placed level on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply."""

import argparse
import re
import sys

UNMATCHED = re.compile(r"\[WARNING STA-\d+\] (.*(?:not found|does nothing|matches nothing).*)")
UNCONSTRAINED = re.compile(r"^Warning: There (?:is|are) (\d+) (unconstrained endpoints?|unclocked register/latch pins?|output ports? missing set_output_delay)")
NEEDED = ("MACRO", "SUPPLY PINS UNCONNECTED", "CONSTRAINTS")


def read_report(path):
    """{problem kind: [lines]} and the sections seen."""
    found = {"unconstrained": [], "unmatched": [], "macro": [], "supply": []}
    seen = set()
    listing = None
    with open(path, errors="replace") as report:
        for line in report:
            line = line.rstrip("\n")
            for section in NEEDED:
                if line.startswith(section):
                    seen.add(section)
            if listing is not None and line.startswith("  "):
                listing.append(line.strip())
                continue
            listing = None
            if match := UNCONSTRAINED.match(line):
                if int(match[1]):
                    entry = [f"{match[1]} {match[2]}"]
                    found["unconstrained"].append(entry)
                    listing = entry
            elif match := UNMATCHED.search(line):
                found["unmatched"].append([match[1]])
            elif line.startswith("MACRO ILLEGAL"):
                found["macro"].append([line[len("MACRO ILLEGAL "):]])
            elif line.startswith("SUPPLY UNCONNECTED"):
                found["supply"].append([line[len("SUPPLY UNCONNECTED "):]])
    return found, seen


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="the placed level's reports, one for each mode's constraints")
    parser.add_argument("--log", action="append", default=[], help="flow logs to scan for constraints that match nothing")
    arguments = parser.parse_args()

    failed = 0
    totals = {"unconstrained": [], "unmatched": [], "macro": [], "supply": []}
    for path in arguments.reports:
        try:
            found, seen = read_report(path)
        except OSError as error:
            print(f"FAIL  report {path}: {error.strerror}")
            failed += 1
            continue
        missing = [section for section in NEEDED if section not in seen]
        if missing:
            print(f"FAIL  report {path}: incomplete, no {', '.join(missing)} section")
            failed += 1
        for kind, entries in found.items():
            totals[kind] += [[f"{path}: {entry[0]}", *entry[1:]] for entry in entries]
    for path in arguments.log:
        try:
            found, _ = read_report(path)
        except OSError as error:
            print(f"FAIL  log {path}: {error.strerror}")
            failed += 1
            continue
        totals["unmatched"] += [[f"{path}: {entry[0]}"] for entry in found["unmatched"]]

    words = {"unconstrained": "unconstrained endpoints", "unmatched": "constraints that match nothing",
             "macro": "illegal macros", "supply": "unconnected supplies"}
    for kind, entries in totals.items():
        print(f"{'FAIL' if entries else 'PASS':5} {kind}: {len(entries)} reports of {words[kind]}")
        for entry in entries[:10]:
            print(f"        {entry[0]}" + (f": {', '.join(entry[1:6])}" + (" ..." if len(entry) > 6 else "") if len(entry) > 1 else ""))
        failed += bool(entries)
    print(f"FLOW CHECK {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Writes the except list of a sign-off configuration's [frozen] table from an ECO's cell lists."""

import argparse
import re
import sys

BEGIN = "# except: written by scripts/eco_except.py from the ECO's cell lists"
END = "# except: end"


def names(path):
    with open(path) as handle:
        return [line.split()[0] for line in handle if line.strip()]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="sign-off configuration with a [frozen] table")
    parser.add_argument("--added", required=True, help="cells that the ECO added, a name first on each line")
    parser.add_argument("--removed", required=True, help="start cells that the ECO removed")
    parser.add_argument("--check", action="store_true", help="fail if the configuration's list differs")
    arguments = parser.parse_args()

    # The clock tree check counts added flops and clock buffers, placement
    # counts removed start cells; other added cells need no entry.
    added = [name for name in names(arguments.added) if re.search(r"(offset_(copy|code|register)|\.offset)\\?\[|^clkbuf_eco_", name)]
    removed = names(arguments.removed)
    entries = sorted(set(added)) + sorted(set(removed))
    block = [BEGIN, "except = ["] + [f'  "{name}",'.replace("\\", "\\\\") for name in entries] + ["]", END]

    with open(arguments.config) as handle:
        text = handle.read()
    if "[frozen]" not in text:
        print(f"{arguments.config}: no [frozen] table")
        return 1
    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END), re.S)
    if pattern.search(text):
        updated = pattern.sub(lambda _: "\n".join(block), text)
    else:
        updated = re.sub(r"(\[frozen\]\n(?:[^\[].*\n)*?keep = .*\n)", lambda match: match[1] + "\n".join(block) + "\n", text, count=1)
    if updated == text and not pattern.search(text):
        print(f"{arguments.config}: no keep line in [frozen]")
        return 1
    if arguments.check:
        if updated != text:
            print(f"{arguments.config}: except list differs from the ECO's cell lists")
            return 1
        print(f"{arguments.config}: except list matches ({len(added)} added, {len(removed)} removed)")
        return 0
    with open(arguments.config, "w") as handle:
        handle.write(updated)
    print(f"{arguments.config}: {len(added)} added and {len(removed)} removed cells excepted")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Writes the pin order of a block from its final DEF as a reStructuredText table."""

import argparse
import re
import sys

EDGES = ["west", "north", "east", "south"]
BEGIN = ".. pin-order-begin"
END = ".. pin-order-end"
ROTATIONS = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "E": (0, 1, -1, 0), "W": (0, -1, 1, 0),
             "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FE": (0, -1, -1, 0), "FW": (0, 1, 1, 0)}


def read_pins(path):
    """The die in um and [(edge, name, direction, layer, x, y)], one entry for each port of a pin."""
    with open(path) as file:
        text = file.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.S | re.M)
    if not units or not die or not section:
        raise ValueError(f"{path} lacks UNITS, a rectangular DIEAREA or PINS")
    scale = float(units[1])
    x1, y1, x2, y2 = (float(value) / scale for value in die.groups())
    pins = []
    statements = [part for part in re.split(r"^\s*-\s+", section[2], flags=re.M) if part.strip()]
    for statement in statements:
        name = statement.split()[0]
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", statement)
        ports = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                           r"\s*\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        if not ports:
            raise ValueError(f"pin {name} has no placed shape")
        for layer, left, bottom, right, top, x, y, orient in ports:
            a, b, c, d = ROTATIONS[orient]
            middle_x, middle_y = (float(left) + float(right)) / 2, (float(bottom) + float(top)) / 2
            centre_x = (float(x) + a * middle_x + b * middle_y) / scale
            centre_y = (float(y) + c * middle_x + d * middle_y) / scale
            gaps = {"west": centre_x - x1, "east": x2 - centre_x, "south": centre_y - y1, "north": y2 - centre_y}
            edge = min(gaps, key=gaps.get)
            pins.append((edge, name, direction[1] if direction else "INPUT", layer, centre_x, centre_y))
    if len(statements) != int(section[1]):
        raise ValueError(f"PINS declares {section[1]} pins, {len(statements)} found")
    return (x1, y1, x2, y2), pins


def along(pin):
    """Edge, then position along it: south to north on the west and east edges, west to east on the others."""
    edge, _, _, _, x, y = pin
    return (EDGES.index(edge), y if edge in ("west", "east") else x)


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def table(pins):
    lines = [".. list-table::", "   :header-rows: 1", "   :widths: 10 22 12 14 14 14", "",
             "   * - edge", "     - pin", "     - direction", "     - layer", "     - x (um)", "     - y (um)"]
    for edge, name, direction, layer, x, y in sorted(pins, key=lambda pin: (along(pin), natural(pin[1]))):
        lines += [f"   * - {edge}", f"     - ``{name}``", f"     - {direction.lower()}", f"     - {layer}",
                  f"     - {x:,.2f}", f"     - {y:,.2f}"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the block's final DEF")
    parser.add_argument("--out", help="write the table to this file")
    parser.add_argument("--doc", help=f"replace the table between the lines '{BEGIN}' and '{END}' of this document")
    arguments = parser.parse_args()
    if not arguments.out and not arguments.doc:
        parser.error("give --out, --doc or both")

    try:
        die, pins = read_pins(arguments.def_file)
    except (OSError, ValueError, KeyError) as error:
        print(f"PIN ORDER FAIL: {error}")
        return 1
    text = table(pins)
    counts = ", ".join(f"{sum(pin[0] == edge for pin in pins)} {edge}" for edge in EDGES)
    print(f"pin order: {len(pins)} pin shapes ({counts}) on a die of {die[2] - die[0]:,.2f} x {die[3] - die[1]:,.2f} um")

    if arguments.out:
        with open(arguments.out, "w") as file:
            file.write(text)
        print(f"pin order: wrote {arguments.out}")
    if arguments.doc:
        with open(arguments.doc) as file:
            document = file.read()
        pattern = re.compile(rf"^{re.escape(BEGIN)}[ \t]*\n.*?^{re.escape(END)}[ \t]*$", re.S | re.M)
        if len(pattern.findall(document)) != 1:
            print(f"PIN ORDER FAIL: {arguments.doc} needs exactly one pair of the lines '{BEGIN}' and '{END}'")
            return 1
        document = pattern.sub(lambda _: f"{BEGIN}\n\n{text}\n{END}", document)
        with open(arguments.doc, "w") as file:
            file.write(document)
        print(f"pin order: rewrote the table in {arguments.doc}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Holds the supply grid of a level to the current-density and static-drop limits at 1.25 times peak power."""

import argparse
import csv
import glob
import math
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_def, read_lefs  # noqa: E402

# LIMITS
PEAK_FACTOR = 1.25
DENSITY_SHARE = 0.70
TOTAL_DROP_PCT = 2.0
LEVEL_DROP_PCT = {"ldpc_core": 0.4, "seashore_ldpc": 1.2}  # at the workload's power
ROTATIONS = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "E": (0, 1, -1, 0), "W": (0, -1, 1, 0),
             "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FE": (0, -1, -1, 0), "FW": (0, 1, 1, 0)}


class Results:
    def __init__(self):
        self.failed = 0

    def check(self, name, passed, text):
        print(f"{'PASS' if passed else 'FAIL':5} {name}: {text}")
        self.failed += not passed


# TECHNOLOGY
def read_technology(path):
    """Layers in stack order: [(name, type, limit)], the limit in mA per um of width or per cut."""
    layers, layer, properties = [], None, False
    with open(path) as lef:
        for line in lef:
            words = line.split("#")[0].replace(";", " ").split()
            if not words:
                continue
            if words[-1] == "PROPERTYDEFINITIONS":
                properties = words[0] != "END"
            elif properties:
                continue
            elif words[0] == "LAYER" and layer is None:
                layer = [words[1], None, None]
            elif layer and words[0] == "TYPE":
                layer[1] = words[1]
            elif layer and words[0] == "DCCURRENTDENSITY" and words[1] == "AVERAGE" and len(words) > 2:
                layer[2] = float(words[2])
            elif layer and words[0] == "END" and words[1:2] == [layer[0]]:
                if layer[1] in ("ROUTING", "CUT"):
                    layers.append(tuple(layer))
                layer = None
    return layers


def cut_between(layers, lower, upper):
    names = [layer[0] for layer in layers]
    if lower not in names or upper not in names:
        return None
    low, high = sorted((names.index(lower), names.index(upper)))
    cuts = [layer for layer in layers[low + 1:high] if layer[1] == "CUT"]
    return cuts[0] if high - low == 2 and cuts else None


# LAYOUT
def read_vias(path, scale):
    """Every via of the special nets: (cut layer, cuts, cut box, {metal layer: box}), in um."""
    with open(path) as file:
        text = file.read()
    rules = {}
    section = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.S | re.M)
    for statement in re.split(r";\s*(?=-|\Z)", section[1] if section else ""):
        name = re.match(r"\s*-\s+(\S+)", statement)
        numbers = {key: [int(value) for value in values.split()] for key, values in
                   re.findall(r"\+\s*(CUTSIZE|CUTSPACING|ENCLOSURE|ROWCOL|ORIGIN|OFFSET)\s+([-\d\s]+)", statement)}
        layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", statement)
        if not name or not layers or not {"CUTSIZE", "CUTSPACING", "ENCLOSURE"} <= numbers.keys():
            continue
        rows, columns = numbers.get("ROWCOL", [1, 1])
        width = columns * numbers["CUTSIZE"][0] + (columns - 1) * numbers["CUTSPACING"][0]
        height = rows * numbers["CUTSIZE"][1] + (rows - 1) * numbers["CUTSPACING"][1]
        below_x, below_y, above_x, above_y = numbers["ENCLOSURE"]
        origin = numbers.get("ORIGIN", [0, 0])
        rules[name[1]] = (layers[2], rows * columns, {
            layers[2]: (origin[0] - width / 2, origin[1] - height / 2, origin[0] + width / 2, origin[1] + height / 2),
            layers[1]: (origin[0] - width / 2 - below_x, origin[1] - height / 2 - below_y, origin[0] + width / 2 + below_x, origin[1] + height / 2 + below_y),
            layers[3]: (origin[0] - width / 2 - above_x, origin[1] - height / 2 - above_y, origin[0] + width / 2 + above_x, origin[1] + height / 2 + above_y)})
    placed = []
    special = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.S | re.M)
    for x, y, name in re.findall(r"\(\s*([-\d]+)\s+([-\d]+)\s*\)\s+(\w+)\s*;?\s*$", special[1] if special else "", re.M):
        if name in rules:
            cut, cuts, boxes = rules[name]
            x, y = int(x), int(y)
            placed.append((cut, cuts, {layer: tuple(value / scale for value in (box[0] + x, box[1] + y, box[2] + x, box[3] + y))
                                       for layer, box in boxes.items()}))
    return placed


def supply_ports(path, scale):
    """(layer, box) of every shape of the layout's own supply pins, in um. The analysis feeds a net over them."""
    with open(path) as file:
        text = file.read()
    shapes = []
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
    for statement in re.split(r";\s*(?=-|\Z)", section[1] if section else ""):
        if not re.search(r"\+\s*USE\s+(POWER|GROUND)", statement):
            continue
        for port in re.split(r"\+\s*PORT\b", statement):
            place = re.search(r"\+\s*(?:FIXED|PLACED|COVER)\s+\(\s*([-\d]+)\s+([-\d]+)\s*\)\s+(\w+)", port)
            if not place:
                continue
            a, b, c, d = ROTATIONS.get(place[3], ROTATIONS["N"])
            for layer, *corners in re.findall(r"\+\s*LAYER\s+(\S+)\s+\(\s*([-\d]+)\s+([-\d]+)\s*\)\s*\(\s*([-\d]+)\s+([-\d]+)\s*\)", port):
                x0, y0, x1, y1 = (int(value) for value in corners)
                points = [(int(place[1]) + a * x + b * y, int(place[2]) + c * x + d * y) for x, y in ((x0, y0), (x1, y1))]
                shapes.append((layer, tuple(value / scale for value in (min(p[0] for p in points), min(p[1] for p in points),
                                                                       max(p[0] for p in points), max(p[1] for p in points)))))
    return shapes


def supply_pins(paths):
    """{macro: [(layer, box)]} of the supply pins of every cell and block in the LEF files, in um."""
    pins = defaultdict(list)
    for path in paths:
        macro = pin = layer = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                elif macro and words[0] == "PIN":
                    pin = [words[1], False]
                elif pin and words[0] == "USE":
                    pin[1] = words[1] in ("POWER", "GROUND")
                elif pin and words[0] == "LAYER":
                    layer = words[1]
                elif pin and pin[1] and words[0] == "RECT":
                    pins[macro].append((layer, tuple(float(word) for word in words[1:5])))
                elif pin and words[0] == "END" and words[1:2] == [pin[0]]:
                    pin = None
    return pins


def placed_box(box, size, x, y, orient):
    """A box of a master in the layout's coordinates, for the master placed at (x, y) with this orientation."""
    a, b, c, d = ROTATIONS.get(orient, ROTATIONS["N"])
    outline = [(a * px + b * py, c * px + d * py) for px, py in ((0, 0), (size.width, size.height))]
    shift_x, shift_y = x - min(p[0] for p in outline), y - min(p[1] for p in outline)
    points = [(a * px + b * py + shift_x, c * px + d * py + shift_y) for px, py in ((box[0], box[1]), (box[2], box[3]))]
    return (min(p[0] for p in points), min(p[1] for p in points), max(p[0] for p in points), max(p[1] for p in points))


class Shapes:
    """Wires and pins of one layer in a grid of bins, for finding the shape under a segment."""

    def __init__(self, boxes, bin_um=10.0, items=None):
        self.bin = bin_um
        self.bins = defaultdict(list)
        self.items = defaultdict(list)
        for number, box in enumerate(boxes):
            for i in range(int(box[0] // bin_um), int(box[2] // bin_um) + 1):
                for j in range(int(box[1] // bin_um), int(box[3] // bin_um) + 1):
                    self.bins[(i, j)].append(box)
                    if items is not None:
                        self.items[(i, j)].append((box, items[number]))

    def holding(self, point, tolerance=0.01):
        """The items whose box holds the point."""
        return [item for box, item in self.items.get((int(point[0] // self.bin), int(point[1] // self.bin)), [])
                if box[0] - tolerance <= point[0] <= box[2] + tolerance and box[1] - tolerance <= point[1] <= box[3] + tolerance]

    def crossing(self, box):
        """The items whose box meets this one."""
        found = {}
        for i in range(int(box[0] // self.bin), int(box[2] // self.bin) + 1):
            for j in range(int(box[1] // self.bin), int(box[3] // self.bin) + 1):
                for other, item in self.items.get((i, j), []):
                    if overlap(box, other):
                        found[item] = other
        return list(found)

    def boxes(self, point, tolerance=0.005):
        return [box for box in self.bins.get((int(point[0] // self.bin), int(point[1] // self.bin)), [])
                if box[0] - tolerance <= point[0] <= box[2] + tolerance and box[1] - tolerance <= point[1] <= box[3] + tolerance]

    def width(self, start, end):
        """(width, rule) of a segment, or (None, None) where no shape holds it.

        The analysis also meshes the cells' supply pins, which gives slanted segments and segments from one
        pin rectangle into an overlapping one. Those take the narrower side of the shape, or of the narrower
        of the two shapes, which never overstates the width of the metal.
        """
        at_start, at_end = self.boxes(start), self.boxes(end)
        both = [box for box in at_start if box in at_end]
        straight = start[0] == end[0] or start[1] == end[1]
        if both and straight:
            along_x = abs(end[0] - start[0]) >= abs(end[1] - start[1])
            return max(box[3] - box[1] if along_x else box[2] - box[0] for box in both), "wire"
        if both:
            return max(narrow_side(box) for box in both), "slanted"
        if any(overlap(first, second) for first in at_start for second in at_end):
            return min(max(narrow_side(box) for box in at_start), max(narrow_side(box) for box in at_end)), "joint"
        return None, None


def narrow_side(box):
    return min(box[2] - box[0], box[3] - box[1])


def overlap(first, second, tolerance=0.005):
    return (first[0] <= second[2] + tolerance and second[0] <= first[2] + tolerance
            and first[1] <= second[3] + tolerance and second[1] <= first[3] + tolerance)


# CHECKS
def check_density(results, net, path, layers, shapes, vias, all_vias, factor):
    limits = {name: limit for name, kind, limit in layers}
    worst = {}
    unknown = []
    via_current = defaultdict(float)
    rules = defaultdict(int)
    rows = 0
    with open(path) as file:
        reader = csv.reader(file)
        header = next(reader, None)
        if not header or len(header) < 7 or "Current" not in header[6]:
            return results.check(f"density/{net}", False, f"{path} has no current table")
        for row in reader:
            try:
                low, x0, y0, high, x1, y1, amperes = row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]), abs(float(row[6]))
            except (ValueError, IndexError):
                return results.check(f"density/{net}", False, f"unparsed line {reader.line_num} of {path}: {','.join(row)}")
            rows += 1
            milliamperes = 1e3 * amperes * factor
            if low == high:
                if low not in limits or limits[low] is None:
                    unknown.append(f"no DC limit for {low}")
                    continue
                width, rule = shapes[low].width((x0, y0), (x1, y1)) if low in shapes else (None, None)
                if width is None:
                    unknown.append(f"no wire or pin under the {low} segment ({x0:g}, {y0:g}) to ({x1:g}, {y1:g})")
                    continue
                rules[rule] += 1
                use = milliamperes / (width * limits[low])
                key = low
                text = f"{milliamperes:.3g} mA in {width:g} um from ({x0:g}, {y0:g}) to ({x1:g}, {y1:g})"
            else:
                via_current[(low, high, round(x0, 3), round(y0, 3), round(x1, 3), round(y1, 3))] += milliamperes
                rules["via"] += 1
                continue
            if use > worst.get(key, (-1.0, ""))[0]:
                worst[key] = (use, text)
    if not rows:
        return results.check(f"density/{net}", False, f"{path} lists no segment")
    print(f"{net}: {rows} rows, {rules['wire']} on one wire or pin, {rules['slanted']} slanted in a pin, "
          f"{rules['joint']} across two overlapping shapes, {rules['via']} through vias")

    through = defaultdict(float)
    for (low, high, *ends), milliamperes in via_current.items():
        cut = cut_between(layers, low, high)
        if cut is None or cut[2] is None:
            unknown.append(f"no cut layer with a DC limit between {low} and {high}")
            continue

        # The analysis can put a via's nodes on the nearest nodes of the wires above and below rather
        # than in the via, so the via is the one that holds an end or else the one that the segment crosses.
        points = [tuple(ends[:2]), tuple(ends[2:])]
        found = [(number, point) for point in points for number in (vias[cut[0]].holding(point) if cut[0] in vias else [])]
        if not found and cut[0] in vias:
            span = (min(ends[0], ends[2]), min(ends[1], ends[3]), max(ends[0], ends[2]), max(ends[1], ends[3]))
            middle = ((ends[0] + ends[2]) / 2, (ends[1] + ends[3]) / 2)
            found = [(number, middle) for number in vias[cut[0]].crossing(span)]
        if not found:
            unknown.append(f"no {cut[0]} via at ({points[0][0]:g}, {points[0][1]:g}) or ({points[1][0]:g}, {points[1][1]:g})")
            continue
        through[min(found, key=lambda pair: via_distance(all_vias[pair[0]], pair[1]))[0]] += milliamperes
    for number, milliamperes in through.items():
        cut, cuts, boxes = all_vias[number]
        box = boxes[cut]
        use = milliamperes / (cuts * limits[cut])
        if use > worst.get(cut, (-1.0, ""))[0]:
            worst[cut] = (use, f"{milliamperes:.3g} mA in {cuts} cuts at ({(box[0] + box[2]) / 2:g}, {(box[1] + box[3]) / 2:g})")

    for name, kind, limit in layers:
        if name in worst:
            use, text = worst[name]
            results.check(f"density/{net}/{name}", use <= DENSITY_SHARE,
                          f"{100 * use:.1f}% of the DC limit ({limit:g} mA per {'cut' if kind == 'CUT' else 'um'}), worst {text}; "
                          f"limit {100 * DENSITY_SHARE:.0f}%")
    if unknown:
        results.check(f"density/{net}/unresolved", False, f"{len(unknown)} segments or vias not judged, such as {unknown[0]}")


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def via_distance(via, point):
    box = via[2][via[0]]
    return math.hypot((box[0] + box[2]) / 2 - point[0], (box[1] + box[3]) / 2 - point[1])


def worst_drop(path, supply):
    """The worst static drop in volts on a rail and the pin where it is, from the solver's voltage at each cell pin."""
    with open(path) as file:
        rows = [(float(row["Voltage"]), row) for row in csv.DictReader(file)]
    if not rows:
        raise ValueError(f"{path} has no voltages")
    ground = max(volts for volts, _ in rows) < supply / 2
    volts, row = max(rows, key=lambda item: item[0]) if ground else min(rows, key=lambda item: item[0])
    place = f"{row['Instance']}/{row['Terminal']} at ({float(row['X location']):.2f}, {float(row['Y location']):.2f}) um"
    return (volts if ground else supply - volts), place


def supply_nets(path):
    """Names of the layout's power and ground nets."""
    with open(path) as file:
        text = file.read()
    section = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.S | re.M)
    return sorted(set(re.findall(r"^\s*-\s+(\S+)[^;]*?\+\s*USE\s+(?:POWER|GROUND)", section[1] if section else "", re.M | re.S)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", required=True,
                        help="LEVEL=IR_FOLDER=DEF, the sign-off run's ir folder and the layout it analysed")
    parser.add_argument("--lef", action="append", default=[], help="LEF files (globs allowed), technology first")
    parser.add_argument("--supply", type=float, default=1.2, help="supply voltage of the power corner")
    parser.add_argument("--peak-ratio", type=float, default=1.0, help="peak power over the workload's power")
    arguments = parser.parse_args()

    results = Results()
    paths = [path for pattern in arguments.lef for path in sorted(glob.glob(os.path.expandvars(pattern)))]
    levels = [entry.split("=") for entry in arguments.level]
    missing = [pattern for pattern in arguments.lef if not glob.glob(os.path.expandvars(pattern))]
    missing += [entry for entry in arguments.level if len(entry.split("=")) != 3]
    missing += [path for level in levels if len(level) == 3 for path in level[1:] if not os.path.exists(path)]
    if missing or not paths:
        results.check("inputs", False, f"missing {', '.join(missing) or 'the LEF files'}")
        print("CURRENT DENSITY FAIL")
        return 1
    layers = read_technology(paths[0])
    if not any(limit for _, _, limit in layers):
        results.check("inputs", False, f"{paths[0]} gives no DCCURRENTDENSITY")
        print("CURRENT DENSITY FAIL")
        return 1
    masters, _ = read_lefs(paths[1:])
    pins = supply_pins(paths[1:])
    factor = PEAK_FACTOR * arguments.peak_ratio
    drops = {}

    for level, folder, layout in levels:
        design = read_def(layout)
        by_layer = defaultdict(list)
        for layer, box in design.special_shapes:
            by_layer[layer].append(box)
        for layer, box in supply_ports(layout, design.units):
            by_layer[layer].append(box)
        for name, (master, status, x, y, orient) in design.components.items():
            if master in masters:
                for layer, box in pins.get(master, []):
                    by_layer[layer].append(placed_box(box, masters[master], x, y, orient))
        all_vias = read_vias(layout, design.units)
        for cut, cuts, boxes in all_vias:
            for layer, box in boxes.items():
                if layer != cut:
                    by_layer[layer].append(box)
        shapes = {layer: Shapes(boxes) for layer, boxes in by_layer.items()}
        vias = {}
        for cut in {via[0] for via in all_vias}:
            numbers = [number for number, via in enumerate(all_vias) if via[0] == cut]
            vias[cut] = Shapes([max(all_vias[number][2].values(), key=area) for number in numbers], items=numbers)
        currents = sorted(glob.glob(os.path.join(folder, "*.current.csv")))
        if not currents:
            results.check(f"{level}/inputs", False, f"no NET.current.csv in {folder}")
            continue
        reported = {os.path.basename(current)[:-len(".current.csv")] for current in currents}
        for net in supply_nets(layout):
            if net not in reported:
                results.check(f"{level}/{net}/inputs", False, f"no {net}.current.csv in {folder}")
        for current in currents:
            net = os.path.basename(current)[:-len(".current.csv")]
            print(f"{level} {net}: currents times {factor:g}")
            check_density(results, f"{level}/{net}", current, layers, shapes, vias, all_vias, factor)
            voltage = current.replace(".current.csv", ".voltage.csv")
            try:
                drop, place = worst_drop(voltage, arguments.supply)
                drop *= factor
            except (OSError, ValueError, KeyError) as error:
                results.check(f"drop/{level}/{net}", False, f"no voltages: {error}")
                continue
            share = LEVEL_DROP_PCT[level] * PEAK_FACTOR
            percent = 100 * drop / arguments.supply
            drops.setdefault(net, []).append(percent)
            results.check(f"drop/{level}/{net}", percent <= share,
                          f"{1e3 * drop:.2f} mV, {percent:.3f}% of {arguments.supply:g} V at {factor:g} times the workload, "
                          f"worst at {place}; this level's share {share:g}%")

    for net, shares in drops.items():
        if len(levels) > 1 and len(shares) != len(levels):
            results.check(f"drop/{net}", False, f"drop known at {len(shares)} of {len(levels)} levels")
        elif len(levels) > 1:
            results.check(f"drop/{net}", sum(shares) <= TOTAL_DROP_PCT,
                          f"{sum(shares):.3f}% over {len(levels)} levels; limit {TOTAL_DROP_PCT:g}%")
    print(f"CURRENT DENSITY {'FAIL' if results.failed else 'PASS'}")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())

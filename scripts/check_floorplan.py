#!/usr/bin/env python3
"""Holds a placed level and its flow settings to the floorplan and scan targets of the plan."""

import argparse
import glob
import gzip
import os
import re
import sys

# TARGETS
UTILIZATION_PCT = 52.0
UTILIZATION_TOLERANCE_PCT = 2.0
UTILIZATION_MOST_PCT = 52.5
CORE_PIN_WINDOW_UM = 450.0
KEEPOUT_SHARE_PCT = 6.0
KEEPOUT_TOLERANCE_PCT = 0.1
KEEPOUT_ASPECT_MOST = 2.0
SQUARE_TOLERANCE_PCT = 1.0
SIGNAL_TOP_LAYER = "Metal5"
CHAIN_MOST_FLOPS = 3500
CHANNEL_MOST_UM = 40.0

LEVELS = {
    "ldpc_core": {
        "grid": {"Metal1", "Metal5", "TopMetal1"},
        "supply_pin_layer": "TopMetal1",
        "macros": {
            "u_post_lo": ("FS", "north", "south"),
            "u_post_hi": ("FS", "north", "south"),
            "u_msg": ("N", "south", "north"),
            "u_ctrl": ("N", "south", "north"),
        },
        "chains": 2,
        "keepout": False,
        "square": False,
        "utilization": True,
    },
    "seashore_ldpc": {
        "grid": {"Metal1", "Metal5", "TopMetal1", "TopMetal2"},
        "supply_pin_layer": None,
        "macros": {
            "u_core0": ("FS", "south", "north"),
            "u_core1": ("FS", "south", "north"),
            "u_core2": ("N", "north", "south"),
            "u_core3": ("N", "north", "south"),
        },
        "chains": 10,
        "channels": [("u_core0", "u_core1"), ("u_core2", "u_core3")],
        "keepout": True,
        "square": True,
        "utilization": False,
    },
}

TEST_PINS = re.compile(r"^(tms|tdi|tdo|trst_n|test_mode|scan_en|scan_in(\[\d+\])?|scan_out(\[\d+\])?)$")
CLOCK_AND_RESET_PINS = re.compile(r"^(core_clk|link_clk|tck|core_rst_n|link_rst_n)$")
ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


class Results:
    def __init__(self):
        self.failed = 0

    def report(self, verdict, name, text):
        print(f"{verdict:5} {name}: {text}")
        if verdict == "FAIL":
            self.failed += 1

    def check(self, name, passed, text):
        self.report("PASS" if passed else "FAIL", name, text)


# LEF
class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}  # name: (direction, use, [rects])


def read_lefs(paths):
    """The masters and the sites, with their sizes in um."""
    masters, sites = {}, {}
    for path in paths:
        master, pin, site, properties = None, None, None, False
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                if words[0] in ("PROPERTYDEFINITIONS", "END") and words[-1] == "PROPERTYDEFINITIONS":
                    properties = words[0] != "END"
                elif properties:
                    continue
                elif words[0] == "SITE" and master is None:
                    site = words[1]
                elif site and words[0] == "SIZE":
                    sites[site] = (float(words[1]), float(words[3]))
                elif site and words[0] == "END":
                    site = None
                elif words[0] == "MACRO":
                    master = masters.setdefault(words[1], Master(words[1]))
                elif master is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == master.name:
                    master, pin = None, None
                elif words[0] == "CLASS" and pin is None:
                    master.kind = words[1]
                elif words[0] == "SIZE":
                    master.width, master.height = float(words[1]), float(words[3])
                elif words[0] == "PIN":
                    pin = [words[1], "INPUT", "SIGNAL", []]
                elif pin is not None and words[0] == "DIRECTION":
                    pin[1] = words[1]
                elif pin is not None and words[0] == "USE":
                    pin[2] = words[1]
                elif pin is not None and words[0] == "RECT":
                    pin[3].append(tuple(float(word) for word in words[1:5]))
                elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin[0]:
                    master.pins[pin[0]] = tuple(pin[1:])
                    pin = None
    return masters, sites


# DEF
class Design:
    def __init__(self):
        self.units = 1000.0
        self.die = (0.0, 0.0, 0.0, 0.0)
        self.rows = []
        self.components = {}  # name: [master, status, x, y, orient]
        self.pins = {}  # name: [net, direction, use, layer, rect, point, orient]
        self.blockages = []  # (layer or "PLACEMENT", rect)
        self.special = {}  # net: set of layers with wires
        self.special_shapes = []  # (layer, rect)
        self.nets = {}  # net: [(instance or "PIN", pin)]


def statements(text, start, end):
    """The statements between a section's start and END lines."""
    match = re.search(rf"^\s*{start}\b.*?;(.*?)^\s*END\s+{end}\b", text, re.S | re.M)
    if not match:
        return []
    return [part.strip() for part in re.split(r";\s*(?=-|\Z)", match[1]) if part.strip()]


def points(text):
    """The (x, y) points of a DEF path, where * repeats the last value."""
    found, x, y = [], 0.0, 0.0
    for one, two in re.findall(r"\(\s*([-\d.]+|\*)\s+([-\d.]+|\*)(?:\s+[-\d.]+)?\s*\)", text):
        x = x if one == "*" else float(one)
        y = y if two == "*" else float(two)
        found.append((x, y))
    return found


def read_def(path):
    design = Design()
    with (gzip.open(path, "rt") if path.endswith(".gz") else open(path)) as file:
        text = file.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if units:
        design.units = float(units[1])
    scale = design.units

    def um(values):
        return tuple(value / scale for value in values)

    die = re.search(r"DIEAREA\s+(.*?);", text)
    corners = points(die[1])
    xs, ys = [x for x, _ in corners], [y for _, y in corners]
    design.die = um((min(xs), min(ys), max(xs), max(ys)))

    for row in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+([-\d]+)\s+([-\d]+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, count, rows, step_x, step_y = row.groups()
        design.rows.append((site, float(x) / scale, float(y) / scale, int(count), int(rows), float(step_x) / scale))

    for statement in statements(text, "COMPONENTS", "COMPONENTS"):
        words = statement.split()
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*([-\d]+)\s+([-\d]+)\s*\)\s+(\w+)", statement)
        status, x, y, orient = (placed[1], float(placed[2]) / scale, float(placed[3]) / scale, placed[4]) if placed else ("UNPLACED", 0.0, 0.0, "N")
        design.components[words[1]] = [words[2], status, x, y, orient]

    for statement in statements(text, "PINS", "PINS"):
        name = statement.split()[1]
        net = re.search(r"\+\s+NET\s+(\S+)", statement)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", statement)
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s*(\([^)]*\)\s*\([^)]*\))", statement)
        placed = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*([-\d]+)\s+([-\d]+)\s*\)\s+(\w+)", statement)
        rect = um(sum(points(layer[2]), ())) if layer else None
        point = um((float(placed[1]), float(placed[2]))) if placed else None
        design.pins[name] = [net[1] if net else name, direction[1] if direction else "INPUT", use[1] if use else "SIGNAL",
                             layer[1] if layer else None, rect, point, placed[3] if placed else "N"]

    for statement in statements(text, "BLOCKAGES", "BLOCKAGES"):
        kind = re.match(r"-\s+(LAYER\s+(\S+)|PLACEMENT)", statement)
        for rect in re.findall(r"RECT\s+(\([^)]*\)\s*\([^)]*\))", statement):
            box = um(sum(points(rect), ()))
            design.blockages.append((kind[2] if kind and kind[2] else "PLACEMENT", normalized(box)))

    for statement in statements(text, "SPECIALNETS", "SPECIALNETS"):
        name = statement.split()[1]
        layers = design.special.setdefault(name, set())
        for segment in re.split(r"\+\s+(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)\b|\bNEW\b", statement)[1:]:
            words = segment.split()
            if not words or words[0] not in ROUTING_LAYERS:
                continue
            corners = points(segment)
            if len(corners) >= 2:
                width = float(words[1]) / scale
                layers.add(words[0])
                for (x1, y1), (x2, y2) in zip(corners, corners[1:]):
                    x2 = x1 if x2 is None else x2
                    box = normalized(um((x1, y1, x2, y2)))
                    design.special_shapes.append((words[0], (box[0] - width / 2, box[1] - width / 2, box[2] + width / 2, box[3] + width / 2)))
        for layer, rect in re.findall(r"\+\s+RECT\s+(\S+)\s+(\([^)]*\)\s*\([^)]*\))", statement):
            layers.add(layer)
            design.special_shapes.append((layer, normalized(um(sum(points(rect), ())))))

    for statement in statements(text, "NETS", "NETS"):
        name = statement.split()[1]
        head = statement.split("+")[0]
        design.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    return design


def normalized(box):
    return (min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3]))


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def overlap(one, other):
    return area((max(one[0], other[0]), max(one[1], other[1]), min(one[2], other[2]), min(one[3], other[3])))


def core_area(design):
    """The rows' bounding box, or the die where there are no rows."""
    if not design.rows:
        return design.die
    boxes = [(x, y, x + count * step_x, y + rows * height) for x, y, count, rows, step_x, height in design.rows]
    return (min(box[0] for box in boxes), min(box[1] for box in boxes), max(box[2] for box in boxes), max(box[3] for box in boxes))


def outline(design, masters, name):
    master, _, x, y, orient = design.components[name]
    size = masters[master]
    width, height = (size.height, size.width) if orient in ("E", "W", "FE", "FW") else (size.width, size.height)
    return (x, y, x + width, y + height)


def flow_setting(config, name):
    """A variable of the flow's config.mk, else the platform's default."""
    value = None
    places = [config, os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/config.mk")]
    for place in places:
        if not os.path.exists(place):
            continue
        with open(place) as file:
            for line in file:
                match = re.match(rf"\s*(?:export\s+)?{name}\s*[:?]?=\s*(\S*)", line)
                if match:
                    value = match[1]
        if value is not None:
            return value, place
    return None, None


# CHECKS
def utilization(design, masters):
    cells = macros = 0.0
    missing = set()
    for master, status, *_ in design.components.values():
        if master not in masters:
            missing.add(master)
            continue
        size = masters[master].width * masters[master].height
        if masters[master].kind == "BLOCK":
            macros += size
        elif not re.search(r"fill|decap|tap", master, re.I):
            cells += size
    core = area(core_area(design))
    return 100.0 * (cells + macros) / core, cells, macros, core, missing


def check_utilization(results, design, masters, held, start=None):
    """Holds the starting utilization, from the floorplan's DEF where one is given."""
    share, cells, macros, core, missing = utilization(start or design, masters)
    if missing:
        return results.check("utilization", False, f"no LEF for {', '.join(sorted(missing)[:5])}")
    if not held:
        return results.report("INFO", "utilization", f"{share:.1f}% (cells {cells:.0f} um2 and macros {macros:.0f} um2 over a core of {core:.0f} um2); "
                              "not held, since the cores and the die size of the plan set this level's outline")
    least = UTILIZATION_PCT - UTILIZATION_TOLERANCE_PCT
    results.check("utilization", least <= share <= UTILIZATION_MOST_PCT,
                  f"{share:.2f}% {'at the floorplan ' if start else ''}(cells {cells:.0f} um2 and macros {macros:.0f} um2 "
                  f"over a core of {core:.0f} um2; target {UTILIZATION_PCT:g}%, at least {least:g}% and at most {UTILIZATION_MOST_PCT:g}%)")
    if start:
        later, *_, unknown = utilization(design, masters)
        if not unknown:
            results.report("INFO", "utilization/layout", f"{later:.1f}% in the checked layout, with the cells that repair and the tree added")


def pin_side(design, pin):
    _, _, _, _, rect, point, _ = design.pins[pin]
    if point is None:
        return None, None
    x, y = point
    if rect:
        x, y = x + (rect[0] + rect[2]) / 2, y + (rect[1] + rect[3]) / 2
    die = design.die
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get), (x, y)


def check_pins(results, design, level):
    signals = [name for name, pin in design.pins.items() if pin[2] not in ("POWER", "GROUND")]
    if not signals:
        return results.check("pins", False, "the layout has no signal pins")
    unplaced = [name for name in signals if design.pins[name][5] is None]
    if unplaced:
        return results.check("pins", False, f"{len(unplaced)} pins are not placed, such as {unplaced[0]}")
    sides = {name: pin_side(design, name) for name in signals}
    die = design.die
    if level == "ldpc_core":
        astray = [name for name, (side, _) in sides.items() if side != "north"]
        results.check("pins/side", not astray, f"{len(astray)} of {len(signals)} signal pins off the north edge" + (f", such as {astray[0]}" if astray else ""))
        span = max(place[0] for _, place in sides.values()) - die[0]
        results.check("pins/window", span <= CORE_PIN_WINDOW_UM, f"pins reach {span:.0f} um from the west end of the north edge (window {CORE_PIN_WINDOW_UM:g} um)")
        return
    middle = (die[0] + die[2]) / 2
    wrong = []
    for name, (side, place) in sides.items():
        if name.startswith("in_") or TEST_PINS.match(re.sub(r"\\", "", name)) or CLOCK_AND_RESET_PINS.match(name):
            if side != "west":
                wrong.append(f"{name} on the {side} edge, not west")
        elif name.startswith("out_"):
            if side != "north" or place[0] < middle:
                wrong.append(f"{name} on the {side} edge at x {place[0]:.0f}, not at the north-east")
        else:
            wrong.append(f"{name} belongs to no edge of the plan")
    results.check("pins/side", not wrong, f"{len(wrong)} of {len(signals)} signal pins misplaced" + (f", such as {wrong[0]}" if wrong else ""))


def pins_face(masters, master, orient):
    """The edge that a macro's signal pins face once placed with this orientation."""
    size = masters[master]
    heights = [(rect[1] + rect[3]) / 2 for direction, use, rects in size.pins.values() if use not in ("POWER", "GROUND") for rect in rects]
    if not heights:
        return None
    low = sum(heights) / len(heights) < size.height / 2
    flipped = orient in ("S", "FS")
    return "south" if low != flipped else "north"


def check_macros(results, design, masters, level):
    targets = LEVELS[level]["macros"]
    found = {}
    for name, (master, status, x, y, orient) in design.components.items():
        if master in masters and masters[master].kind == "BLOCK":
            for short in targets:
                if re.search(rf"(^|[/.]){short}([/.]|$)", name.replace("\\", "")):
                    found.setdefault(short, []).append(name)
    centres, boxes = {}, {}
    for short, (orient, face, row) in targets.items():
        names = found.get(short, [])
        if len(names) != 1:
            results.check(f"macros/{short}", False, f"{len(names)} macros match {short}")
            continue
        master, status, x, y, placed = design.components[names[0]]
        box = outline(design, masters, names[0])
        boxes[short] = box
        centres[short] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, row)
        facing = pins_face(masters, master, placed)
        results.check(f"macros/{short}", placed == orient and facing == face and status in ("PLACED", "FIXED"),
                      f"{names[0]} is {status} {placed} with pins facing {facing} (plan: {orient}, pins {face})")
    if len(centres) == len(targets):
        south = max(y for _, y, row in centres.values() if row == "south")
        north = min(y for _, y, row in centres.values() if row == "north")
        results.check("macros/rows", south < north, "south-row macros lie below the north row" if south < north else
                      "a south-row macro lies above a north-row one")
    for west, east in LEVELS[level].get("channels", []):
        if west not in boxes or east not in boxes:
            results.check(f"channels/{west}-{east}", False, "a macro of the pair is missing")
            continue
        one, other = sorted((boxes[west], boxes[east]))
        channel = other[0] - one[2]
        side_by_side = min(one[3], other[3]) - max(one[1], other[1]) > 0
        results.check(f"channels/{west}-{east}", side_by_side and 0 <= channel <= CHANNEL_MOST_UM,
                      f"{channel:.1f} um between them" + ("" if side_by_side else ", not side by side")
                      + f" (at most {CHANNEL_MOST_UM:g} um)")


def check_keepout(results, design):
    die = design.die
    corner = (die[2], die[1])
    placement = [box for layer, box in design.blockages if layer == "PLACEMENT" and abs(box[2] - corner[0]) < 1.0 and abs(box[1] - corner[1]) < 1.0]
    core = core_area(design)
    placement += [box for layer, box in design.blockages if layer == "PLACEMENT" and abs(box[2] - core[2]) < 1.0 and abs(box[1] - core[1]) < 1.0
                  and box not in placement]
    if not placement:
        return results.check("keepout", False, "no placement blockage in the south-east corner")
    box = max(placement, key=area)
    share = 100.0 * area(box) / area(die)
    results.check("keepout/size", abs(share - KEEPOUT_SHARE_PCT) <= KEEPOUT_TOLERANCE_PCT,
                  f"{share:.2f}% of the die (plan: {KEEPOUT_SHARE_PCT:g}%)")
    width, height = box[2] - box[0], box[3] - box[1]
    results.check("keepout/shape", width < height <= KEEPOUT_ASPECT_MOST * width,
                  f"{width:.2f} x {height:.2f} um, {height / width:.3f}:1 (taller than wide, at most {KEEPOUT_ASPECT_MOST:g}:1)")
    below = ROUTING_LAYERS[:ROUTING_LAYERS.index("TopMetal2")]
    covered = {layer for layer, other in design.blockages if layer in below and overlap(other, box) >= 0.99 * area(box)}
    open_layers = [layer for layer in below if layer not in covered]
    results.check("keepout/layers", not open_layers, f"routing blockages cover {', '.join(sorted(covered, key=below.index)) or 'no layer'}"
                  + (f"; open: {', '.join(open_layers)}" if open_layers else ""))
    blocked_top = [layer for layer, other in design.blockages if layer == "TopMetal2" and overlap(other, box) > 0]
    results.check("keepout/topmetal2", not blocked_top, "TopMetal2 may cross the keep-out" if not blocked_top else "TopMetal2 is blocked over it too")
    inside = [name for name in design.components if design.components[name][1] != "UNPLACED" and name in design.boxes and overlap(design.boxes[name], box) > 0]
    wires = sorted({layer for layer, shape in design.special_shapes if layer in below and overlap(shape, box) > 0})
    results.check("keepout/empty", not inside and not wires,
                  f"{len(inside)} instances and grid wires on {', '.join(wires) or 'no layer'} below TopMetal2 inside it"
                  + (f", such as {inside[0]}" if inside else ""))


def check_square(results, design):
    width, height = design.die[2] - design.die[0], design.die[3] - design.die[1]
    difference = 100.0 * abs(width - height) / max(width, height)
    results.check("outline/square", difference <= SQUARE_TOLERANCE_PCT,
                  f"die {width:.2f} x {height:.2f} um, sides {difference:.2f}% apart (at most {SQUARE_TOLERANCE_PCT:g}%)")


def check_layers(results, design, level, config):
    value, place = flow_setting(config, "MAX_ROUTING_LAYER")
    results.check("layers/setting", value == SIGNAL_TOP_LAYER, f"MAX_ROUTING_LAYER is {value} ({place})")
    top = ROUTING_LAYERS.index(SIGNAL_TOP_LAYER)
    high = [name for name, pin in design.pins.items() if pin[2] not in ("POWER", "GROUND") and pin[3] in ROUTING_LAYERS and ROUTING_LAYERS.index(pin[3]) > top]
    results.check("layers/pins", not high, f"{len(high)} signal pins above {SIGNAL_TOP_LAYER}" + (f", such as {high[0]}" if high else ""))
    grid = set()
    supplies = [name for name, layers in design.special.items() if layers]
    for name in supplies:
        grid |= design.special[name]
    wanted = LEVELS[level]["grid"]
    results.check("layers/grid", grid == wanted, f"supply wires on {', '.join(sorted(grid, key=ROUTING_LAYERS.index)) or 'no layer'}"
                  f" (plan: {', '.join(sorted(wanted, key=ROUTING_LAYERS.index))})")
    layer = LEVELS[level]["supply_pin_layer"]
    if layer:
        pins = [(name, pin[3]) for name, pin in design.pins.items() if pin[2] in ("POWER", "GROUND")]
        wrong = [name for name, on in pins if on != layer]
        results.check("layers/supply_pins", pins and not wrong, f"{len(pins)} supply pins, {len(wrong)} off {layer}")


# SCAN CHAINS
def chain_roles(masters):
    """Masters that hold a chain's bit (scan flops), those that pass it on (buffers, inverters, latches),
    and two-input AND gates, which pass it only where their other input is scan_en."""
    flops, passing, gates = {}, {}, {}
    for name, master in masters.items():
        inputs = [pin for pin, (direction, use, _) in master.pins.items() if direction == "INPUT" and use not in ("POWER", "GROUND")]
        outputs = [pin for pin, (direction, use, _) in master.pins.items() if direction == "OUTPUT" and use not in ("POWER", "GROUND")]
        if "SCD" in inputs and outputs:
            flops[name] = ("SCD", "Q" if "Q" in outputs else outputs[0])
        elif len(inputs) == 1 and len(outputs) == 1:
            passing[name] = (inputs[0], outputs[0])
        elif "D" in inputs and "Q" in outputs and not any(pin in inputs for pin in ("CLK", "SCD")):
            passing[name] = ("D", "Q")
        elif "and2" in name and len(inputs) == 2 and len(outputs) == 1:
            gates[name] = (inputs, outputs[0])
    return flops, passing, gates


def scan_enable_nets(design, passing, output_net):
    """The scan_en port's net and every net that buffers pass it on to."""
    port = next((pin for name, pin in design.pins.items() if name.replace("\\", "") == "scan_en"), None)
    if port is None:
        return set()
    found, frontier = set(), [port[0]]
    while frontier:
        net = frontier.pop()
        if net in found:
            continue
        found.add(net)
        for instance, pin in design.nets.get(net, []):
            master = design.components.get(instance, [None])[0]
            if master in passing and pin == passing[master][0]:
                following = output_net.get((instance, passing[master][1]))
                if following:
                    frontier.append(following)
    return found


def trace_chains(design, masters, count_inside=None, members=None):
    """Each chain from its scan_in port: (port, flops, last flop, end or fault). Where members is a
    dict, it gets each flop passed with its port and place in the chain."""
    flops, passing, gates = chain_roles(masters)
    sinks = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            sinks.setdefault(net, []).append((instance, pin))
    output_net = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            output_net[(instance, pin)] = net
    port_net = {name: pin[0] for name, pin in design.pins.items()}
    enable_nets = scan_enable_nets(design, passing, output_net) if gates else set()
    chains = []
    for port in sorted(name for name in design.pins if re.match(r"scan_in(\[\d+\])?$", name.replace("\\", ""))):
        net, count, last, seen, end = port_net[port], 0, None, set(), None
        while end is None:
            if net in seen:
                end = "a loop"
                break
            seen.add(net)
            steps = []
            frontier, visited = [net], set()
            while frontier:
                current = frontier.pop()
                visited.add(current)
                for instance, pin in sinks.get(current, []):
                    if instance == "PIN":
                        if re.match(r"scan_out(\[\d+\])?$", pin.replace("\\", "")):
                            steps.append(("port", pin))
                        continue
                    master = design.components.get(instance, [None])[0]
                    if master in flops and pin == flops[master][0]:
                        steps.append(("flop", instance))
                    elif master in passing and pin == passing[master][0]:
                        following = output_net.get((instance, passing[master][1]))
                        if following and following not in visited:
                            frontier.append(following)
                    elif master in gates and pin in gates[master][0]:
                        other = next(input_pin for input_pin in gates[master][0] if input_pin != pin)
                        following = output_net.get((instance, gates[master][1]))
                        if output_net.get((instance, other)) in enable_nets and following and following not in visited:
                            frontier.append(following)
                    elif master in masters and masters[master].kind == "BLOCK" and re.match(r"scan_in\[?(\d*)", pin):
                        steps.append(("block", (instance, pin)))
            if len(steps) != 1:
                end = f"{len(steps)} chain elements after {last or port}" if steps else f"nothing after {last or port}"
                break
            kind, step = steps[0]
            if kind == "port":
                end = step
            elif kind == "flop":
                count += 1
                last = step
                if members is not None:
                    members[step] = (port, count)
                net = output_net.get((step, flops[design.components[step][0]][1]))
            else:
                instance, pin = step
                inside = count_inside(design.components[instance][0], pin) if count_inside else None
                if inside is None:
                    end = f"no chain length known inside {instance}"
                    break
                count += inside
                last = f"{instance}/{pin.replace('scan_in', 'scan_out')}"
                net = output_net.get((instance, pin.replace("scan_in", "scan_out")))
        chains.append((port, count, last, end))
    return chains


def check_chains(results, design, masters, level, blocks):
    scan_ports = [name for name in design.pins if re.match(r"scan_in(\[\d+\])?$", name.replace("\\", ""))]
    flops = chain_roles(masters)[0]
    stitched = [port for port in scan_ports if any(instance != "PIN" for instance, _ in design.nets.get(design.pins[port][0], []))]
    if not stitched:
        return results.report("N/A", "chains", f"not stitched yet: none of the {len(scan_ports)} scan_in ports drives a cell")

    def count_inside(master, pin):
        if master not in blocks:
            return None
        inner = {port: count for port, count, _, end in trace_chains(blocks[master], masters) if re.match(r"scan_out", end or "")}
        return inner.get(pin)

    chains = trace_chains(design, masters, count_inside)
    wanted = LEVELS[level]["chains"]
    whole = [chain for chain in chains if chain[3] and re.match(r"scan_out", chain[3])]
    results.check("chains/count", len(whole) == wanted, f"{len(whole)} chains from scan_in to scan_out (plan: {wanted})")
    for port, count, last, end in chains:
        broken = not (end and re.match(r"scan_out", end))
        register = re.sub(r"\$.*", "", (last or "").replace("\\", ""))
        first_stage = bool(re.search(r"(^|[/.])meta(_reg)?(\[\d+\])?$", register))
        results.check(f"chains/{port}", not broken and count <= CHAIN_MOST_FLOPS and not first_stage,
                      f"{count} flops, ending on {last} at {end}" + (" (a synchronizer's first stage)" if first_stage else "")
                      + (f" (at most {CHAIN_MOST_FLOPS})" if count > CHAIN_MOST_FLOPS else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--def", dest="layout", required=True, help="placed DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEF files (globs allowed), technology first")
    parser.add_argument("--config", required=True, help="the level's flow config.mk")
    parser.add_argument("--block", action="append", default=[], help="MASTER=DEF of a hardened block, for its chains")
    parser.add_argument("--floorplan-def", help="the level's DEF after the floorplan, for the starting utilization")
    arguments = parser.parse_args()

    results = Results()
    paths = [path for pattern in arguments.lef for path in sorted(glob.glob(os.path.expandvars(pattern)))]
    missing = [pattern for pattern in arguments.lef if not glob.glob(os.path.expandvars(pattern))] + [
        path for path in (arguments.layout, arguments.config, arguments.floorplan_def) if path and not os.path.exists(path)]
    if missing:
        results.check("inputs", False, f"missing {', '.join(missing)}")
        print("FLOORPLAN FAIL")
        return 1
    masters, sites = read_lefs(paths)
    design = read_def(arguments.layout)
    unknown = sorted({row[0] for row in design.rows if row[0] not in sites})
    if unknown:
        results.check("inputs", False, f"no LEF gives the site {unknown[0]}")
        print("FLOORPLAN FAIL")
        return 1
    design.rows = [(x, y, count, rows, step_x or sites[site][0], sites[site][1]) for site, x, y, count, rows, step_x in design.rows]
    design.boxes = {name: outline(design, masters, name) for name, (master, *_) in design.components.items() if master in masters}
    blocks = {}
    for entry in arguments.block:
        master, _, path = entry.partition("=")
        blocks[master] = read_def(path)

    start = read_def(arguments.floorplan_def) if arguments.floorplan_def else None
    if start:
        if any(row[0] not in sites for row in start.rows):
            results.check("inputs", False, f"no LEF gives a site of {arguments.floorplan_def}")
            print("FLOORPLAN FAIL")
            return 1
        start.rows = [(x, y, count, rows, step_x or sites[site][0], sites[site][1]) for site, x, y, count, rows, step_x in start.rows]
    if arguments.level == "ldpc_core":
        results.report("INFO", "die", f"{design.die[2] - design.die[0]:,.2f} x {design.die[3] - design.die[1]:,.2f} um")
    check_utilization(results, design, masters, LEVELS[arguments.level]["utilization"], start)
    check_pins(results, design, arguments.level)
    check_macros(results, design, masters, arguments.level)
    if LEVELS[arguments.level]["square"]:
        check_square(results, design)
    if LEVELS[arguments.level]["keepout"]:
        check_keepout(results, design)
    check_layers(results, design, arguments.level, arguments.config)
    check_chains(results, design, masters, arguments.level, blocks)
    print(f"FLOORPLAN {'FAIL' if results.failed else 'PASS'} {arguments.level}")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())

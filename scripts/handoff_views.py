#!/usr/bin/env python3
"""Prepares and checks the hand-off views of the top: wrapper, abstract LEF, GDS, SDC and the timing model's ports."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import area, overlap, points, statements  # noqa: E402

KEEPOUT_FREE_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
STANDALONE_FORBIDDEN = [("source", re.compile(r"^\s*source\b")), ("$", re.compile(r"\$")),
                        ("getenv", re.compile(r"getenv")), ("::env", re.compile(r"::env"))]


def verdict(name, failures):
    for failure in failures:
        print(f"FAIL  {failure}")
    print(f"{name} {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


# WRAPPER
def module_ports(netlist, top):
    """[(direction, range, name)] of a module, in the order of its declarations."""
    with open(netlist) as file:
        text = file.read()
    body = re.search(rf"^\s*module\s+{re.escape(top)}\s*\((.*?)^\s*endmodule", text, re.S | re.M)
    if not body:
        raise ValueError(f"{netlist} has no module {top}")
    return re.findall(r"^\s*(input|output|inout)\s+(\[\s*-?\d+\s*:\s*-?\d+\s*\])?\s*([\w\\\[\]$.]+)\s*;", body[1], re.M)


def write_wrapper(arguments):
    ports = module_ports(arguments.netlist, arguments.top)
    if not ports:
        print(f"FAIL  no ports in module {arguments.top} of {arguments.netlist}")
        return 1
    names = [name for _, _, name in ports]
    lines = [f"module {arguments.top}_wrapper ({', '.join(names)});"]
    lines += [f"  {direction} {bits + ' ' if bits else ''}{name};" for direction, bits, name in ports]
    lines.append(f"  {arguments.top} u_block (")
    lines.append(",\n".join(f"    .{name}({name})" for name in names))
    lines.append("  );")
    lines.append("endmodule")
    with open(arguments.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"wrapper {arguments.out}: {len(ports)} ports of {arguments.top}")
    return 0


# DEF
def read_layout(path):
    """Die, pins, blockages and TopMetal2 supply shapes of a DEF, in um."""
    with open(path) as file:
        text = file.read()
    scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)[1])
    corners = points(re.search(r"DIEAREA\s+(.*?);", text)[1])
    die = (min(x for x, _ in corners) / scale, min(y for _, y in corners) / scale,
           max(x for x, _ in corners) / scale, max(y for _, y in corners) / scale)
    pins = {}
    for statement in statements(text, "PINS", "PINS"):
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        pins[statement.split()[1]] = use[1] if use else "SIGNAL"
    blockages = []
    for statement in statements(text, "BLOCKAGES", "BLOCKAGES"):
        kind = re.match(r"-\s+(LAYER\s+(\S+)|PLACEMENT)", statement)
        for rect in re.findall(r"RECT\s+(\([^)]*\)\s*\([^)]*\))", statement):
            xs, ys = zip(*points(rect))
            box = (min(xs) / scale, min(ys) / scale, max(xs) / scale, max(ys) / scale)
            blockages.append((kind[2] if kind and kind[2] else "PLACEMENT", box))
    straps = []
    for statement in statements(text, "SPECIALNETS", "SPECIALNETS"):
        net = statement.split()[1]
        for segment in re.split(r"\+\s+(?:ROUTED|FIXED|COVER)\b|\bNEW\b", statement)[1:]:
            words = segment.split()
            if len(words) < 2 or words[0] != "TopMetal2":
                continue
            path = points(segment)
            if len(path) != 2:
                continue
            width = float(words[1]) / scale
            (x1, y1), (x2, y2) = path
            box = (min(x1, x2) / scale - width / 2, min(y1, y2) / scale - width / 2,
                   max(x1, x2) / scale + width / 2, max(y1, y2) / scale + width / 2)
            straps.append((net, width, "horizontal" if y1 == y2 else "vertical", box))
    return die, pins, blockages, straps


def find_keepout(die, blockages):
    """The placement blockage that touches the die's south-east corner."""
    found = [box for layer, box in blockages
             if layer == "PLACEMENT" and abs(box[2] - die[2]) < 0.01 and abs(box[1] - die[1]) < 0.01]
    return max(found, key=area) if found else None


# LEF
def lef_sections(text):
    """Macro name and size, pins with their layers, and OBS rectangles by layer."""
    macro = re.search(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M)
    if not macro:
        return None
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro[2], re.M)
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", macro[2], re.S | re.M):
        pins[pin[1]] = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", pin[2], re.M))
    obstructions = []
    block = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", macro[2], re.S | re.M)
    layer = None
    for line in (block[1].splitlines() if block else []):
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            obstructions.append((layer, tuple(float(value) for value in words[1:5])))
        elif words[:1] == ["POLYGON"]:
            obstructions.append((layer, None))
    return macro[1], tuple(float(value) for value in size.groups()) if size else None, pins, obstructions


def subtract(box, hole):
    """The parts of a rectangle outside another, as up to four rectangles."""
    if overlap(box, hole) <= 0:
        return [box]
    x1, y1, x2, y2 = box
    parts = [(x1, y1, hole[0], y2), (hole[2], y1, x2, y2),
             (max(x1, hole[0]), y1, min(x2, hole[2]), hole[1]), (max(x1, hole[0]), hole[3], min(x2, hole[2]), y2)]
    return [part for part in parts if part[2] > part[0] and part[3] > part[1]]


def cut_keepout(text, keepout):
    """The LEF with the keep-out taken out of the OBS rectangles below TopMetal2."""
    lines, layer, inside, cut = [], None, False, 0
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if words == ["OBS"]:
            inside = True
        elif inside and words == ["END"]:
            inside = False
        elif inside and words[:1] == ["LAYER"]:
            layer = words[1]
        elif inside and words[:1] == ["POLYGON"] and layer in KEEPOUT_FREE_LAYERS:
            raise ValueError(f"OBS polygon on {layer}, which this script cannot cut")
        elif inside and words[:1] == ["RECT"] and layer in KEEPOUT_FREE_LAYERS:
            box = tuple(float(value) for value in words[1:5])
            parts = subtract(box, keepout)
            if parts != [box]:
                cut += 1
                indent = line[:len(line) - len(line.lstrip())]
                lines += [f"{indent}RECT  {part[0]:g} {part[1]:g} {part[2]:g} {part[3]:g} ;" for part in parts]
                continue
        lines.append(line)
    return "\n".join(lines) + "\n", cut


def check_abstract(arguments):
    die, pins, blockages, straps = read_layout(arguments.def_file)
    keepout = find_keepout(die, blockages)
    if keepout is None:
        return verdict("ABSTRACT", [f"{arguments.def_file} has no placement blockage at the south-east corner"])
    with open(arguments.lef) as file:
        text = file.read()
    if arguments.cut:
        text, cut = cut_keepout(text, keepout)
        with open(arguments.cut, "w") as file:
            file.write(text)
        print(f"abstract {arguments.cut}: keep-out cut out of {cut} OBS rectangles below TopMetal2")

    failures = []
    sections = lef_sections(text)
    if sections is None:
        return verdict("ABSTRACT", ["no MACRO in the LEF"])
    name, size, lef_pins, obstructions = sections
    width, height = die[2] - die[0], die[3] - die[1]
    print(f"macro {name}: {size[0]:g} x {size[1]:g} um, die {width:g} x {height:g} um" if size else f"macro {name}: no SIZE")
    if name != arguments.top:
        failures.append(f"macro {name}, not {arguments.top}")
    if not size or abs(size[0] - width) > 0.005 or abs(size[1] - height) > 0.005:
        failures.append("the macro's size is not the die's")

    missing = sorted(pin for pin in pins if pin not in lef_pins)
    bare = sorted(pin for pin, layers in lef_pins.items() if not layers)
    extra = sorted(pin for pin in lef_pins if pin not in pins)
    print(f"pins: {len(lef_pins)} in the LEF, {len(pins)} in the DEF, "
          f"on {', '.join(sorted(set().union(*lef_pins.values()))) or 'no layer'}")
    failures += [f"pin {pin} of the DEF is not in the LEF" for pin in missing]
    failures += [f"pin {pin} has no layer" for pin in bare]
    failures += [f"pin {pin} is not in the DEF" for pin in extra]

    layers = sorted({layer for layer, _ in obstructions}, key=lambda layer: (KEEPOUT_FREE_LAYERS + ["TopMetal2"]).index(layer)
                    if layer in KEEPOUT_FREE_LAYERS + ["TopMetal2"] else 99)
    print(f"OBS on {', '.join(layers) or 'no layer'}")
    failures += [f"no OBS on {layer}" for layer in KEEPOUT_FREE_LAYERS + ["TopMetal2"] if layer not in layers]
    failures += [f"OBS polygon on {layer}" for layer, box in obstructions if box is None]

    # FUSE BANK KEEP-OUT
    print(f"keep-out {keepout[0]:.2f} {keepout[1]:.2f} {keepout[2]:.2f} {keepout[3]:.2f} um, "
          f"{100 * area(keepout) / area(die):.1f}% of the die")
    for layer in KEEPOUT_FREE_LAYERS:
        inside = [box for other, box in obstructions if other == layer and box and overlap(box, keepout) > 0]
        print(f"keep-out {layer}: {'free' if not inside else f'{len(inside)} OBS rectangles reach into it'}")
        if inside:
            failures.append(f"OBS on {layer} reaches into the keep-out, such as {inside[0]}")
    top = [box for other, box in obstructions if other == "TopMetal2" and box and overlap(box, keepout) > 0]
    covered = sum(overlap(box, keepout) for box in top) / area(keepout)
    print(f"keep-out TopMetal2: OBS covers {100 * min(covered, 1.0):.0f}% of it")
    drawn = {}
    for net, strap_width, direction, box in straps:
        if overlap(box, keepout) > 0:
            drawn.setdefault((net, direction, strap_width), []).append(box)
    for (net, direction, strap_width), boxes in sorted(drawn.items()):
        axis = (1, 3) if direction == "horizontal" else (0, 2)
        centres = sorted((box[axis[0]] + box[axis[1]]) / 2 for box in boxes)
        where = f"{'y' if direction == 'horizontal' else 'x'} {centres[0]:.2f}" + (f" to {centres[-1]:.2f}" if len(centres) > 1 else "")
        print(f"keep-out TopMetal2 {net}: {len(boxes)} {direction} {strap_width:g} um wide at {where} um")
    if not drawn:
        print("keep-out TopMetal2: the block draws nothing there")
    return verdict("ABSTRACT", failures)


# GDS
def check_gds(arguments):
    import klayout.db as db

    layout = db.Layout()
    layout.read(arguments.gds)
    failures = []
    tops = [cell.name for cell in layout.top_cells()]
    print(f"gds {arguments.gds}: top cells {', '.join(tops)}")
    if tops != [arguments.top]:
        failures.append(f"top cell is {', '.join(tops) or 'missing'}, not {arguments.top} alone")
    top = layout.cell(arguments.top)
    for entry in arguments.cell:
        name, count = entry.split("=")
        cell = layout.cell(name)
        if cell is None:
            failures.append(f"no cell {name}")
            continue
        placed = sum(instance.na * instance.nb if instance.is_regular_array() else 1
                     for instance in top.each_inst() if instance.cell.name == name) if top else 0
        shapes = sum(cell.begin_shapes_rec(layer).at_end() is False for layer in layout.layer_indexes())
        box = cell.dbbox()
        print(f"cell {name}: {placed} instances in {arguments.top}, {box.width():.2f} x {box.height():.2f} um, "
              f"shapes on {shapes} layers")
        if placed != int(count):
            failures.append(f"{placed} instances of {name}, not {count}")
        if shapes == 0:
            failures.append(f"cell {name} is empty")
    return verdict("GDS", failures)


# SDC
def check_standalone(arguments):
    """No source, variable or environment: a $ counts only outside braces, since the netlist's names hold it."""
    failures = []
    for path in arguments.sdc:
        with open(path) as file:
            lines = file.read().splitlines()
        if not any(re.match(r"\s*create_clock\b", line) for line in lines):
            failures.append(f"{path} creates no clock")
        for number, line in enumerate(lines, 1):
            bare = re.sub(r"\{[^{}]*\}", "{}", line)
            failures += [f"{path}:{number} holds {word}" for word, pattern in STANDALONE_FORBIDDEN if pattern.search(bare)]
        print(f"sdc {path}: {len(lines)} lines")
    return verdict("STANDALONE SDC", failures)


# SIGN-OFF LAYOUT
def layout_sections(path):
    with open(path) as file:
        text = file.read()
    found = {}
    for name in ("DIEAREA", "COMPONENTS", "SPECIALNETS", "NETS"):
        match = re.search(rf"^{name}\b.*?^(?:END {name}\b|(?=[A-Z]))" if name == "DIEAREA"
                          else rf"^{name}\b.*?^END {name}\b", text, re.S | re.M)
        found[name] = match[0] if match else None
    return found


def check_same_layout(arguments):
    """The sign-off run analysed this layout: the same outline, instances, grid and nets."""
    final, analysed = layout_sections(arguments.final), layout_sections(arguments.signoff)
    failures = []
    for name in final:
        if final[name] is None or analysed[name] is None:
            failures.append(f"{name} missing in {arguments.final if final[name] is None else arguments.signoff}")
        elif final[name] != analysed[name]:
            failures.append(f"{name} of {arguments.signoff} differs from {arguments.final}")
        else:
            print(f"{name}: the same in both ({final[name].count(chr(10))} lines)")
    return verdict("SAME LAYOUT", failures)


# TIMING MODEL
def read_ports(path):
    table = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if len(words) != 5:
                raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
            direction, port, clock, early, late = words
            table[(port, clock, "hold" if direction == "input" else "min")] = float(early)
            table[(port, clock, "setup" if direction == "input" else "max")] = float(late)
    return table


def compare_model(arguments):
    block, model = read_ports(arguments.block), read_ports(arguments.model)
    failures = []
    if not block:
        failures.append(f"{arguments.block} is empty")
    failures += [f"{port} {clock} {kind}: in the block, not in the model" for port, clock, kind in sorted(set(block) - set(model))]
    failures += [f"{port} {clock} {kind}: in the model, not in the block" for port, clock, kind in sorted(set(model) - set(block))]
    worst = {}
    for key in set(block) & set(model):
        difference = model[key] - block[key]
        kind = key[2]
        if kind not in worst or abs(difference) > abs(worst[kind][0]):
            worst[kind] = (difference, key)
    for kind in ("setup", "hold", "max", "min"):
        if kind in worst:
            difference, (port, clock, _) = worst[kind]
            print(f"model {arguments.corner} {kind}: largest difference {1e3 * difference:+.1f} ps at {port} ({clock}), "
                  f"block {block[(port, clock, kind)]:.4f} ns, model {model[(port, clock, kind)]:.4f} ns")
    largest = max((abs(difference) for difference, _ in worst.values()), default=0.0)
    print(f"model {arguments.corner}: {len(block)} figures, largest difference {1e3 * largest:.1f} ps, "
          f"bound {1e3 * arguments.bound:g} ps")
    if largest > arguments.bound:
        failures.append(f"the model differs from the block by {1e3 * largest:.1f} ps, over {1e3 * arguments.bound:g} ps")
    return verdict(f"MODEL {arguments.corner.upper()}", failures)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    wrapper = commands.add_parser("wrapper", help="a module that instantiates the block with a port for each of its ports")
    wrapper.add_argument("--netlist", required=True)
    wrapper.add_argument("--top", required=True)
    wrapper.add_argument("--out", required=True)
    wrapper.set_defaults(run=write_wrapper)

    abstract = commands.add_parser("abstract", help="checks an abstract LEF against the final DEF, and cuts the keep-out")
    abstract.add_argument("--lef", required=True)
    abstract.add_argument("--def", dest="def_file", required=True)
    abstract.add_argument("--top", required=True)
    abstract.add_argument("--cut", help="write the LEF with the keep-out cut out of the OBS here, then check that")
    abstract.set_defaults(run=check_abstract)

    gds = commands.add_parser("gds", help="checks the merged GDS for its cells")
    gds.add_argument("--gds", required=True)
    gds.add_argument("--top", required=True)
    gds.add_argument("--cell", action="append", default=[], help="NAME=COUNT of instances in the top cell")
    gds.set_defaults(run=check_gds)

    sdc = commands.add_parser("sdc", help="checks that SDC files stand alone")
    sdc.add_argument("sdc", nargs="+")
    sdc.set_defaults(run=check_standalone)

    compare = commands.add_parser("compare", help="compares the port tables of the block and of its timing model")
    compare.add_argument("--block", required=True)
    compare.add_argument("--model", required=True)
    compare.add_argument("--corner", required=True)
    compare.add_argument("--bound", type=float, required=True, help="largest difference allowed, in ns")
    compare.set_defaults(run=compare_model)

    same = commands.add_parser("same-layout", help="checks that a sign-off run analysed the final layout")
    same.add_argument("--final", required=True, help="the final DEF")
    same.add_argument("--signoff", required=True, help="the DEF of the sign-off run")
    same.set_defaults(run=check_same_layout)

    arguments = parser.parse_args()
    try:
        return arguments.run(arguments)
    except (OSError, ValueError, IndexError, TypeError) as error:
        print(f"FAIL  {error}")
        print(f"{arguments.command.upper()} FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())

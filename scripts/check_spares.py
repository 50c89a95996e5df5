#!/usr/bin/env python3
"""Reports the spare cells of a level's layout and holds them to the plan's count, tie-offs, placement and reach."""

import argparse
import glob
import math
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import chain_roles, outline, read_def, read_lefs, trace_chains  # noqa: E402

# BOUNDS
SPARE_SHARE = 0.01  # of the level's synthesized cells, in spare gates
REACH_UM = 200.0
TIE_FANOUT_MOST = 8

SPARE = re.compile(r"^spare_(\d+)_")
NOT_LOGIC = re.compile(r"fill|decap|tap|tie|antenna", re.I)
TIE_VALUE = {"lo": 0, "hi": 1}
RESET_PIN = re.compile(r"RESET|RST|CLR", re.I)


class Results:
    def __init__(self):
        self.failed = 0

    def report(self, verdict, name, text):
        print(f"{verdict:5} {name}: {text}")
        if verdict == "FAIL":
            self.failed += 1

    def check(self, name, passed, text):
        self.report("PASS" if passed else "FAIL", name, text)


def synthesized_cells(path):
    """The cell count of a synthesis log's 'cells N' line, or None."""
    with open(path) as log:
        for line in log:
            match = re.match(r"^cells\s+(\d+)\s*$", line)
            if match:
                return int(match[1])
    return None


def signal_pins(master, direction):
    return [pin for pin, (way, use, _) in master.pins.items() if way == direction and use not in ("POWER", "GROUND")]


def tie_value(master):
    """0 or 1 for a tie cell (no input, one output), else None."""
    if signal_pins(master, "INPUT") or len(signal_pins(master, "OUTPUT")) != 1:
        return None
    match = re.search(r"tie_?(lo|hi)", master.name, re.I)
    return TIE_VALUE[match[1].lower()] if match else None


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="name of the level in the report")
    parser.add_argument("--def", dest="layout", required=True, help="the level's final DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEF files (globs allowed)")
    count = parser.add_mutually_exclusive_group(required=True)
    count.add_argument("--cells", type=int, help="the level's synthesized cell count")
    count.add_argument("--synth-log", help="synthesis log with a 'cells N' line")
    arguments = parser.parse_args()
    results = Results()

    def verdict():
        print(f"SPARES {'FAIL' if results.failed else 'PASS'} {arguments.level}")
        return 1 if results.failed else 0

    # INPUTS
    paths = [path for pattern in arguments.lef for path in sorted(glob.glob(os.path.expandvars(pattern)))]
    missing = [pattern for pattern in arguments.lef if not glob.glob(os.path.expandvars(pattern))] + [
        path for path in (arguments.layout, arguments.synth_log) if path and not os.path.exists(path)]
    if missing or not paths:
        results.check("inputs", False, f"missing {', '.join(missing) or 'LEF files'}")
        return verdict()
    synthesized = arguments.cells if arguments.synth_log is None else synthesized_cells(arguments.synth_log)
    if synthesized is None:
        results.check("inputs", False, f"no 'cells N' line in {arguments.synth_log}")
        return verdict()
    masters, _ = read_lefs(paths)
    design = read_def(arguments.layout)
    unknown = sorted({master for master, *_ in design.components.values() if master not in masters})
    if unknown:
        results.check("inputs", False, f"no LEF gives {len(unknown)} masters, such as {unknown[0]}")
        return verdict()
    if not design.components:
        results.check("inputs", False, f"no components in {arguments.layout}")
        return verdict()

    net_of = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net
    flop_masters = chain_roles(masters)[0]

    # SPARES BY KIND
    clusters = defaultdict(list)
    gates, flops, ties = [], [], []
    for name, (master, *_) in design.components.items():
        match = SPARE.match(name.replace("\\", ""))
        if not match:
            continue
        clusters[match[1]].append(name)
        if master in flop_masters:
            flops.append(name)
        elif tie_value(masters[master]) is not None:
            ties.append(name)
        else:
            gates.append(name)
    types = Counter(design.components[name][0] for name in gates)
    listing = ", ".join(f"{number} {master}" for master, number in sorted(types.items()))
    print(f"spares {arguments.level}: {len(clusters)} clusters, {len(gates)} gates ({listing or 'none'}), "
          f"{len(flops)} flops, {len(ties)} tie cells")

    # COUNT
    least = math.ceil(SPARE_SHARE * synthesized)
    results.check("count", len(gates) >= least,
                  f"{len(gates)} spare gates, at least {least} ({SPARE_SHARE:.0%} of {synthesized:,} synthesized cells)")

    # TIE-OFFS
    def tied(instance, pin):
        """The value of the tie cell that drives the pin's net alone, else None, with the net."""
        net = net_of.get((instance, pin))
        if net is None:
            return None, None
        drivers = [(other, other_pin) for other, other_pin in design.nets[net]
                   if other == "PIN" or other_pin in signal_pins(masters[design.components[other][0]], "OUTPUT")]
        if len(drivers) != 1 or drivers[0][0] == "PIN":
            return None, net
        return tie_value(masters[design.components[drivers[0][0]][0]]), net

    loose = []
    inputs = 0
    tie_nets = set()
    for name in gates:
        for pin in signal_pins(masters[design.components[name][0]], "INPUT"):
            inputs += 1
            value, net = tied(name, pin)
            if value is None:
                loose.append(f"{name}/{pin}" + (f" on {net}" if net else " unconnected"))
            else:
                tie_nets.add(net)
    results.check("inputs", not loose and inputs > 0,
                  f"{inputs - len(loose)} of {inputs} spare gate inputs on tie nets" + (f"; not tied: {', '.join(loose[:5])}" if loose else ""))

    driven = []
    outputs = 0
    for name in gates:
        for pin in signal_pins(masters[design.components[name][0]], "OUTPUT"):
            outputs += 1
            net = net_of.get((name, pin))
            others = [f"{other}/{other_pin}" for other, other_pin in design.nets.get(net, []) if (other, other_pin) != (name, pin)]
            if others:
                driven.append(f"{name}/{pin} drives {others[0]}")
    results.check("outputs", not driven, f"{outputs - len(driven)} of {outputs} spare gate outputs open"
                  + (f"; connected: {', '.join(driven[:5])}" if driven else ""))

    wrong = []
    for name in flops:
        master = masters[design.components[name][0]]
        for pin in signal_pins(master, "INPUT"):
            wanted = 0 if pin == "D" else 1 if RESET_PIN.search(pin) else None
            if wanted is None:
                continue
            value, net = tied(name, pin)
            if value != wanted:
                wrong.append(f"{name}/{pin} " + ("not on a tie net" if value is None else f"tied {value}"))
            else:
                tie_nets.add(net)
        if "D" not in master.pins:
            wrong.append(f"{name} has no D pin")
    results.check("flops", not wrong, f"{len(flops) - len({entry.split('/')[0] for entry in wrong})} of {len(flops)} spare flops "
                  f"with D low and reset inactive" + (f"; {', '.join(wrong[:5])}" if wrong else ""))
    busiest = max((len(design.nets[net]) - 1 for net in tie_nets), default=0)
    results.report("INFO", "tie fanout", f"at most {busiest} loads on a tie net of the spares (library limit {TIE_FANOUT_MOST})")

    # PLACEMENT
    spares = gates + flops + ties
    status = Counter(design.components[name][1] for name in spares)
    results.check("placement", spares and set(status) == {"FIXED"},
                  f"spare cells {', '.join(f'{number} {kind}' for kind, number in sorted(status.items()))}" if spares else "no spare cells")

    # CHAINS
    members = {}
    chains = trace_chains(design, masters, members=members)
    stitched = [port for port, number, *_ in chains if number]
    if not stitched:
        results.report("N/A", "chains", "no chain is stitched, so the spare flops' chains are not visible")
    else:
        by_chain = Counter(members[name][0] for name in flops if name in members)
        off = [name for name in flops if name not in members]
        results.check("chains", not off, ", ".join(f"{number} in {port}" for port, number in sorted(by_chain.items()))
                      + (f"; not in a chain: {', '.join(off[:5])}" if off else "") if flops else "no spare flops")
        lengths = ", ".join(f"{port} {number}" if end and end.startswith("scan_out") else f"{port} not traced ({end})"
                            for port, number, _, end in chains)
        results.report("INFO", "chain lengths", lengths)

    # REACH
    centres = []
    for names in clusters.values():
        boxes = [outline(design, masters, name) for name in names]
        centres.append(centre((min(box[0] for box in boxes), min(box[1] for box in boxes),
                               max(box[2] for box in boxes), max(box[3] for box in boxes))))
    farthest, where, logic = 0.0, None, 0
    for name, (master, placement, *_) in design.components.items():
        if (SPARE.match(name.replace("\\", "")) or masters[master].kind != "CORE" or NOT_LOGIC.search(master)
                or placement == "UNPLACED"):
            continue
        logic += 1
        x, y = centre(outline(design, masters, name))
        distance = min((math.hypot(x - cx, y - cy) for cx, cy in centres), default=math.inf)
        if distance > farthest:
            farthest, where = distance, (name, x, y)
    if not logic or not centres:
        results.check("reach", False, "no logic cells to measure from" if not logic else "no spare clusters to measure to")
    else:
        place = f"{where[0]} at {where[1]:.1f} {where[2]:.1f} um" if where else "none"
        results.check("reach", farthest <= REACH_UM,
                      f"farthest of {logic:,} logic cells {farthest:.1f} um from a cluster's centre (at most {REACH_UM:.0f}): {place}")
    return verdict()


if __name__ == "__main__":
    sys.exit(main())

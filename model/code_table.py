"""Shipped 6 x 24 base matrix of the Seashore-LDPC code and its checks."""

import argparse
import itertools
from collections import deque

import numpy as np

import cycle_model
import ldpc_model

SEED = 2304
COLUMN_DEGREES = [3] * 16 + [2] * 8
ROW_DEGREES = [11, 11, 11, 11, 10, 10]
CIRCULANT = ldpc_model.CIRCULANT
LAYERS = ldpc_model.LAYERS


# STRUCTURE

def row_sets(rng):
    """Pick the layers of each block so that the layer degrees come out as ROW_DEGREES."""
    choices = {degree: list(itertools.combinations(range(LAYERS), degree)) for degree in set(COLUMN_DEGREES)}
    while True:
        sets = [choices[degree][rng.integers(len(choices[degree]))] for degree in COLUMN_DEGREES]
        degrees = np.bincount([layer for members in sets for layer in members], minlength=LAYERS)
        if list(degrees) != ROW_DEGREES:
            continue
        pairs = [members for members in sets if len(members) == 2]
        if len(set(pairs)) != len(pairs):
            continue
        overlap = np.zeros((LAYERS, LAYERS), dtype=int)
        for members in sets:
            for first, second in itertools.combinations(members, 2):
                overlap[first, second] += 1
        if overlap[np.triu_indices(LAYERS, 1)].max() <= 5:
            return sets


def closed_walk_sums(shifts, length):
    """Shift sums of the base graph's closed walks of 2 x length steps without backtracking."""
    layers_of = {block: [layer for layer in range(LAYERS) if (layer, block) in shifts]
                 for block in range(ldpc_model.BLOCKS)}
    blocks_of = {layer: [block for block in range(ldpc_model.BLOCKS) if (layer, block) in shifts]
                 for layer in range(LAYERS)}

    def walk(path_layers, path_blocks):
        if len(path_blocks) == length:
            if path_layers[-1] != path_layers[0] or path_blocks[-1] == path_blocks[0]:
                return
            total = 0
            for step, block in enumerate(path_blocks):
                total += shifts[(path_layers[step], block)] - shifts[(path_layers[step + 1], block)]
            yield total % CIRCULANT
            return
        layer = path_layers[-1]
        for block in blocks_of[layer]:
            if path_blocks and block == path_blocks[-1]:
                continue
            for following in layers_of[block]:
                if following == layer:
                    continue
                yield from walk(path_layers + [following], path_blocks + [block])

    for start in range(LAYERS):
        yield from walk([start], [])


def has_short_cycle(shifts, longest=3):
    return any(total == 0 for length in range(2, longest + 1) for total in closed_walk_sums(shifts, length))


def choose_shifts(sets, rng):
    """Shifts block by block, redrawn while a 4- or 6-cycle appears in the lifted graph."""
    shifts = {}
    for block, members in enumerate(sets):
        for _ in range(1000):
            trial = dict(shifts)
            for layer in members:
                trial[(layer, block)] = int(rng.integers(CIRCULANT))
            if not has_short_cycle(trial):
                shifts = trial
                break
        else:
            raise RuntimeError("no shift without short cycles")
    return shifts


# EDGE ORDER

def order_cost(layers):
    """Stall cycles of three iterations, with and without the drain between iterations."""
    return sum(sum(cycle_model.simulate(layers, 3, drain).stalls) for drain in (True, False))


def order_edges(layers, rng, rounds=400):
    """Local search over each layer's edge order, scored with the cycle model."""
    layers = [list(edges) for edges in layers]
    cost = order_cost(layers)
    for _ in range(rounds):
        layer = int(rng.integers(LAYERS))
        first, second = rng.choice(len(layers[layer]), size=2, replace=False)
        trial = [list(edges) for edges in layers]
        trial[layer][first], trial[layer][second] = trial[layer][second], trial[layer][first]
        trial_cost = order_cost(trial)
        if trial_cost <= cost:
            layers, cost = trial, trial_cost
    return layers


def unordered_layers(rng):
    sets = row_sets(rng)
    shifts = choose_shifts(sets, rng)
    return [[(block, shifts[(layer, block)]) for block in range(ldpc_model.BLOCKS) if (layer, block) in shifts]
            for layer in range(LAYERS)]


def shipped_layers():
    rng = np.random.default_rng(SEED)
    return order_edges(unordered_layers(rng), rng)


def shipped_words():
    return ldpc_model.table_words(shipped_layers())


# CHECKS ON THE LIFTED GRAPH

def lifted_rows(layers):
    """Column list of every one of the 2,304 rows."""
    rows = []
    for edges in layers:
        columns = np.stack([ldpc_model.column_indices(block, shift) for block, shift in edges], axis=1)
        rows.extend(columns.tolist())
    return rows


def girth(layers, limit=12):
    """Shortest cycle of the Tanner graph, found by a search from row 0 of each layer.

    Every row of a layer is carried onto row 0 by the circulant shift, so the
    cycles through these six rows include a shortest one.
    """
    rows = lifted_rows(layers)
    checks_of = {}
    for row, columns in enumerate(rows):
        for column in columns:
            checks_of.setdefault(column, []).append(row)

    best = None
    for layer in range(len(layers)):
        start = ("row", layer * CIRCULANT)
        distance = {start: 0}
        branch = {start: None}
        parent = {start: None}
        queue = deque([start])
        while queue:
            node = queue.popleft()
            if distance[node] * 2 >= limit:
                break
            kind, index = node
            neighbours = [("column", c) for c in rows[index]] if kind == "row" else \
                [("row", r) for r in checks_of[index]]
            for neighbour in neighbours:
                if neighbour not in distance:
                    distance[neighbour] = distance[node] + 1
                    branch[neighbour] = neighbour if node == start else branch[node]
                    parent[neighbour] = node
                    queue.append(neighbour)
                elif neighbour != parent[node] and branch[neighbour] != branch[node]:
                    length = distance[node] + distance[neighbour] + 1
                    best = length if best is None else min(best, length)
    return best


def column_degrees(layers):
    return np.bincount([block for edges in layers for block, _ in edges], minlength=ldpc_model.BLOCKS)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--print", action="store_true", help="print the table entries")
    arguments = parser.parse_args()

    layers = shipped_layers()
    words = ldpc_model.table_words(layers)
    print("layer degrees", [len(edges) for edges in layers])
    print("column degrees", column_degrees(layers).tolist())
    print("girth", girth(layers))

    orders = {
        "block order": unordered_layers(np.random.default_rng(SEED)),
        "reversed": [edges[::-1] for edges in layers],
        "shipped": layers,
    }
    for name, candidate in orders.items():
        for drain in (True, False):
            timing = cycle_model.simulate(candidate, 3, drain)
            print(f"{name:12s} drain={int(drain)} stalls {timing.stalls} row buffer {timing.row_buffer}")
    if arguments.print:
        for layer, edges in enumerate(layers):
            print(layer, " ".join(f"{block}:{shift}" for block, shift in edges))
        print(len(words), "entries")


if __name__ == "__main__":
    main()

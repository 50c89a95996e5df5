"""Slot-level cycle model of the decoder core's layered schedule."""

import argparse
from collections import deque
from dataclasses import dataclass

import numpy as np

GROUPS = 24
WORDS = 24
CIRCULANT = 384
WRITE_LATENCY = 11      # last read of a group to its first write
READ_AFTER_WRITE = 2    # write of a word to the earliest read of it
WATCHDOG = 3300
SLOTS = 2 * GROUPS      # cycles per edge in an iteration


@dataclass
class Timing:
    cycles: list        # cycles of each iteration
    row_buffer: int     # most edge-words read and not yet written
    nominal: int        # two cycles per edge-word

    @property
    def stalls(self):
        return [cycles - self.nominal for cycles in self.cycles]


def simulate(layers, iterations=2, drain=True):
    """Issue every edge-word read as early as the pipeline allows.

    Pipeline:
    - reads of a group's edges go out in table order, at most one every two cycles
    - a group's writes start 11 cycles after its last read and follow one every
      two cycles, in the same order, never before the previous group's writes end
    - a cycle holds either a read or a write, and writes take precedence
    - a word read and not yet written may be read again only 2 cycles after its write
    - with drain set, an iteration's first read waits for the last write of the
      previous iteration, so the early-stop decision is known before any word changes
    """
    written = {}
    write_cycles = set()
    last_read = -2
    last_write = -2
    starts = []
    in_flight = deque()
    row_buffer = 0

    for _ in range(iterations):
        first = True
        for edges in layers:
            for group in range(GROUPS):
                reads = []
                for block, shift in edges:
                    word = (block, (group + shift) % WORDS)
                    cycle = last_read + 2
                    if first and drain:
                        cycle = max(cycle, last_write + READ_AFTER_WRITE)
                    if word in written:
                        cycle = max(cycle, written[word] + READ_AFTER_WRITE)
                    while cycle in write_cycles:
                        cycle += 1
                    if first:
                        starts.append(cycle)
                        first = False
                    last_read = cycle
                    reads.append((word, cycle))

                    while in_flight and in_flight[0] <= cycle:
                        in_flight.popleft()
                    row_buffer = max(row_buffer, len(in_flight) + len(reads))

                # group writes
                cycle = max(last_read + WRITE_LATENCY, last_write + 2)
                for word, read in reads:
                    written[word] = cycle
                    write_cycles.add(cycle)
                    in_flight.append(cycle)
                    last_write = cycle
                    cycle += 2

    starts.append(last_write + READ_AFTER_WRITE)
    edges_total = sum(len(edges) for edges in layers)
    cycles = [later - earlier for earlier, later in zip(starts, starts[1:])]
    return Timing(cycles, row_buffer, SLOTS * edges_total)


def simulate_engine(layers, iterations=2):
    """The same schedule with the pipeline of the decode engine's own notes.

    Reads fall on even cycles and the writes of a group at R + 9 + 2e, where R
    is the group's last read. A read of a word in flight goes out the cycle
    after its write. The last read of a group waits until 2d cycles after the
    previous group's last read, d being that group's count. There is no drain,
    and an iteration runs from the cycle after the previous one's last read.
    """
    written = {}
    last_read = -2
    previous = None             # last read and count of the previous group
    ends = []
    first_read = None

    for _ in range(iterations):
        for edges in layers:
            for group in range(GROUPS):
                reads = []
                for index, (block, shift) in enumerate(edges):
                    word = (block, (group + shift) % WORDS)
                    cycle = last_read + 2
                    if word in written:
                        cycle = max(cycle, written[word] + 1)
                    if index == len(edges) - 1 and previous:
                        cycle = max(cycle, previous[0] + 2 * previous[1])
                    cycle += cycle % 2
                    if first_read is None:
                        first_read = cycle
                    last_read = cycle
                    reads.append(word)
                for index, word in enumerate(reads):
                    written[word] = last_read + 9 + 2 * index
                previous = (last_read, len(edges))
        ends.append(last_read + 1)

    edges_total = sum(len(edges) for edges in layers)
    cycles = [later - earlier for earlier, later in zip([first_read] + ends, ends)]
    return Timing(cycles, 0, SLOTS * edges_total)


# TABLES FOR THE FIGURES

def adversarial_layers(seed=6, degrees=(11, 11, 11, 11, 10, 10)):
    """Legal table in which every layer's first read needs the previous layer's last write.

    Layer l ends with block X_l and layer l+1 starts with it, at a shift whose
    residue mod 24 is one below, so group 0 of layer l+1 reads the word that
    group 23 of layer l writes last. Layer 5 hands X_5 to layer 0 the same way.
    """
    rng = np.random.default_rng(seed)
    count = len(degrees)
    links = list(range(count))                      # X_l = block l
    spread = [int(block) for block in rng.permutation(np.arange(count, GROUPS))]
    layers = []
    for layer, degree in enumerate(degrees):
        incoming = links[(layer - 1) % count]
        outgoing = links[layer]
        others = [spread.pop(0) for _ in range(degree - 2)]
        spread += others
        blocks = [incoming] + others + [outgoing]
        layers.append([[block, int(rng.integers(CIRCULANT))] for block in blocks])

    # link residues: layer l+1 reads word (0 + s') mod 24 = (23 + s) mod 24
    for layer in range(count):
        outgoing = layers[layer][-1]
        following = layers[(layer + 1) % count][0]
        high = following[1] // WORDS
        following[1] = high * WORDS + (outgoing[1] + WORDS - 1) % WORDS
    return [[tuple(edge) for edge in edges] for edges in layers]


def random_layers(rng, entries=64):
    """Random legal table with the given number of entries."""
    while True:
        degrees = rng.multinomial(entries - 6, np.full(6, 1 / 6)) + 1
        if degrees.max() <= 16:
            break
    return [[(int(block), int(rng.integers(CIRCULANT))) for block in rng.permutation(24)[:degree]]
            for degree in degrees]


def stall_bound(layers):
    return sum(2 * len(edges) + 9 for edges in layers)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--random", type=int, default=2000)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    import code_table
    import ldpc_model

    shipped = ldpc_model.parse_table(code_table.shipped_words())
    adversarial = adversarial_layers()
    for name, layers in (("shipped", shipped), ("adversarial", adversarial)):
        for drain in (True, False):
            timing = simulate(layers, 3, drain)
            print(f"{name:12s} drain={int(drain)} cycles {timing.cycles} "
                  f"stalls {timing.stalls} row buffer {timing.row_buffer}")
        timing = simulate_engine(layers, 3)
        print(f"{name:12s} engine  cycles {timing.cycles} stalls {timing.stalls}")

    rng = np.random.default_rng(arguments.seed)
    worst, worst_buffer, least_margin, worst_engine = 0, 0, None, 0
    for _ in range(arguments.random):
        layers = random_layers(rng)
        timing = simulate(layers, 2)
        stalls = max(timing.stalls)
        worst_engine = max(worst_engine, max(simulate_engine(layers, 2).stalls))
        worst = max(worst, stalls)
        worst_buffer = max(worst_buffer, timing.row_buffer)
        margin = stall_bound(layers) - stalls
        least_margin = margin if least_margin is None else min(least_margin, margin)
    print(f"random       {arguments.random} tables of 64 entries: worst stalls {worst} "
          f"({3072 + worst} cycles), least margin to sum(2d + 9) {least_margin}, row buffer {worst_buffer}")
    print(f"random       engine pipeline: worst stalls {worst_engine} ({3072 + worst_engine} cycles)")


if __name__ == "__main__":
    main()

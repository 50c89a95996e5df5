"""Decodes the frames of a case set at every min-sum offset and prints the figures as a table."""

import argparse
import dataclasses
import os
from pathlib import Path

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np  # noqa: E402

import code_table  # noqa: E402
import gen_vectors  # noqa: E402
import ldpc_model as model  # noqa: E402


def read_words(path):
    return [int(line, 16) for line in path.read_text().split()]


def main_set_frames(folder):
    """Frames of a set in the main format: (q, A, B, received, syndrome, transmitted)."""
    words = read_words(folder / "frames.hex")
    frames = []
    for index in range(words[0]):
        record = words[1 + index * gen_vectors.RECORD_WORDS:1 + (index + 1) * gen_vectors.RECORD_WORDS]
        frames.append(unpack(record[0], record[1:325]))
    return frames


def offset_set_frames(folder):
    words = read_words(folder / "frames.hex")
    frames = []
    for index in range(words[0]):
        record = words[1 + index * gen_vectors.OFFSET_RECORD_WORDS:1 + (index + 1) * gen_vectors.OFFSET_RECORD_WORDS]
        frames.append(unpack(record[1], record[2:326]))
    return frames


def unpack(header, payload):
    q, a, b = (header >> 42) & 0xFF, (header >> 28) & 0x3FFF, header & 0x3FFF
    received = model.words_to_bits(payload[0:144])
    syndrome_bits = model.words_to_bits(payload[144:180])
    transmitted = model.words_to_bits(payload[180:324])
    return q, a, b, received, syndrome_bits, transmitted


def figures(layers, config, frames, offset):
    config = dataclasses.replace(config, min_sum_offset=offset)
    first, corrected, failed, revealed, iterations = [], 0, 0, 0, []
    for q, a, b, received, syndrome_bits, transmitted in frames:
        rounds = model.reconcile(layers, config, q, a, b, received, syndrome_bits, transmitted)
        first.append(rounds[0].iterations if rounds[0].success else None)
        iterations.append(rounds[0].iterations)
        revealed += len(rounds) > 1
        if rounds[-1].success and np.array_equal(rounds[-1].bits, transmitted):
            corrected += 1
        elif not rounds[-1].success:
            failed += 1
    decoded = [count for count in first if count is not None]
    return {
        "offset": offset,
        "first": f"{len(decoded)} of {len(frames)}",
        "mean": f"{np.mean(decoded):.2f}" if decoded else "-",
        "max": str(max(decoded)) if decoded else "-",
        "first_mean": f"{np.mean(iterations):.2f}",
        "revealed": str(revealed),
        "corrected": str(corrected),
        "failed": str(failed),
    }


COLUMNS = [
    ("offset", "offset"),
    ("first", "first decode succeeds"),
    ("mean", "its iterations, mean"),
    ("max", "its iterations, max"),
    ("first_mean", "first decode iterations, mean of all"),
    ("revealed", "frames with a reveal round"),
    ("corrected", "corrected in the end"),
    ("failed", "DECODE_FAILED"),
]


def table(title, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for number, (_, heading) in enumerate(COLUMNS):
        lines.append(f"   {'*' if number == 0 else ' '} - {heading}")
    for row in rows:
        for number, (key, _) in enumerate(COLUMNS):
            lines.append(f"   {'*' if number == 0 else ' '} - {row[key]}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", default=str(Path(__file__).resolve().parent.parent / "tests" / "cases"))
    arguments = parser.parse_args()
    cases = Path(arguments.cases)
    layers = code_table.shipped_layers()

    frames = main_set_frames(cases / "main")
    rows = [figures(layers, gen_vectors.CONFIG, frames, offset) for offset in gen_vectors.OFFSETS]
    magnitude, shortened, punctured = gen_vectors.RATE_ENTRY
    print(table(f"main, {len(frames)} frames at 5 %, channel magnitude {magnitude}, two reveal rounds", rows))
    print()

    frames = offset_set_frames(cases / "offset")
    rows = [figures(layers, gen_vectors.OFFSET_CONFIG, frames, offset) for offset in gen_vectors.OFFSETS]
    magnitude, shortened, punctured = gen_vectors.OFFSET_ENTRY
    print(table(f"offset, {len(frames)} frames, channel magnitude {magnitude}, one reveal round", rows))


if __name__ == "__main__":
    main()

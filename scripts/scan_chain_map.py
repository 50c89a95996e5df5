#!/usr/bin/env python3
"""Writes each scan chain's length in flops, as the simulator's plusargs, from the stitching reports of the flows."""

import argparse
import re
import sys

CHAIN = re.compile(r"Scan chain (\d+): (\d+) flops(?: at the top \((.*)\))?")
PARTITION_CHAIN = re.compile(r"(u_core\d+) chain (\d+)")
CHAINS = {"ldpc_core": 2, "seashore_ldpc": 10}


def read_report(path):
    """{chain: (flops, contents)} from the last stitching in a flow log."""
    chains = {}
    with open(path, errors="replace") as log:
        for line in log:
            match = CHAIN.search(line)
            if match:
                chain = int(match[1])
                if chain in chains and chain == 0:
                    chains = {}
                chains[chain] = (int(match[2]), match[3] or "")
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(CHAINS))
    parser.add_argument("--core-log", required=True, help="flow log of the partition with its stitching report")
    parser.add_argument("--top-log", help="flow log of the top with its stitching report")
    parser.add_argument("--out", required=True, help="file for the plusargs")
    arguments = parser.parse_args()

    problems = []
    try:
        core = read_report(arguments.core_log)
    except OSError as error:
        core, problems = {}, [f"no partition report: {error}"]
    if not problems and sorted(core) != list(range(CHAINS["ldpc_core"])):
        problems.append(f"{arguments.core_log} reports chains {sorted(core)}, not 0 to {CHAINS['ldpc_core'] - 1}")

    lengths = {}
    if arguments.level == "ldpc_core":
        lengths = {chain: flops for chain, (flops, _) in core.items()}
    elif not arguments.top_log:
        problems.append("no top report given")
    else:
        try:
            top = read_report(arguments.top_log)
        except OSError as error:
            top, problems = {}, problems + [f"no top report: {error}"]
        if top and sorted(top) != list(range(CHAINS["seashore_ldpc"])):
            problems.append(f"{arguments.top_log} reports chains {sorted(top)}, not 0 to 9")
        elif not top and not problems:
            problems.append(f"{arguments.top_log} reports no stitched chain")
        for chain, (flops, contents) in top.items():
            inside = 0
            for partition, partition_chain in PARTITION_CHAIN.findall(contents):
                if int(partition_chain) not in core:
                    problems.append(f"top chain {chain} passes {partition} chain {partition_chain}, which the partition's report lacks")
                    continue
                inside += core[int(partition_chain)][0]
            lengths[chain] = flops + inside
            print(f"chain {chain}: {flops} flops at the top and {inside} inside ({contents or 'top flops only'})")

    if problems:
        for problem in problems:
            print(f"FAIL  {problem}")
        print("SCAN CHAIN MAP FAIL")
        return 1
    with open(arguments.out, "w") as out:
        out.write(" ".join(f"+length_{chain}={flops}" for chain, flops in sorted(lengths.items())) + "\n")
    for chain, flops in sorted(lengths.items()):
        print(f"chain {chain}: {flops} flops")
    print(f"SCAN CHAIN MAP PASS {arguments.level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

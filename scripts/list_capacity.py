#!/usr/bin/env python3
# List capacity of the match banks
"""Checks whether CAD lists fit the banks' home and alternate words.

A list fits when a maximum flow from its cells, each through its two words,
into words of five slots places every feature. The host can then place it
by any method that finds such a flow. Exits 1 when a list that the
specification says fits does not.
"""
import argparse
import random
import sys

import networkx as nx

SLOTS = 5


def reverse8(value):
    return int(f"{value:08b}"[::-1], 2)


def rotate8(value):
    return ((value << 1) | (value >> 7)) & 0xFF


def words(cx, cy, bank_bits, hashing):
    u = ((cy << 2) >> bank_bits) & 0xFF
    column = (cx >> 2) & 0xFF
    home = column ^ u
    if hashing == "rotated":
        alternate = rotate8(column) ^ reverse8(u) ^ 1
    else:
        alternate = column ^ reverse8(u) ^ 1
    return home, alternate


def bank_of(cx, cy, bank_bits):
    if bank_bits == 4:
        return ((cy & 3) << 2) | (cx & 3)
    if bank_bits == 3:
        return ((cy & 1) << 2) | (cx & 3)
    return cx & 3


def unplaced(features, bank_bits, hashing):
    banks = {}
    for x, y in features:
        cx, cy = x >> 4, y >> 4
        cells = banks.setdefault(bank_of(cx, cy, bank_bits), {})
        cells[(cx, cy)] = cells.get((cx, cy), 0) + 1
    missing = 0
    for cells in banks.values():
        graph = nx.DiGraph()
        total = 0
        for (cx, cy), count in cells.items():
            home, alternate = words(cx, cy, bank_bits, hashing)
            graph.add_edge("source", (cx, cy), capacity=count)
            graph.add_edge((cx, cy), ("word", home), capacity=count)
            graph.add_edge((cx, cy), ("word", alternate), capacity=count)
            total += count
        for word in range(256):
            graph.add_edge(("word", word), "sink", capacity=SLOTS)
        missing += total - nx.maximum_flow_value(graph, "source", "sink")
    return missing


def random_list(per_bank, banks, lines, rng):
    # distinct positions spread over the whole swath
    features = set()
    while len(features) < per_bank * banks:
        features.add((rng.randrange(16384), rng.randrange(lines)))
    return sorted(features)


def grid(pitch, lines):
    return [(x, y) for y in range(pitch // 2, lines, pitch) for x in range(pitch // 2, 16384, pitch)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--hashing", choices=["rotated", "mirrored"], default="rotated")
    parser.add_argument("--trials", type=int, default=5)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    failed = False

    # lists that must fit at 16 banks
    cases = []
    for trial in range(args.trials):
        cases.append((f"random 1,024 a bank, 16,384 lines, trial {trial}", random_list(1024, 16, 16384, rng)))
    cases.append(("pad grid, 100 pixel pitch, 1,600 lines", grid(100, 1600)))
    cases.append(("pad grid, 50 pixel pitch, 800 lines", grid(50, 800)))
    cases.append(("ten features in one cell", [(16 + (i % 5) * 3, 16 + (i // 5) * 8) for i in range(10)]))
    cases.append(("45 pads on a diagonal of 64 pixel pitch", [(8 + 64 * i, 8 + 64 * i) for i in range(45)]))
    for name, features in cases:
        missing = unplaced(features, 4, args.hashing)
        verdict = "fits" if missing == 0 else f"FAILS, {missing} unplaced"
        print(f"{name:50s} {len(features):6d} features  {verdict}", flush=True)
        failed |= missing != 0

    # a list that must not fit
    features = [(16 + (i % 6) * 2, 16 + (i // 6) * 2) for i in range(11)]
    missing = unplaced(features, 4, args.hashing)
    print(f"{'eleven features in one cell (must not fit)':50s} {len(features):6d} features  {missing} unplaced")
    failed |= missing == 0

    print("CAPACITY FAIL" if failed else "CAPACITY PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

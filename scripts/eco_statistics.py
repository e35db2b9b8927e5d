#!/usr/bin/env python3
"""Record statistics of the steppings"""

import re
import sys
from pathlib import Path

RUNS = ["workload", "lists", "border"]
SUMMARY = re.compile(r"^\d+ \[(\w+)\] (.+?): (\d+) x (\d+) beats, \d+ CAD \(.*\), (\d+) features \(\d+ tagged\), "
                     r"(\d+) unmatched, (\d+) missing$")


def read_cases(folder):
    cases = []
    for run in RUNS:
        log = Path(folder) / f"run.test={run}.log"
        if not log.exists():
            sys.exit(f"statistics: FAIL, {log} is missing")
        text = log.read_text().splitlines()
        if "BENCH PASS" not in text:
            sys.exit(f"statistics: FAIL, {log} did not pass, so its counts are not the block's")
        seen = {}
        for line in text:
            match = SUMMARY.match(line)
            if not match:
                continue
            name = match.group(2)
            seen[name] = seen.get(name, 0) + 1
            features, unmatched, missing = (int(match.group(i)) for i in (5, 6, 7))
            cases.append({"run": run, "name": name, "turn": seen[name], "features": features,
                          "matched": features - unmatched, "unmatched": unmatched, "missing": missing})
    if not cases:
        sys.exit(f"statistics: FAIL, no case summary in {folder}")
    return cases


def totals(cases, run):
    chosen = [c for c in cases if c["run"] == run]
    return [len(chosen)] + [sum(c[k] for c in chosen) for k in ("features", "matched", "unmatched", "missing")]


def main():
    steppings = []
    for argument in sys.argv[1:]:
        label, _, folder = argument.partition("=")
        if not folder:
            sys.exit("usage: eco_statistics.py LABEL=BENCH_FOLDER ...")
        steppings.append((label, read_cases(folder)))
        print(f"statistics: {label}: {len(steppings[-1][1])} cases from {folder}")
    if not steppings:
        sys.exit("usage: eco_statistics.py LABEL=BENCH_FOLDER ...")

    print()
    print(f"{'stepping':10} {'run':9} {'cases':>5} {'features':>8} {'matched':>7} {'unmatched':>9} {'missing':>7}")
    for label, cases in steppings:
        for run in RUNS:
            count, features, matched, unmatched, missing = totals(cases, run)
            print(f"{label:10} {run:9} {count:5} {features:8} {matched:7} {unmatched:9} {missing:7}")

    # cases that differ from the first stepping
    first_label, first = steppings[0]
    keyed = {(c["run"], c["name"], c["turn"]): c for c in first}
    for label, cases in steppings[1:]:
        print()
        print(f"cases of {label} that differ from {first_label} (matched, unmatched, missing)")
        differences = 0
        other = {(c["run"], c["name"], c["turn"]): c for c in cases}
        for key in sorted(set(keyed) | set(other), key=lambda k: (RUNS.index(k[0]), k[1], k[2])):
            a = keyed.get(key)
            b = other.get(key)
            counts = [tuple(c[k] for k in ("matched", "unmatched", "missing")) if c else None for c in (a, b)]
            if counts[0] == counts[1]:
                continue
            differences += 1
            shown = ["absent" if c is None else "%d, %d, %d" % c for c in counts]
            print(f"  {key[0]:9} {key[1]} ({key[2]}): {first_label} {shown[0]}, {label} {shown[1]}")
        if differences == 0:
            print("  none")


if __name__ == "__main__":
    main()

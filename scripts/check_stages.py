#!/usr/bin/env python3
# Routed stage check of a level
"""Fails when a level's routed stage has negative slack or router DRC violations.

Reads the stage line of the route log and the router's violation report.
An item listed in signoff/pending under its key (flow-LEVEL-ITEM) is OPEN.
A missing log, report or stage line fails.
"""
import os
import re
import sys


def pending_keys():
    keys = set()
    if os.path.exists("signoff/pending"):
        for line in open("signoff/pending"):
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def main():
    level = sys.argv[1]
    folder = f"build/flow/{level}"
    pending = pending_keys()
    verdicts = []

    def item(name, ok, detail):
        key = f"flow-{level}-{name}"
        verdict = "PASS" if ok else ("OPEN" if key in pending else "FAIL")
        verdicts.append(verdict)
        print(f"{verdict:4s} {key}: {detail}")

    log = f"{folder}/logs/route.log"
    drc = f"{folder}/reports/route_drc.rpt"
    if not os.path.exists(log) or not os.path.exists(drc):
        print(f"FAIL flow-{level}: missing {log} or {drc}")
        return 1
    lines = re.findall(r"^stage route: setup/hold slack (.*) ps, total (-?[\d.]+) ps", open(log).read(), re.M)
    if not lines:
        print(f"FAIL flow-{level}: no stage line in {log}")
        return 1
    scenes, total = lines[-1]
    setups = []
    holds = []
    for name, setup, hold in re.findall(r"(\w+) (-?[\d.]+)/(-?[\d.]+)", scenes):
        setups.append((float(setup), name))
        holds.append((float(hold), name))
    worst_setup = min(setups)
    worst_hold = min(holds)
    item("setup", worst_setup[0] >= 0, f"worst setup slack {worst_setup[0]:.1f} ps at {worst_setup[1]}, total {total} ps")
    item("hold", worst_hold[0] >= 0, f"worst hold slack {worst_hold[0]:.1f} ps at {worst_hold[1]}")
    violations = len(re.findall(r"^violation type:", open(drc).read(), re.M))
    item("drc", violations == 0, f"{violations} router DRC violations")
    failed = verdicts.count("FAIL")
    print(f"STAGES {'FAIL' if failed else 'PASS'} {level}: {verdicts.count('PASS')} pass, {verdicts.count('OPEN')} open, {failed} fail")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
